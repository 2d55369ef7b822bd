# Hold repair at the fast corner
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $build/repair_slow.odb
set block [ord::get_db_block]

# Read the functional constraints with the built trees
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc

# Set the parasitic estimates and layers
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}
estimate_parasitics -placement
report_worst_slack -min -digits 1

# Repair hold
# The SS setup slack is not visible here. Hold buffers of this corner add about 20 ps at SS,
# which the setup margins outside phy_ctl cover. scan_en is left free, so that the shift paths
# into SI get buffers too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -min -digits 1
report_tns -digits 1

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_supplies $block

# Report slack per clock
estimate_parasitics -placement
foreach clock {clk_lane clk_flit clk_log cap_clk trg_clk pclk} {
  set hold [find_timing_paths -path_group $clock -path_delay min]
  if {[llength $hold]} {
    puts [format "report: %s hold %.1f ps at FF" $clock [sta::time_sta_ui [[lindex $hold 0] slack]]]
  }
}
report_checks -path_delay min -group_path_count 3 -format full > $build/reports/cts_hold_FF.txt
write_db $build/cts.odb
