# Scan flop replacement
source $::env(FLOW_DIR)/setup.tcl
read_db $build/synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every DFFHQN flop for its scan twin
# Synchronizer stages are kit flops named u_flop inside sync_bit. They stay plain, so that no
# chain passes through or ends on one.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match *.u_flop $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "report: scan flops $swapped, plain synchronizer flops $kept"

# Count cells, area and threshold flavours
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
}
puts [format "report: cells %d, cell area %.0f um2, macro area %.0f um2" $cells $cell_area $macro_area]
puts [format "report: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of cells" \
  [expr {100.0 * $flavour(L) / $cells}] [expr {100.0 * $flavour(R) / $cells}] \
  [expr {100.0 * $flavour(SL) / $cells}]]

write_db $build/scan.odb
write_verilog $build/scan.v
