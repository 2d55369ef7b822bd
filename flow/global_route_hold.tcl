# Fast-corner hold repair on the global routes
# MODE selects func or shift. The fast corner is loaded alone, because with both loaded a divided
# clock takes the slow latency up to its divider and shows false hold misses.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set mode $::env(MODE)
set database [dict get {func global_route_setup shift global_route_hold} $mode]
read_db $build/$database.odb
set block [ord::get_db_block]

# Read the mode's constraints with the built trees
set ::clock_tree_built 1
read_checked_sdc constraints/$mode.sdc

# Open the clock gates in shift mode
# A clock gate whose test enable is held at 1 by case analysis passes no rising edge in OpenSTA,
# which would leave every clk_flit and clk_log register unclocked here. The case analysis on
# test_mode and scan_en is lifted instead. test_clk still reaches every tree, because clk_lane
# and pclk are held low at their root muxes, and hold is then repaired on both the D and the SI
# paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
}

# Set the layers and load the stored routes
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_tns -min -digits 1
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}

# Repair hold
# In func mode scan_en is left free, so that the shift paths into SI get buffers too.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

# Legalize and route the changed nets
detailed_placement
# The incremental router stopped on a heap underflow in its 3D maze routing (GRT-0183) on a
# two-pin net of a hold buffer, so its end is allowed to fail and the routes are made again in
# full, which stops on any error or overflow left. Repair is kept incremental, because without
# it the hold repair of this block had not finished its first pass after 35 minutes.
if {[catch {global_route -end_incremental -allow_congestion} message]} {
  puts "report: incremental global route ended with: $message"
}
global_route -congestion_iterations 50 -congestion_report_file $build/reports/global_route_${mode}_hold_congestion.rpt
check_placement -verbose
global_connect
check_supplies $block

# Report hold after the repair
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach clock [all_clocks] {
  set hold [find_timing_paths -path_group [get_name $clock] -path_delay min]
  if {[llength $hold]} {
    puts [format "report: %s %s hold %.1f ps at FF" $mode [get_name $clock] \
      [sta::time_sta_ui [[lindex $hold 0] slack]]]
  }
}

# Count the added cells by the clock and block of the endpoint they delay
set added 0
set by_clock [dict create]
set by_block [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $names_before [$inst getName]]} {
    continue
  }
  incr added
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set endpoint [lindex [get_fanout -from $output -endpoints_only -flat] 0]
  if {$endpoint eq ""} {
    set clock none
    set group none
    set pin none
  } elseif {[string first / [get_full_name $endpoint]] < 0} {
    set clock port
    set group port
    set pin port
  } else {
    set cell [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    set clock [expr {[llength $clock_pin] ? [lmap c [get_property [lindex $clock_pin 0] clocks] {get_name $c}] : "none"}]
    set group [lindex [split [get_full_name $cell] .] 0]
    if {![string match u_* $group]} {
      set group top
    }
    set pin [get_property $endpoint lib_pin_name]
  }
  dict incr by_clock "$clock [expr {$pin eq "SI" ? "SI" : "D"}]"
  dict incr by_block $group
}
puts "report: $mode hold repair at FF added $added cells"
foreach key [lsort [dict keys $by_clock]] {
  puts "report: $mode hold cells to [lindex $key 1] of [lindex $key 0]: [dict get $by_clock $key]"
}
set blocks [lsort -stride 2 -index 1 -integer -decreasing $by_block]
puts "report: $mode hold cells by block: [join [lmap {name count} $blocks {list $name $count}] {, }]"
report_checks -path_delay min -group_path_count 5 -format full > $build/reports/global_route_${mode}_hold.txt

write_db $build/[dict get {func global_route_hold shift global_route} $mode].odb
