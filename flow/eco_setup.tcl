# Slew and setup ECO at the slow corner
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco.tcl
source $::env(FLOW_DIR)/clock_sinks.tcl
# Read the scan outputs' func-mode budget too
# The earlier stages leave those ports free, and sign-off reads them with the func mode.
eco_open $build/route.odb {constraints/func.sdc constraints/func_scan.sdc}
set block [ord::get_db_block]

# Check that each scan output is timed on the clock of its chain's last flop
# The stitch shares the chains among the domains by flop count, and constraints/func_scan.sdc
# names the chains of each domain. When the RTL's deskew FIFOs grew, clk_lane took chains 13 and
# 14 from clk_flit, and those outputs were timed as clk_flit outputs from a clk_lane flop
# (-457.3 ps in run R15). Every scan output must have a timed path whose start and end clocks
# match.
set scan_errors {}
foreach port [get_ports {scan_out[*]}] {
  set name [get_full_name $port]
  set path_end [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1] 0]
  if {$path_end eq ""} {
    lappend scan_errors "$name: no timed path"
    continue
  }
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
    lappend scan_errors "$name: last flop on [expr {$launch eq {} ? {no clock} : [get_name $launch]}],\
      timed on [expr {$capture eq {} ? {no clock} : [get_name $capture]}]"
  }
}
if {[llength $scan_errors]} {
  error "scan outputs timed on another clock than their chain's:\n[join $scan_errors \n]"
}
puts "report: [llength [get_ports {scan_out[*]}]] scan outputs timed on their chains' clocks"
set snapshot [eco_snapshot $block]

# Delay the divided-clock registers that routing left early
# The window is the own clock report's skew limit; the margin of 5 ps leaves the clk_flit sinks,
# which spread over 74.6 ps in run R8, alone.
eco_delay_early_sinks $block {clk_flit clk_log} 80.0 5.0 constraints/func.sdc

# Repair slew, capacitance and fanout on the routed loads
# Lift the case analysis on scan_en, test_mode and the scan inputs, so that their nets and the
# scan paths are repaired too. The repair skips a net held constant.
# The repair aims 10% under the limits: in run R7 sign-off's extraction read 322.0 and 320.1 ps at
# the far loads of two single-load nets that x1 cells drive over 101 and 69 um (_053244_ from
# _180474_, _053443_ from _180676_), 318.6 and 314.3 ps at the drivers, and the ECO left both.
# A trial of this session on R7's routed database buffered both nets, in 168 buffers on 150 nets
# (22 nets without the margin), and took the wires off 1,097 nets (242 without).
set scan_ports [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $scan_ports
repair_design -slew_margin 10 -cap_margin 10
puts "report: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left at SS"

# Buffer the loads that are still slow
# repair_design finds these loads on the extracted wires but places its buffers by the Steiner
# tree of the placement. In run R5 that tree showed 65 ps at the far loads of net19467, whose
# routed wire (211 um over a 67 um spread, with 186 vias) gave them 412 ps at SS, so no buffer
# went in and ten such loads failed sign-off. A buffer halfway between the driver and the slow
# loads takes them over. Loads are buffered from 288 ps, the repair's 10% margin under the limit:
# in run R8 the far loads of _062920_ read 315.9 to 320.7 ps here, under the limit that this step
# then used once the repair had sped up the driver's input, and 325.7 to 330.7 ps at sign-off on
# the wire that the ECO route gave the net after the setup session had taken its wire off.
set slow_loads [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 288.0} {
    dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set dbu [$block getDbUnitsPerMicron]
dict for {name pins} $slow_loads {
  set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $driver] != 1 || \
      [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 4.0 / $dbu / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 4.0 / $dbu / [llength $pins]}]
  }
  set box [[sta::sta_to_db_pin $driver] getBBox]
  set x [expr {$x + ([$box xMin] + [$box xMax]) / 4.0 / $dbu}]
  set y [expr {$y + ([$box yMin] + [$box yMax]) / 4.0 / $dbu}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets $name] -load_pins $pins \
    -location [list $x $y] -buffer_name slow_load_buffer -net_name slow_load_net
  puts "report: slow load buffer for [llength $pins] pins on $name"
}
set_case_analysis 0 $scan_ports

# Size up the drivers of constant outputs
# repair_design leaves a net that it finds constant, so the tied-off capture outputs kept BUFx2
# drivers with up to 606 ps of slew at SS into their port load (runs R4 and R5). STA leaves a
# buffer behind a tie cell out of the outputs' fanin and gives it no slew, so those buffers are
# found in the database and sized up whatever their slew.
set port_drivers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "OUTPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach source [[[$inst findITerm A] getNet] getITerms] {
      if {[$source getIoType] eq "OUTPUT" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
        lappend port_drivers [$inst getName]
      }
    }
  }
}
foreach cell [get_fanin -to [all_outputs] -flat -only_cells -levels 1] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $pin slew_max] > 256.0 && [string match BUF* [get_property $cell ref_name]]} {
      lappend port_drivers [get_full_name $cell]
    }
  }
}
foreach name [lsort -unique $port_drivers] {
  replace_cell $name BUFx6f_ASAP7_75t_SL
  puts "report: output driver $name sized up"
}

# Repair setup
repair_timing -setup -setup_margin 0 -repair_tns 50 -skip_pin_swap
report_worst_slack -max -digits 1
report_tns -digits 1

# Buffer the clock sinks that are still slow
# The global-route stage buffers the slow sinks that its routes show (flow/clock_sinks.tcl); this
# catches those that only the routed wires make slow. The split net's double spacing is dropped,
# because the ECO route could not fit it between the kept wires and the power straps in run R4
# (seven violations, one LVS short).
foreach net [buffer_slow_clock_sinks $block 62.0] {
  $net setNonDefaultRule NULL
}

# Legalize and reroute globally
eco_legalize $block $snapshot
eco_report setup_eco {setup hold}
write_db $build/eco_setup.odb
