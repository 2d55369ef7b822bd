# Shift-mode hold ECO at one corner
# test_clk reaches the four trees through their root muxes, so paths between trees see the
# trees' whole spread in insertion delay, and the delay chain into the pclk tree grows most at
# SS: in run R4, repaired at FF alone, two clk_log to pclk paths missed hold by up to 9.5 ps at SS.
# The session runs at SS and then at FF, one corner loaded in each: with both loaded, the trial
# on run R4's routes read -50.9 ps at a replay-log macro input at SS, where sign-off, one corner
# at a time, found no miss there.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco.tcl
set corner [lindex $corners 0]
set database [dict get {SS eco_hold FF eco_shift_ss} $corner]
eco_open $build/$database.odb constraints/shift.sdc
set block [ord::get_db_block]
set snapshot [eco_snapshot $block]

# Open the clock gates
# A clock gate whose test enable is held at 1 passes no rising edge in OpenSTA, which would leave
# the registers behind it unclocked here. clk_lane and pclk stay held low at their root muxes,
# so test_clk still reaches every tree.
unset_case_analysis [get_ports {test_mode scan_en}]

# Repair hold
eco_guard_phy_ctl test_clk
eco_guard_macro_hold 15
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Legalize and reroute globally
eco_legalize $block $snapshot
eco_report shift_eco hold
write_db $build/[dict get {SS eco_shift_ss FF eco_shift} $corner].odb
