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
set snapshot [eco_snapshot $block]

# Repair slew, capacitance and fanout on the routed loads
# Lift the case analysis on scan_en, test_mode and the scan inputs, so that their nets and the
# scan paths are repaired too. The repair skips a net held constant.
set scan_ports [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $scan_ports
repair_design
puts "report: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left at SS"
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
