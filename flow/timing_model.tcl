# Liberty view at one corner
# Each corner gets its own session, since a model written with several corners loaded takes
# the slow clock-to-output at the fast corner too.
source $::env(FLOW_DIR)/corners.tcl
set corner [lindex $corners 0]
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/views/${design}_$corner.spef

# Drop the clock port drivers
# write_timing_model counts a clock port's driving cell into every arc.
set_input_transition 0 [get_ports {clk_lane pclk test_clk}]
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build/views/${design}_$corner.lib
