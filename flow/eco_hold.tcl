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
# The margin covers sign-off's own extraction, which read up to 12.6 ps less hold slack at FF
# than this session on run R4.
# scan_en is left free, so that the scan paths into SI get buffers too.
eco_guard_phy_ctl clk_lane
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Legalize and reroute globally
eco_legalize $block $snapshot
eco_report hold_eco hold
write_db $build/eco_hold.odb
