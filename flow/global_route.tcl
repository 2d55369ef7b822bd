# Global routing and slow-corner repair
# The stage runs at SS alone, since a session with both corners mixes the divided clocks.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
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
set cells_before [llength [$block getInsts]]

# Repair slew, capacitance and fanout
# The case analysis on scan_en and test_mode is lifted, so that the chain nets are repaired too.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup
repair_timing -setup -setup_margin 0 -repair_tns 100

# Legalize and route the changed nets
detailed_placement
# The incremental router can end with overflow that a full run clears, so the routes are
# made again from scratch, which stops on any overflow left.
global_route -end_incremental -allow_congestion
global_route -congestion_iterations 50 -congestion_report_file $build/reports/global_route_setup_congestion.rpt
check_placement -verbose
global_connect
check_supplies $block

# Report timing after the repair
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
puts "report: setup repair at SS added [expr {[llength [$block getInsts]] - $cells_before}] cells"
foreach clock {clk_lane clk_flit clk_log cap_clk trg_clk pclk} {
  set setup [find_timing_paths -path_group $clock -path_delay max]
  if {[llength $setup]} {
    puts [format "report: %s setup %.1f ps at %s" $clock [sta::time_sta_ui [[lindex $setup 0] slack]] \
      [get_full_name [get_property [lindex $setup 0] endpoint]]]
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
puts "report: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations at SS"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/global_route_electrical.txt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance} \
  > $build/reports/global_route_setup.txt

write_db $build/global_route.odb
