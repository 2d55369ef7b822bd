# Slew and setup ECO at the slow corner
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco.tcl
file mkdir $build/eco
eco_open $build/route.odb constraints/func.sdc
set block [ord::get_db_block]
set snapshot [eco_snapshot $block]

# Repair slew, capacitance and fanout on the routed loads
# Lift the case analysis on scan_en and test_mode, so that their nets and the scan paths are
# repaired too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup
repair_timing -setup -setup_margin 0 -repair_tns 50 -skip_pin_swap
report_worst_slack -max -digits 1
report_tns -digits 1

# Legalize and reroute globally
eco_legalize $block $snapshot
eco_report setup_eco
write_db $build/eco_setup.odb
