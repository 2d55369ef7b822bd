# Slew and setup ECO at the slow corner
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco.tcl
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
# drivers with up to 535 ps of slew at SS into their port load (run R4).
foreach cell [get_fanin -to [all_outputs] -flat -only_cells -levels 1] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $pin slew_max] > 256.0 && [string match BUF* [get_property $cell ref_name]]} {
      replace_cell [get_full_name $cell] BUFx6f_ASAP7_75t_SL
      puts "report: output driver [get_full_name $cell] sized up"
    }
  }
}

# Repair setup
repair_timing -setup -setup_margin 0 -repair_tns 50 -skip_pin_swap
report_worst_slack -max -digits 1
report_tns -digits 1

# Buffer slow clock sinks
# Sign-off holds clock-pin slew to 60 ps at the typical corner, where the extracted sinks read
# 86 to 94% of their SS slew. Sinks over 62 ps here at SS are the macro clock pins that were
# joined to a leaf after the tree and sinks far from their leaf driver. Each macro pin gets a
# buffer of its own beside it, and the other slow sinks of a net share one at their centre.
set clock_slew_limit 62.0
set slow_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    set iterm [sta::sta_to_db_pin $pin]
    set key [get_full_name [get_nets -of_objects $pin]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set key "$key [[$iterm getInst] getName]"
    }
    dict lappend slow_sinks $key $pin
  }
}
set dbu [$block getDbUnitsPerMicron]
dict for {key pins} $slow_sinks {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
  }
  set sink [sta::sta_to_db_pin [lindex $pins 0]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets -of_objects [lindex $pins 0]] \
    -load_pins $pins -location [list $x $y] -buffer_name clock_sink_buffer -net_name clock_sink_net
  # Drop the split net's double spacing, which the ECO route could not fit between the kept
  # wires and the power straps in run R4 (seven violations, one LVS short).
  foreach iterm [[$sink getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      [[[$iterm getInst] findITerm A] getNet] setNonDefaultRule NULL
    }
  }
  puts "report: clock sink buffer for [llength $pins] pins on [lindex $key 0]"
}

# Legalize and reroute globally
eco_legalize $block $snapshot
eco_report setup_eco {setup hold}
write_db $build/eco_setup.odb
