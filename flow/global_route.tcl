# Global routing and slow-corner repair
# The stage runs at SS alone, since a session with both corners mixes the divided clocks.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock_sinks.tcl
read_db $build/cts.odb
set block [ord::get_db_block]

# Read the functional constraints with the built trees
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc

# Set the layers
# M8 and M9 carry only the power grid.
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}

# Route globally
# Without -allow_congestion the router stops on any overflow left after its iterations.
global_route -congestion_iterations 50 \
  -congestion_report_file $build/reports/global_route_congestion.rpt -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, capacitance and fanout
# The clock nets' non-default rule is taken off while the incremental router runs, because with it
# the router stopped on a heap underflow (GRT-0183) in run R3, and it goes back on afterwards. The
# case analysis on scan_en, test_mode and the scan inputs is lifted, so that the chain nets
# are repaired too. The repair skips a net that case analysis holds constant, and sign-off still
# judges its slew (748 ps at a scan input after run R2).
# The margin covers the longer routed wires: in run R3 the extracted layout had 919 pins over the
# limit at SS where the global routes showed 24.
set scan_ports [get_ports {scan_en test_mode scan_in[*]}]
set clock_rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend clock_rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental
unset_case_analysis $scan_ports
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 $scan_ports

# Buffer slow clock sinks
# In run R4 the routed ECO buffered two sinks of clknet_leaf_2_u_capture_port.first_clk far from
# their leaf; the routed buffer added 54.5 ps that the ECO's placement estimate had not shown, and
# four registers behind it missed hold by up to 7.6 ps at sign-off. Buffered here, the sinks get
# their hold repair at FF on the global routes and their wires from the full detailed route. The
# limit is below the ECO's 62 ps, because routed wires read slower than global routes (run R3:
# 919 pins over the limit on the extracted layout where the global routes showed 24).
buffer_slow_clock_sinks $block 55.0

# Repair setup
repair_timing -setup -setup_margin 0 -repair_tns 100

# Legalize the new and resized cells
# The other cells are locked, so that no net outside the repair needs a new route.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] \
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the changed nets
# The routes are kept as the incremental router leaves them, with some gcells a track or two
# over. A second full route clears that but moves other nets and takes back part of the repair.
# In run R3 it left 219 slew violations at SS against 24 without it, and after the hold repair it
# cost 24 ps of FF hold.
global_route -end_incremental -allow_congestion
foreach {net rule} $clock_rules {
  $net setNonDefaultRule $rule
}
check_placement -verbose
global_connect
check_supplies $block

# Report timing after the repair
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
puts "report: setup repair at SS added [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells"
foreach clock {clk_lane clk_flit clk_log cap_clk trg_clk pclk} {
  set setup [find_timing_paths -path_group $clock -path_delay max]
  if {[llength $setup]} {
    puts [format "report: %s setup %.1f ps at %s" $clock [sta::time_sta_ui [[lindex $setup 0] slack]] \
      [get_full_name [get_property [lindex $setup 0] endpoint]]]
  }
}
unset_case_analysis $scan_ports
puts "report: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations at SS"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/global_route_electrical.txt
set_case_analysis 0 $scan_ports
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance} \
  > $build/reports/global_route_setup.txt

write_db $build/global_route_setup.odb
