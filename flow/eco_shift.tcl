# Shift-mode hold ECO at the fast corner
# test_clk reaches the four trees through their root muxes, so paths between trees see the
# trees' whole spread in insertion delay.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco.tcl
eco_open $build/eco_hold.odb constraints/shift.sdc
set block [ord::get_db_block]
set snapshot [eco_snapshot $block]

# Repair hold
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Legalize and reroute globally
eco_legalize $block $snapshot
eco_report shift_eco
write_db $build/eco_shift.odb
