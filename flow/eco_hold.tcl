# Hold ECO at the fast corner
# The fast corner is loaded alone, because with both loaded a divided clock takes the slow
# latency up to its divider and shows false hold misses.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco.tcl
eco_open $build/eco_setup.odb {constraints/func.sdc constraints/func_scan.sdc}
set block [ord::get_db_block]
set snapshot [eco_snapshot $block]

# Repair hold
# The margin stays at 5 ps. Run R4's four misses at sign-off (-7.6 ps at FF) sat behind the
# clock sink buffer that this ECO had added to a capture-port leaf: its routed wire added 54.5 ps
# that the placement estimate here had not shown. The slow sinks are now buffered on the global
# routes. A trial with a 10 ps margin on run R4's routes took 617 cells, 5,560 nets to reroute and
# 28,696 router violations after the first pass.
# scan_en is left free, so that the scan paths into SI get buffers too.
eco_guard_phy_ctl clk_lane
eco_guard_macro_hold 15
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Legalize and reroute globally
eco_legalize $block $snapshot
eco_report hold_eco hold
write_db $build/eco_hold.odb
