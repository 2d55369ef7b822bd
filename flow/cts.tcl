# Clock trees
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $build/stitched.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the functional constraints with ideal clocks
set ::clock_tree_built 0
read_checked_sdc constraints/func.sdc

# Set the parasitic estimates and layers
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}

# Find the clock roots
proc root_net {mux} {
  return [[[$::block findInst u_clock_reset.$mux.u_and_or] findITerm Y] getNet]
}

# Find the clock cluster
# It holds the root muxes, the divider flops and the inverters between each divider flop and
# its mux, since the kit's scan flops have only QN.
set cluster {}
foreach mux {u_lane_mux u_flit_mux u_log_mux} {
  foreach part {u_select_inverter u_and_or} {
    lappend cluster [$block findInst u_clock_reset.$mux.$part]
  }
}
foreach mux {u_flit_mux u_log_mux} {
  set net [[[$block findInst u_clock_reset.$mux.u_and_or] findITerm A1] getNet]
  for {set level 0} {$level < 4} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on the divided clock input of $mux"
    }
    lappend cluster $driver
    if {[[$driver getMaster] isSequential]} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
}

# Speed up the divided clock path
# The divider flops, their output inverters and the root muxes delay clk_flit and clk_log
# only, so they get the fastest flavour and a stronger drive.
set db [ord::get_db]
foreach inst $cluster {
  set master [[$inst getMaster] getName]
  if {[string match *u_select_inverter [$inst getName]]} {
    continue
  }
  if {[string match SDFH* $master]} {
    set faster SDFHx4_ASAP7_75t_SL
  } elseif {[string match INV* $master]} {
    set faster INVx3_ASAP7_75t_SL
  } else {
    regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL faster
  }
  $inst swapMaster [$db findMaster $faster]
}

# Move the clock cluster to the clk_lane pin
# Placement can carry these cells far from the pin, and then the weak mux and inverter outputs
# drive long wires in the clock path. The cells are stacked beside the pin and legalized.
set pin_box [[lindex [[$block findBTerm clk_lane] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set cluster_x [expr {[[$block getCoreArea] xMin] + round(2.0 * $dbu)}]
set slot 0
foreach inst $cluster {
  set row_offset [expr {($slot % 6) - 3}]
  set column [expr {$slot / 6}]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$cluster_x + $column * round(1.5 * $dbu)}] \
    [expr {$pin_y + $row_offset * $row_height}]
  incr slot
}
puts "report: clock cluster of [llength $cluster] cells moved to the clk_lane pin"

# Move the pclk mux to the pclk pin
set pin_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set pclk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pclk_y [expr {[[$block getCoreArea] yMin] + $row_height}]
foreach part {u_select_inverter u_and_or} {
  set inst [$block findInst u_clock_reset.u_pclk_mux.$part]
  $inst setPlacementStatus PLACED
  $inst setLocation $pclk_x $pclk_y
  lappend cluster $inst
  set pclk_x [expr {$pclk_x + round(1.0 * $dbu)}]
}
detailed_placement
set cluster_places [lmap inst $cluster {list $inst {*}[$inst getLocation]}]

# Take the divider off the clk_lane tree
# The divider flops are clocked straight from the root after the tree is built, so that the
# divided clocks start as early as possible.
set divider {}
foreach inst [$block getInsts] {
  if {[string match {u_clock_reset.flit_phase*} [$inst getName]] \
      || [string match {u_clock_reset.log_phase*} [$inst getName]]} {
    lappend divider $inst
  }
}
if {[llength $divider] != 2} {
  error "expected two divider flops, found [llength $divider]"
}
foreach inst $divider {
  [$inst findITerm CLK] disconnect
}
puts "report: divider flops off the tree: [lmap inst $divider {$inst getName}]"

# Take the macro clock pins off their nets
# The tree builder would give the macros their own balanced tree, clocked well before the
# registers that they talk to. They are joined to the nearest register leaf afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "report: macro clock pins off the tree: [llength $macro_pins]"

# Build the trees
# The non-default rule goes on after the build, because repair after a tree built with it
# stops on ODB-0445.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use $clock_buffers
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -apply_ndr none

# Put the clock cluster back at the pins
# The tree builder moves each root mux towards the middle of its tree, so that the weak mux
# output drives the whole trunk. The muxes go back beside their pins, and a strong buffer
# beside each mux drives the trunk instead.
foreach entry $cluster_places {
  lassign $entry inst x y
  $inst setLocation $x $y
}
foreach mux {u_lane_mux u_flit_mux u_log_mux u_pclk_mux} {
  set net [root_net $mux]
  lassign [[$block findInst u_clock_reset.$mux.u_and_or] getLocation] x y
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [$net getName] \
    -location [list [expr {double($x) / $dbu + 1.0}] [expr {double($y) / $dbu}]] \
    -buffer_name ${mux}_driver -net_name ${mux}_trunk
}
foreach inst $cluster {
  lassign [$inst getLocation] x y
  puts [format "report: %s at %.2f %.2f after the tree" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Find the clk_lane trunk and the root of its tree
proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set lane_driver [[lindex [buffer_loads [root_net u_lane_mux]] 0] getInst]
set lane_root [[$lane_driver findITerm Y] getNet]
set tree_root [lindex [buffer_loads $lane_root] 0]
puts "report: clk_lane trunk [$lane_root getName] from [$lane_driver getName] to [[$tree_root getInst] getName]"

# Clock the divider from the clk_lane trunk
foreach inst $divider {
  [$inst findITerm CLK] connect $lane_root
}

# Find the leaf nets of each tree
proc leaf_nets {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set drives_register 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          set drives_register 1
        }
      }
      if {$drives_register} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

# Find the leaf net whose driver is nearest to a point
proc nearest_leaf {root x y} {
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    foreach pin [$net getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        lassign [[$pin getInst] getLocation] driver_x driver_y
      }
    }
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best [expr {double($best_distance) / $::dbu}]]
}

