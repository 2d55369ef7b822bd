# Final database
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $build/route.odb
set block [ord::get_db_block]

# Fill the rows
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
# Each threshold flavour needs its own fillers, because the rows mix the three implants.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies $block

# Move each bump site onto an M9 strap of its own rail
# The floorplan put the bump sites 0.8 um off the strap centres and on the other rail's straps,
# which shorted VDD to VSS and left both rails unfed. Each site keeps its row and moves to the
# nearest strap of its net.
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set centres {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend centres [expr {([$shape xMin] + [$shape xMax]) / 2}]
    }
  }
  if {![llength $centres]} {
    error "no M9 straps on $net_name"
  }
  set moved 0
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set nearest [lindex $centres 0]
      foreach x $centres {
        if {abs($x - $centre) < abs($nearest - $centre)} {
          set nearest $x
        }
      }
      set half [expr {([$box xMax] - [$box xMin]) / 2}]
      set layer [$box getTechLayer]
      lassign [list [$box yMin] [$box yMax]] y_min y_max
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [expr {$nearest - $half}] $y_min [expr {$nearest + $half}] $y_max
      incr moved
    }
  }
  puts "report: $net_name bump sites on their own straps: $moved"
}

# Rename nets that share a name with a cell
# insert_buffer numbers the buffer and its net alike, and a Verilog reader rejects a net and a
# cell of one name.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "report: $renamed nets renamed apart from cells"

# Write the database, the DEF and the netlist
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v
