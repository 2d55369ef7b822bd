# Timing repair at the slow corner
# Each corner is repaired in a session of its own, because with both loaded a divided clock
# takes the slow latency up to its divider at the fast corner too. That showed 198 ps of false
# hold misses at FF on the capture outputs, which were 15 ps clear at FF alone.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $build/clock_tree.odb
set block [ord::get_db_block]

# Read the functional constraints with the built trees
# Port budgets count from the mean clock arrival, so the SDC is read again once the trees exist.
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc

# Set the parasitic estimates and layers
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair slew and capacitance on the new loads
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup, then hold
# scan_en is left free for the hold repair, so that the shift paths into SI get buffers too.
repair_timing -setup -setup_margin 0 -repair_tns 50
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Legalize
detailed_placement
check_placement -verbose
global_connect
write_db $build/repair_slow.odb
