# Hold repair on the global routes at one corner
# MODE selects func or shift, and CORNERS the one corner that is loaded: with both loaded a
# divided clock takes the slow latency up to its divider and shows false hold misses. func is
# repaired at FF; shift at SS and then at FF, because test_clk reaches the pclk tree through the
# delay chain of the tree stage, whose delay grows most at SS (two shift-mode paths into pclk
# registers missed hold by up to 9.5 ps at SS in run R4, repaired at FF alone).
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set mode $::env(MODE)
set corner [lindex $corners 0]
set step "$mode $corner"
set database [dict get {"func FF" global_route_setup "shift SS" global_route_hold \
  "shift FF" global_route_shift_ss} $step]
set result [dict get {"func FF" global_route_hold "shift SS" global_route_shift_ss \
  "shift FF" global_route} $step]

# Read the repaired database again when the incremental route stopped
# The incremental router can stop on a heap underflow (GRT-0183), as it did after the func hold
# repair of a trial of the repaired alignment RTL, and a second route in the same session then
# fails on the router's broken state (GRT-0172). The session that stopped writes the repaired
# database unrouted, and the Makefile runs this script again with REROUTE set, which routes every
# net from the start. The new routes move hold by a few tens of ps (-26.5 ps at FF after 8,597 hold
# cells in that trial), which the ECO on the routed database repairs.
set reroute [expr {[info exists ::env(REROUTE)] && $::env(REROUTE)}]
if {$reroute} {
  read_db $build/${result}_unrouted.odb
} else {
  file delete -force $build/${result}_unrouted.odb $build/${result}_unrouted.txt
  read_db $build/$database.odb
}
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

# Set the layers
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}

if {!$reroute} {
  # Load the stored routes at full capacity
  # The incremental router stopped on a heap underflow (GRT-0183) after the hold buffers went in
  # during run R3. With the layers at full capacity and the clock nets' non-default rule taken off
  # until the end, the same repair routed. The new nets may use the spare tracks, and the routes
  # from before keep their place.
  set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer 0
  set clock_rules {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend clock_rules $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  global_route -start_incremental
  estimate_parasitics -global_routing
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  set names_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
  }

  # Leave the phy_ctl outputs no setup room at this corner
  # The west port leaves these paths about 320 ps at SS, which an FF session does not see. In run R3
  # hold buffers for a scan input that shares the first nets of such a path took
  # phy_ctl_precode[1] from -0.9 to -126.8 ps at SS. With an output delay that leaves no setup slack
  # here, the repair buffers only the other loads of a shared net; the SS session keeps the same
  # guard. Only the setup checks change, and the session reports hold alone.
  set phy_ctl [get_ports {phy_ctl_slip[*] phy_ctl_precode[*]}]
  set launch_clock [expr {$mode eq "func" ? "clk_lane" : "test_clk"}]
  set_output_delay -clock $launch_clock -max [get_property [get_clocks $launch_clock] period] $phy_ctl

  # Repair hold
  # In func mode scan_en is left free, so that the shift paths into SI get buffers too.
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
  }
  repair_timing -hold -hold_margin 10 -max_buffer_percent 10

  # Legalize the new cells
  # The cells that were placed before the repair are locked, so that only the new buffers move and
  # no net outside the repair, a clock net least of all, needs a new route.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $names_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Route the changed nets
  if {[catch {global_route -end_incremental -allow_congestion} message]} {
    if {![string match *GRT-0183* $message]} {
      error $message
    }
    foreach {net rule} $clock_rules {
      $net setNonDefaultRule $rule
    }
    set names [open $build/${result}_unrouted.txt w]
    puts $names [dict keys $names_before]
    close $names
    write_db $build/${result}_unrouted.odb
    puts "report: incremental global route stopped ($message), repaired database written unrouted"
    exit 3
  }
  foreach {net rule} $clock_rules {
    $net setNonDefaultRule $rule
  }
} else {
  # Route every net from the start
  set names [open $build/${result}_unrouted.txt]
  set names_before [dict create]
  foreach name [read $names] {
    dict set names_before $name 1
  }
  close $names
  set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer 0.25
  global_route -congestion_iterations 50
  puts "report: every net routed again after the incremental route stopped"
}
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
    puts [format "report: %s %s hold %.1f ps at %s" $mode [get_name $clock] \
      [sta::time_sta_ui [[lindex $hold 0] slack]] $corner]
  }
}

# Count the added cells by the clock and block of the endpoint they delay
set added 0
set by_target [dict create]
set by_block [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $names_before [$inst getName]]} {
    continue
  }
  incr added
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set endpoint [lindex [get_fanout -from $output -endpoints_only -flat] 0]
  if {$endpoint eq ""} {
    set target "no endpoint"
    set group none
  } elseif {[string first / [get_full_name $endpoint]] < 0} {
    set target ports
    set group ports
  } else {
    set cell [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    set clocks [expr {[llength $clock_pin] ? [get_property [lindex $clock_pin 0] clocks] : {}}]
    set clock [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "no clock"}]
    set pin [expr {[get_property $endpoint lib_pin_name] eq "SI" ? "SI" : "D"}]
    set target "$pin of $clock"
    set group [lindex [split [get_full_name $cell] .] 0]
    if {![string match u_* $group]} {
      set group top
    }
  }
  dict incr by_target $target
  dict incr by_block $group
}
puts "report: $mode hold repair at $corner added $added cells"
foreach target [lsort [dict keys $by_target]] {
  puts "report: $mode hold cells to $target: [dict get $by_target $target]"
}
set blocks [lsort -stride 2 -index 1 -integer -decreasing $by_block]
puts "report: $mode hold cells by block: [join [lmap {name count} $blocks {list $name $count}] {, }]"
report_checks -path_delay min -group_path_count 5 -format full \
  > $build/reports/global_route_${mode}_${corner}_hold.txt

write_db $build/$result.odb