# Join each macro clock pin to the nearest register leaf of its clock
foreach entry $macro_pins {
  lassign $entry iterm old_net
  set root [root_net [expr {[string match *fakeram* [[[$iterm getInst] getMaster] getName]] \
    ? "u_flit_mux" : "u_log_mux"}]]
  lassign [$iterm getAvgXY] found x y
  lassign [nearest_leaf $root $x $y] leaf distance
  $iterm connect $leaf
  puts [format "report: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf getName] $distance]
}

# Join cap_clk to the nearest clk_flit register leaf
# The tree builder hangs the port buffer on the gated branch behind its balancing delay
# buffers, so cap_clk left the block later than its data and every capture output missed hold.
set port_net [[$block findBTerm cap_clk] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    set port_buffer [$iterm getInst]
  }
}
lassign [$port_buffer getLocation] x y
lassign [nearest_leaf [root_net u_flit_mux] $x $y] leaf distance
set port_input [$port_buffer findITerm A]
$port_input disconnect
$port_input connect $leaf
puts [format "report: cap_clk buffer %s on %s, %.1f um from its driver" [$port_buffer getName] \
  [$leaf getName] $distance]

# Propagate the built trees
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
estimate_parasitics -placement
# Measure the lane to flit crossing
# Returns the mean late arrival of the clk_lane launch leaves and of the clk_flit capture
# leaves, and the latest clk_lane sink.
proc crossing_arrivals {} {
  estimate_parasitics -placement
  set pairs {}
  foreach path_end [find_timing_paths -from [get_clocks clk_lane] -to [get_clocks clk_flit] \
      -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pairs [list [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] \
      [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]]
  }
  set launch 0.0
  set capture 0.0
  set count 0
  foreach pair $pairs {
    set launch_pin [get_pins -quiet "[lindex $pair 0]/CLK"]
    set capture_pin [get_pins -quiet "[lindex $pair 1]/CLK"]
    if {[llength $launch_pin] && [llength $capture_pin]} {
      set launch [expr {$launch + [get_property $launch_pin arrival_max_rise]}]
      set capture [expr {$capture + [get_property $capture_pin arrival_max_rise]}]
      incr count
    }
  }
  set latest 0.0
  foreach pin [get_pins -of_objects [all_registers -clock clk_lane] -filter "is_register_clock == 1"] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return [list [expr {$launch / $count}] [expr {$capture / $count}] $latest $count]
}

# Delay the clk_lane tree after the divider tap
# The divided trees start after the divider flop and its mux, so their leaves come well after
# the clk_lane leaves. Buffers go between the clk_lane root and its tree until the capture
# leaves of the lane to flit crossing are no later than the launch leaves at SS. A lead of
# 40 ps there would save the FF hold buffers of the crossing, but it took the lane to log
# crossing to 125 ps of skew. This takes clk_lane past its 350 ps insertion target, which is
# the smaller harm. The alternative is hold buffers on every crossing bit and failing clk_log
# to clk_lane setup.
lassign [crossing_arrivals] launch capture latest count
puts [format "report: lane to flit crossing, %d pairs: launch %.1f ps, capture %.1f ps, clk_lane latest %.1f ps" \
  $count $launch $capture $latest]
set added 0
set step 20.0
set lead 0.0
while {$capture - $launch > -$lead && $added < 24} {
  set batch [expr {max(1, int(($capture - $launch + $lead) / $step))}]
  for {set i 0} {$i < $batch} {incr i} {
    lassign [[$tree_root getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [[$tree_root getNet] getName] \
      -load_pins [list "[[$tree_root getInst] getName]/[[$tree_root getMTerm] getName]"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name lane_delay -net_name lane_delay_net
    incr added
  }
  set previous $launch
  lassign [crossing_arrivals] launch capture latest count
  set step [expr {max(5.0, ($launch - $previous) / $batch)}]
  puts [format "report: %d clk_lane delay buffers: launch %.1f ps, capture %.1f ps" $added $launch $capture]
}
puts [format "report: clk_lane delayed by %d buffers, latest clk_lane sink %.1f ps" $added $latest]

# Put the non-default rule on the clock nets
# The rule doubles the spacing on M5 to M7 and keeps the width, because double-width wires on M5
# left rectangle-only markers that the detailed router did not clear. The rule is built through
# odb, because create_ndr and assign_ndr look the block up through getChip, which is empty for a
# database read with read_db.
set tech [ord::get_db_tech]
set clock_rule [odb::dbTechNonDefaultRule_create $block clock_double]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set scale [expr {[$layer getName] in {M5 M6 M7} ? 2 : 1}]
  set rule [odb::dbTechLayerRule_create $clock_rule $layer]
  $rule setWidth [$layer getWidth]
  $rule setSpacing [expr {$scale * [$layer getSpacing]}]
}
set clock_nets [sta::find_all_clk_nets]
foreach net $clock_nets {
  $net setNonDefaultRule $clock_rule
}
puts "report: clock rule on [llength $clock_nets] nets"

# Legalize the tree buffers
detailed_placement
check_placement -verbose
report_clock_latency -clocks {clk_lane clk_flit clk_log pclk} > $build/reports/cts_latency.txt
report_clock_skew > $build/reports/cts_skew.txt

global_connect
check_supplies $block
write_db $build/clock_tree.odb
