# Global routing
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

# Route globally
# Without -allow_congestion the router stops on any overflow left after its iterations.
global_route -congestion_iterations 50 \
  -congestion_report_file $build/reports/global_route_congestion.rpt -verbose

# Report timing on the global routes
# The stage runs at SS alone, since a session with both corners mixes the divided clocks.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach clock {clk_lane clk_flit clk_log cap_clk trg_clk pclk} {
  set setup [find_timing_paths -path_group $clock -path_delay max]
  if {[llength $setup]} {
    puts [format "report: %s setup %.1f ps at %s" $clock [sta::time_sta_ui [[lindex $setup 0] slack]] \
      [get_full_name [get_property [lindex $setup 0] endpoint]]]
  }
}
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance} \
  > $build/reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 5 -format full > $build/reports/global_route_hold.txt

write_db $build/global_route.odb
