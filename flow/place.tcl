# Placement
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $build/global_place.odb
set block [ord::get_db_block]

# Read the functional constraints with ideal clocks
set ::clock_tree_built 0
read_checked_sdc constraints/func.sdc

# Set the parasitic estimates and layers
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}

# Buffer the ports and repair slew and fanout
# Lift the case analysis on scan_en and test_mode first, or repair_design leaves their nets
# unbuffered. scan_en fans out to every scan flop and is timed in shift mode, and test_mode
# reaches every clock root mux.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Buffer test_clk beside its pin
# buffer_ports leaves test_clk alone, because func mode holds it low, and it reaches four root
# muxes.
set test_clk_pin [[lindex [[$block findBTerm test_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {max([$core xMin], min([$core xMax], [$test_clk_pin xMin])) / double($dbu)}]
set y [expr {max([$core yMin], min([$core yMax], [$test_clk_pin yMin])) / double($dbu)}]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net test_clk -location [list $x $y] \
  -buffer_name test_clk_buffer -net_name test_clk_buffered

# Repair setup
# The phy_ctl outputs count from the clock pin, so their registers get the 190 ps of clock
# insertion planned for them during this repair only. With ideal clocks the repair would leave
# those paths that much short. Hold waits for the clock tree.
set phy_ctl_ends [find_timing_paths -to [get_ports {phy_ctl_slip[*] phy_ctl_precode[*]}] \
  -group_path_count 16 -endpoint_path_count 1]
set port_registers [get_cells -of_objects [lmap path_end $phy_ctl_ends {get_property $path_end startpoint}]]
set port_clock_pins [get_pins -of_objects $port_registers -filter "is_clock==1"]
puts "report: phy_ctl register clock pins [llength $port_clock_pins]"
set_clock_latency 190 $port_clock_pins
repair_timing -setup -setup_margin 10
unset_clock_latency $port_clock_pins
global_connect

# Legalize
# The clock cluster and the port registers were fixed for global placement only.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose

# Check the macros and supplies
check_macros $block
check_supplies $block
write_db $build/place.odb
write_def $build/place.def
