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
# clk_lane and pclk start at their root muxes, clk_flit and clk_log at their clock gates.
proc root_net {name} {
  set inst [$::block findInst u_clock_reset.$name]
  set pin [expr {[string match *_gate.u_icg $name] ? "GCLK" : "Y"}]
  return [[$inst findITerm $pin] getNet]
}

# Find the clock cluster
# It holds the clk_lane root mux and the two divided-clock gates.
set cluster {}
foreach name {u_lane_mux.u_select_inverter u_lane_mux.u_and_or u_flit_gate.u_icg u_log_gate.u_icg} {
  set inst [$block findInst u_clock_reset.$name]
  if {$inst eq "NULL"} {
    error "no clock root cell u_clock_reset.$name"
  }
  lappend cluster $inst
}
set gates [lrange $cluster 2 3]

# Speed up the clock roots
# The root mux and the gates sit ahead of every tree, so they get the fastest flavour and a
# drive that suits the trunk buffer behind each.
set db [ord::get_db]
[$block findInst u_clock_reset.u_lane_mux.u_and_or] swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
foreach inst $gates {
  $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
}

# Speed up the capture-port clock gates
# They sit inside the clk_flit tree, so their delay adds to their own sinks alone.
set inner_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $gates} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
    lappend inner_gates $inst
  }
}
puts "report: inner clock gates [llength $inner_gates]: [lmap inst $inner_gates {$inst getName}]"

# Move the clock cluster to the clk_lane pin
# Placement can carry these cells far from the pin, and then the weak mux and gate outputs
# drive long wires in the clock path. The cells are stacked beside the pin and legalized.
set pin_box [[lindex [[$block findBTerm clk_lane] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set cluster_x [expr {[[$block getCoreArea] xMin] + round(2.0 * $dbu)}]
set slot 0
foreach inst $cluster {
  set row_offset [expr {($slot % 4) - 2}]
  set column [expr {$slot / 4}]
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

# Take the divided-clock gates off the clk_lane tree
# The tree builder would hang the gates on clk_lane leaves. They are clocked from the clk_lane
# trunk after the tree is built, so that the divided trees start beside the clk_lane root.
foreach inst $gates {
  [$inst findITerm CLK] disconnect
}
puts "report: clock gates off the tree: [lmap inst $gates {$inst getName}]"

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

# Take the far clk_lane registers off the tree
# The tree builder roots a tree at the middle of its sinks' bounding box. On run R5's placement
# 6,709 clk_lane registers lie within 100 um of the west edge, beside the clk_lane pin, and 66
# status registers at the east edge. With those the clk_lane tree was rooted at the middle of the
# die, and on the global routes of run B6 its latest sinks were reached over about 260 um of tree
# wire and 9 buffers for 90 um from the pin. Within the outermost 5% of the registers along x or y,
# the first empty band wider than the cluster diameter, searched from the inside out, cuts off a
# group that is built without the rest and hung on a branch of its own after the tree is built.
# The search goes from the inside out because a few registers placed inside the band split it into
# narrower bands, as two precode registers did on one placement (45 and 59 um).
# The status registers that the register bank reads (lane_status and align_err) and the two error
# flags that count into them sit beside the register bank, and go off the tree by name first. On
# run R15's placement they lay at x = 144 to 159 um and the other clk_lane registers up to 120 um,
# a band narrower than the cluster diameter, so the gap rule kept them, the tree spanned the die
# (trunk 76.2 um with a repeater, against 52.0 um with none in run R14) and its latest sink came at
# 311.1 ps before any delay buffer, against 244.5 ps in run R14.
set status_patterns {lane_status* align_err* *.align_error_seen* *.width_error_seen*}
set lane_regs {}
set far_lane_regs {}
foreach iterm [[root_net u_lane_mux.u_and_or] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm getIoType] eq "INPUT" && [$master isSequential] && ![string match ICG* [$master getName]]} {
    set name [[$iterm getInst] getName]
    set status 0
    foreach pattern $status_patterns {
      if {[string match $pattern $name]} {
        set status 1
      }
    }
    if {$status} {
      lappend far_lane_regs $iterm
    } else {
      lappend lane_regs $iterm
    }
  }
}
if {[llength $far_lane_regs] != 68} {
  error "expected 68 clk_lane status registers (34 lane_status, 32 align_err, 2 error flags), found [llength $far_lane_regs]"
}

# Keep the status-named registers that lie among the other clk_lane registers
# The lane regather's width register takes the status bundle's name in the netlist
# (lane_status[65:64]) and drives about 1,000 datapath loads beside the lanes. On run R17's
# placement it lay at x = 48.8 um, and on the far branch it was clocked at 368 ps on the global
# routes against about 274 ps at its loads, which left -91.0 ps of clk_lane setup on the routed
# extraction. A status-named register goes off the tree only if it lies east of every other
# clk_lane register.
set east_edge [tcl::mathfunc::max {*}[lmap iterm $lane_regs {lindex [[$iterm getInst] getLocation] 0}]]
set kept {}
foreach iterm $far_lane_regs {
  if {[lindex [[$iterm getInst] getLocation] 0] <= $east_edge} {
    lappend kept $iterm
  }
}
foreach iterm $kept {
  set far_lane_regs [lsearch -all -inline -not -exact $far_lane_regs $iterm]
  lappend lane_regs $iterm
  puts [format "report: status-named register %s at x = %.1f um stays on the clk_lane tree" \
    [[$iterm getInst] getName] [expr {double([lindex [[$iterm getInst] getLocation] 0]) / $dbu}]]
}
puts [format "report: clk_lane status registers off the tree by name: %d, east of x = %.1f um" \
  [llength $far_lane_regs] [expr {double($east_edge) / $dbu}]]
foreach axis {0 1} {
  set sorted [lsort -integer -index 1 [lmap iterm $lane_regs \
    {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
  set count [llength $sorted]

  # List the gaps of the outer 5% from the inside out, at the low end and at the high end
  set indices {}
  for {set i $count} {$i >= 1} {incr i -1} {
    if {$i < 0.05 * $count} {
      lappend indices [list low $i]
    }
  }
  for {set i 1} {$i < $count} {incr i} {
    if {$count - $i < 0.05 * $count} {
      lappend indices [list high $i]
    }
  }

  # Cut at the first band on each side
  foreach side {low high} {
    foreach entry [lsearch -all -inline -index 0 $indices $side] {
      set i [lindex $entry 1]
      set gap [expr {double([lindex $sorted $i 1] - [lindex $sorted [expr {$i - 1}] 1]) / $dbu}]
      if {$gap <= $cts_cluster_diameter} {
        continue
      }
      if {$side eq "low"} {
        set cut [lrange $sorted 0 [expr {$i - 1}]]
      } else {
        set cut [lrange $sorted $i end]
      }
      puts [format "report: %d clk_lane registers beyond a %.1f um gap along %s, of %d" [llength $cut] \
        $gap [lindex {x y} $axis] $count]
      foreach entry $cut {
        lappend far_lane_regs [lindex $entry 0]
      }
      break
    }
  }
  set lane_regs [lmap iterm $lane_regs {expr {$iterm in $far_lane_regs ? [continue] : $iterm}}]
}
foreach iterm $far_lane_regs {
  $iterm disconnect
}
puts "report: far clk_lane registers off the tree: [llength $far_lane_regs]"

# Build the trees
# Sinks are clustered to leaves that meet the clock-pin slew target, and wires longer than the
# buffer distance are repeated. The builder adds no delay buffers to balance the branches behind
# the capture-port gates with the rest of clk_flit, because those branches are balanced below by
# moving their gates to an earlier net. The non-default rule goes on after the build, because
# repair after a tree built with it stops on ODB-0445.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
unset_dont_use $clock_buffers
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -delay_buffer_derate 0 -apply_ndr none

# Take out tree buffers that drive only a buffer beside them
# A clock that drives registers and also gates or macros gets a buffer of its own ahead of its
# register tree (clkbuf_regs_N), which drives only the root buffer of that tree, 1 to 3 um away.
# On the global routes of run B6 that put two BUFx24 in series, about 27 ps at SS, ahead of every
# clk_flit and clk_log register. A tree buffer whose one load is a buffer input within a quarter
# of the cluster diameter is removed, and that load moves to its input net.
set series {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set loads [lsearch -all -inline -exact [lmap iterm [$output getITerms] {$iterm getIoType}] INPUT]
  if {[llength $loads] != 1} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set load $iterm
    }
  }
  if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[$load getInst] getLocation] load_x load_y
  if {double(abs($x - $load_x) + abs($y - $load_y)) / $dbu <= $cts_cluster_diameter / 4.0} {
    lappend series [list $inst $load]
  }
}
foreach entry $series {
  lassign $entry inst load
  set input_net [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  puts "report: [$inst getName] removed, [[$load getInst] getName] moves to [$input_net getName]"
  $load disconnect
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $load connect $input_net
}
puts "report: [llength $series] tree buffers in series removed"

# Put the clock cluster back at the pins
# The tree builder moves each root towards the middle of its tree, so that the weak mux or gate
# output drives the whole trunk. The roots go back beside the pins, and a strong buffer beside
# each drives the trunk instead.
foreach entry $cluster_places {
  lassign $entry inst x y
  $inst setLocation $x $y
}
foreach {root label} {u_lane_mux.u_and_or lane u_flit_gate.u_icg flit u_log_gate.u_icg log \
    u_pclk_mux.u_and_or pclk} {
  set net [root_net $root]
  lassign [[$block findInst u_clock_reset.$root] getLocation] x y
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [$net getName] \
    -location [list [expr {double($x) / $dbu + 1.0}] [expr {double($y) / $dbu}]] \
    -buffer_name ${label}_root_driver -net_name ${label}_trunk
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
set lane_driver [[lindex [buffer_loads [root_net u_lane_mux.u_and_or]] 0] getInst]
set lane_root [[$lane_driver findITerm Y] getNet]
set tree_root [lindex [buffer_loads $lane_root] 0]
puts "report: clk_lane trunk [$lane_root getName] from [$lane_driver getName] to [[$tree_root getInst] getName]"

# Clock the divided-clock gates from the clk_lane trunk
foreach inst $gates {
  [$inst findITerm CLK] connect $lane_root
}

# Repeat long clock nets
# A repeater goes on the straight line from the driver to one load, every buffer distance,
# counted back from the load.
proc repeat_to {load label} {
  global block dbu cts_buffer_distance
  set net [$load getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  lassign [[$load getInst] getLocation] load_x load_y
  set length [expr {double(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $dbu}]
  set count [expr {int($length / $cts_buffer_distance)}]
  set first $load
  for {set i 1} {$i <= $count} {incr i} {
    set share [expr {$i * $cts_buffer_distance / $length}]
    set x [expr {($load_x + $share * ($driver_x - $load_x)) / double($dbu)}]
    set y [expr {($load_y + $share * ($driver_y - $load_y)) / double($dbu)}]
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [[$load getNet] getName] \
      -load_pins [list "[[$load getInst] getName]/[[$load getMTerm] getName]"] -location [list $x $y] \
      -buffer_name ${label}_repeater -net_name ${label}_repeated
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set load [[$iterm getInst] findITerm A]
      }
    }
  }
  puts [format "report: %s %.1f um from %s to %s, %d repeaters" $label $length [$driver getName] \
    [[$first getInst] getName] $count]
}

# Repeat the trunks
# Each trunk runs from its root driver at the pin to the first buffer of its tree, up to 240 um
# for clk_log, and one buffer would drive it with a slow edge. repair_clock_nets would also
# repeat the nets inside the trees, which adds a stage to every sink.
foreach {root label} {u_lane_mux.u_and_or lane u_flit_gate.u_icg flit u_log_gate.u_icg log \
    u_pclk_mux.u_and_or pclk} {
  set driver [[lindex [buffer_loads [root_net $root]] 0] getInst]
  set trunk [[$driver findITerm Y] getNet]
  lassign [$driver getLocation] driver_x driver_y
  set far ""
  set far_distance 0
  foreach iterm [$trunk getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_distance} {
      set far $iterm
      set far_distance $distance
    }
  }
  repeat_to $far ${label}_trunk
}

# Repeat test_clk to the root muxes
# One port buffer at the test_clk pin drives both root muxes, and the pclk mux sits at the south
# edge, so shift mode saw a 398 ps edge at the clk_lane mux.
foreach mux {u_lane_mux u_pclk_mux} {
  repeat_to [[$block findInst u_clock_reset.$mux.u_and_or] findITerm B1] ${mux}_test_clk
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

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Join far registers to a nearer leaf
# Sink clustering can put a few registers in a cluster far from the rest, and the leaf buffer
# then sits between them on a long wire. In run R4 two capture-port registers hung 60 um from
# their first_clk leaf, and the routed ECO split that net with a clock sink buffer behind which
# clk_flit reached 470.9 ps. A register further than the cluster diameter from its leaf buffer
# moves to the leaf of the same tree whose buffer is nearest, if that one is within the diameter.
set tree_roots [lmap name {u_lane_mux.u_and_or u_flit_gate.u_icg u_log_gate.u_icg u_pclk_mux.u_and_or} \
  {root_net $name}]
foreach gate $inner_gates {
  lappend tree_roots [[$gate findITerm GCLK] getNet]
}
set joined 0
set stranded [dict create]
foreach root $tree_roots {
  set leaves [leaf_nets $root]
  set far_pins {}
  foreach net $leaves {
    lassign [[net_driver $net] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] ne "INPUT" || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
      if {$distance > $cts_cluster_diameter} {
        lappend far_pins [list $iterm $net $distance]
      }
    }
  }
  foreach entry $far_pins {
    lassign $entry iterm net distance
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 0.0
    foreach leaf $leaves {
      if {$leaf eq $net} {
        continue
      }
      lassign [[net_driver $leaf] getLocation] driver_x driver_y
      set leaf_distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
      if {$best eq "" || $leaf_distance < $best_distance} {
        set best $leaf
        set best_distance $leaf_distance
      }
    }
    set name [[$iterm getInst] getName]
    if {$best eq "" || $best_distance > $cts_cluster_diameter} {
      puts [format "report: %s on %s, %.1f um from its buffer, no leaf within %.0f um" \
        $name [$net getName] $distance $cts_cluster_diameter]
      dict lappend stranded [$net getName] $iterm
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr joined
    puts [format "report: %s from %s (%.1f um) to %s (%.1f um)" $name [$net getName] $distance \
      [$best getName] $best_distance]
  }
}
puts "report: $joined far registers joined to a nearer leaf"

# Give far registers with no leaf near them a copy of their leaf buffer
# In run R15 eight capture-port last_user registers lay 44 to 53 um from their leaf buffer with no
# other leaf within the cluster diameter, and on the global routes they came at 462.6 to 467.7 ps,
# the latest clk_flit sinks. The registers of one leaf that are left far move to a copy of the
# leaf buffer at their centre, driven by the net that drives the leaf buffer, so that they keep
# the depth of the leaf and lose the long wire.
set stranded_copies 0
dict for {net_name iterms} $stranded {
  set net [$block findNet $net_name]
  set leaf_buffer [net_driver $net]
  set master [[$leaf_buffer getMaster] getName]
  if {![string match BUF* $master]} {
    puts "report: [llength $iterms] far registers stay on $net_name, whose driver $master is no buffer"
    continue
  }
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set x [expr {$x + double($pin_x) / [llength $iterms]}]
    set y [expr {$y + double($pin_y) / [llength $iterms]}]
  }
  incr stranded_copies
  set copy [odb::dbInst_create $block [$leaf_buffer getMaster] far_leaf_copy$stranded_copies]
  $copy setLocation [expr {round($x)}] [expr {round($y)}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block far_leaf_net$stranded_copies]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts [format "report: %d far registers of %s on far_leaf_copy%d (%s) at %.1f %.1f" [llength $iterms] \
    $net_name $stranded_copies $master [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
puts "report: $stranded_copies leaf buffer copies for far registers, legalized with the other tree cells"

# Give each macro a leaf of its own
# A macro's clock pins join the nearest register leaf of its clock first. A buffer beside the
# macro then drives them, and it moves up to the net that drives that leaf, so that the macro
# is clocked with the registers but its pins load no register leaf.
set macro_groups [dict create]
foreach entry $macro_pins {
  lassign $entry iterm old_net
  dict lappend macro_groups [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $macro_groups {
  set root [root_net [expr {[string match *fakeram* [[[$block findInst $name] getMaster] getName]] \
    ? "u_flit_gate.u_icg" : "u_log_gate.u_icg"}]]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  lassign [nearest_leaf $root $x $y] leaf distance
  foreach iterm $iterms {
    $iterm connect $leaf
  }
  foreach pin [$leaf getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      set parent [[[$pin getInst] findITerm A] getNet]
    }
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$leaf getName] \
    -load_pins [lmap iterm $iterms {string cat $name / [[$iterm getMTerm] getName]}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock_buffer -net_name macro_clock_net
  foreach pin [[[lindex $iterms 0] getNet] getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      set input [[$pin getInst] findITerm A]
    }
  }
  $input disconnect
  $input connect $parent
  puts [format "report: %s on a leaf of its own under %s, %.1f um from the leaf it replaces" $name \
    [$parent getName] $distance]
}
estimate_parasitics -placement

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
lassign [nearest_leaf [root_net u_flit_gate.u_icg] $x $y] leaf distance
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
  foreach pin [clock_sinks clk_lane] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return [list [expr {$launch / $count}] [expr {$capture / $count}] $latest $count]
}

# Find the register clock pins of one clock
# all_registers -clock also returns the registers of clocks generated from it.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock == 1"] {
    if {[get_name [get_property $pin clocks]] eq $clock} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Find the tree net that best reaches a time near a point
# Every output below the root of a buffer whose cell matches drivers is a candidate. A micron of
# distance counts as 0.3 ps, which is about what the new wire costs from a strong driver.
proc tree_net_near {root goal x y {drivers BUF*}} {
  set best ""
  set best_cost 0.0
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        set inst [$iterm getInst]
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        lappend next $output
        if {![string match $drivers [[$inst getMaster] getName]]} {
          continue
        }
        lassign [$inst getLocation] driver_x driver_y
        set distance [expr {abs(double($driver_x) / $::dbu - $x) + abs(double($driver_y) / $::dbu - $y)}]
        set arrival [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
        set cost [expr {abs($arrival - $goal) + 0.3 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $output $arrival $distance]
          set best_cost $cost
        }
      }
    }
    set frontier $next
  }
  return $best
}

# Balance the branches behind the capture-port gates
# Each gate hangs on a leaf of the clk_flit tree, so its sinks come a gate and a subtree later
# than the other clk_flit sinks. The gates get a driver of their own, a BUFx24 beside the root
# buffer of the clk_flit register tree and on that buffer's input net, so that each gate and its
# subtree stand level with the register tree's first stages. BUFx4 delay buffers then go in
# ahead of that driver, one at a time, while the gated sinks' mean is more than half a delay
# buffer before the other clk_flit sinks' mean. In run R13 the gates moved to the clk_flit net
# whose arrival fitted best, a trunk net 59 um away, and their sinks stayed 32 ps late. A trial on
# R13's placement that moved them on to the register tree's root net put them level, but that net
# grew by two branches of 55 um, and every other clk_flit register came about 16 ps later at the
# tree stage and 40 ps later on the global routes (latest 450.4 ps).
proc subtree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[subtree_sinks $output]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

set gated_names [dict create]
foreach gate $inner_gates {
  foreach pin [subtree_sinks [[$gate findITerm GCLK] getNet]] {
    dict set gated_names [get_full_name $pin] 1
  }
}
set ungated {}
foreach pin [clock_sinks clk_flit] {
  if {![dict exists $gated_names [get_full_name $pin]]} {
    lappend ungated $pin
  }
}
set ungated_mean [mean_arrival $ungated]

# The register tree's root is the tree builder's level-0 buffer of the clk_flit register net
# (clkbuf_0_NET_regs). Its fanout does not mark it, because it may split in two.
proc register_tree_root {root} {
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [buffer_loads $net] {
        set inst [$iterm getInst]
        if {[string match clkbuf_0_*_regs [$inst getName]]} {
          return $inst
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  error "no register tree root below [$root getName]"
}
set register_root [register_tree_root [root_net u_flit_gate.u_icg]]
set gate_source [[$register_root findITerm A] getNet]
lassign [$register_root getLocation] root_x root_y
set gate_driver [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] capture_gate_driver]
$gate_driver setLocation [expr {$root_x + round(2.0 * $dbu)}] $root_y
$gate_driver setPlacementStatus PLACED
set gate_clock_net [odb::dbNet_create $block capture_gate_clock]
$gate_clock_net setSigType CLOCK
[$gate_driver findITerm Y] connect $gate_clock_net
[$gate_driver findITerm A] connect $gate_source
set gated_pins {}
foreach gate $inner_gates {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $gate_clock_net
  lappend gated_pins {*}[subtree_sinks [[$gate findITerm GCLK] getNet]]
}
estimate_parasitics -placement
set first [mean_arrival $gated_pins]
set added 0
set step 22.0
set now $first
while {$ungated_mean - $now > $step / 2 && $added < 8} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [[[$gate_driver findITerm A] getNet] getName] \
    -load_pins [list "[$gate_driver getName]/A"] \
    -location [list [expr {double($root_x) / $dbu + 2.0}] [expr {double($root_y) / $dbu + 0.27 * (1 + $added)}]] \
    -buffer_name capture_gate_delay -net_name capture_gate_delay_net
  incr added
  estimate_parasitics -placement
  set previous $now
  set now [mean_arrival $gated_pins]
  set step [expr {$now - $previous}]
}
foreach gate $inner_gates {
  puts [format "report: %s on %s beside %s: its sinks %.1f ps, clock pin slew %.1f ps" [$gate getName] \
    [$gate_clock_net getName] [$register_root getName] [mean_arrival [subtree_sinks [[$gate findITerm GCLK] getNet]]] \
    [get_property [get_pins "[$gate getName]/CLK"] slew_max]]
}
puts [format "report: capture gates' sinks %.1f ps, %d delay buffers, now %.1f ps, other clk_flit sinks %.1f ps" \
  $first $added $now $ungated_mean]

# Delay the clk_lane tree when the divided trees lag
# The divided trees start one gate after the clk_lane root and carry more sinks, so their
# leaves can come later than the clk_lane leaves. Buffers go between the clk_lane root and its
# tree until the capture leaves of the lane to flit crossing are at most the allowed lag after
# the launch leaves. Each buffer also delays every clk_lane sink, so none is added that would
# take the latest clk_lane sink past the specification's 350 ps insertion target, less the 20 ps
# by which the global routes of run B6 made the latest clk_lane sink later than this estimate.
lassign [crossing_arrivals] launch capture latest count
puts [format "report: lane to flit crossing, %d pairs: launch %.1f ps, capture %.1f ps, clk_lane latest %.1f ps" \
  $count $launch $capture $latest]
set added 0
# One BUFx4 here took about 22 ps in the trial trees of run C4.
set step 22.0
while {$capture - $launch > $crossing_lag_ps && $latest + $step <= 330.0 && $added < 8} {
  set previous $launch
  lassign [[$tree_root getInst] getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [[$tree_root getNet] getName] \
    -load_pins [list "[[$tree_root getInst] getName]/[[$tree_root getMTerm] getName]"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name lane_delay -net_name lane_delay_net
  incr added
  lassign [crossing_arrivals] launch capture latest count
  set step [expr {$launch - $previous}]
  puts [format "report: %d clk_lane delay buffers: launch %.1f ps, capture %.1f ps" $added $launch $capture]
}
puts [format "report: clk_lane delayed by %d buffers, latest clk_lane sink %.1f ps" $added $latest]

# Clock the phy_ctl registers from an early clk_lane branch
# Their outputs count from the clk_lane pin, so the registers are clocked apart from the rest
# of clk_lane, at about phy_ctl_clock_ps, and the sign-off configuration lists them as clocked
# apart for pin timing. They get a leaf buffer of their own on the clk_lane net that reaches that
# time best, near the registers, among the nets that a BUFx24 drives, the clk_lane trunk at the
# pin included. The delay buffers between the trunk and the tree are BUFx4: in a trial of the
# tree stage on run R5's placement, a leaf 55 um from one clocked the registers at 161.5 ps.
set phy_ctl_ends [find_timing_paths -to [get_ports {phy_ctl_slip[*] phy_ctl_precode[*]}] \
  -group_path_count 16 -endpoint_path_count 1]
set phy_ctl_pins [lmap path_end $phy_ctl_ends \
  {get_full_name [get_pins -of_objects [get_cells -of_objects [get_property $path_end startpoint]] -filter "is_clock==1"]}]
if {[llength $phy_ctl_pins] != 16} {
  error "expected 16 phy_ctl registers, found [llength $phy_ctl_pins]"
}
set lane_mean [mean_arrival [clock_sinks clk_lane]]
set center_x 0.0
set center_y 0.0
foreach name $phy_ctl_pins {
  lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] x y
  set center_x [expr {$center_x + double($x) / $dbu / 16}]
  set center_y [expr {$center_y + double($y) / $dbu / 16}]
}
lassign [tree_net_near [root_net u_lane_mux.u_and_or] [expr {$phy_ctl_clock_ps - $phy_ctl_leaf_ps}] \
  $center_x $center_y BUFx24*] best best_arrival best_distance
set phy_ctl_iterms [lmap name $phy_ctl_pins {sta::sta_to_db_pin [get_pins $name]}]
set leaf_buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_SL] phy_ctl_clock_buffer]
$leaf_buffer setLocation [expr {round(($center_x + 1.0) * $dbu)}] [expr {round($center_y * $dbu)}]
$leaf_buffer setPlacementStatus PLACED
set leaf_net [odb::dbNet_create $block phy_ctl_clock]
$leaf_net setSigType CLOCK
[$leaf_buffer findITerm A] connect $best
[$leaf_buffer findITerm Y] connect $leaf_net
foreach iterm $phy_ctl_iterms {
  $iterm disconnect
  $iterm connect $leaf_net
}
estimate_parasitics -placement
set latest 0.0
foreach name $phy_ctl_pins {
  set latest [expr {max($latest, [get_property [get_pins $name] arrival_max_rise])}]
}
puts [format "report: phy_ctl registers on %s (%.1f ps, %.1f um away): latest %.1f ps, clk_lane mean %.1f ps" \
  [$best getName] $best_arrival $best_distance $latest $lane_mean]

# Balance the pclk tree with the link clocks in shift mode
# In shift mode test_clk drives every tree. It reaches the pclk tree through the pclk mux at the
# south edge, and that tree is short, so in run R3 the pclk registers were clocked about 220 ps at
# FF before the clk_log registers that they write, and every such capture path missed hold in
# shift mode (-150.8 ps at FF). Buffers on the test_clk input of the pclk mux delay the pclk tree
# in shift mode alone, until its registers come as late as the registers across their crossings.
# The arrivals are taken at SS on the functional trees: a register's shift-mode arrival is its
# functional arrival, less the functional arrival at its root mux output, plus the test_clk
# arrival at that mux's test input. The two muxes' own delays are taken as equal.
proc crossing_partners {} {
  set pins {}
  foreach {from to} {pclk {clk_lane clk_flit clk_log} {clk_lane clk_flit clk_log} pclk} {
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set point [get_property $path_end [expr {$from eq "pclk" ? "endpoint" : "startpoint"}]]
      set cell [get_cells -quiet -of_objects $point]
      if {[llength $cell]} {
        lappend pins {*}[get_pins -of_objects $cell -filter "is_clock==1"]
      }
    }
  }
  return $pins
}
proc test_clk_at {mux} {
  unset_case_analysis [get_ports test_clk]
  create_clock -name test_probe -period 10000 [get_ports test_clk]
  set_propagated_clock [get_clocks test_probe]
  set arrival [get_property [get_pins u_clock_reset.$mux.u_and_or/B1] arrival_max_rise]
  delete_clock [get_clocks test_probe]
  set_case_analysis 0 [get_ports test_clk]
  return $arrival
}
proc shift_offset {mux} {
  return [expr {[test_clk_at $mux] - [get_property [get_pins u_clock_reset.$mux.u_and_or/Y] arrival_max_rise]}]
}
estimate_parasitics -placement
set partners [crossing_partners]
set pclk_pins [clock_sinks pclk]
set partner_shift [expr {[mean_arrival $partners] + [shift_offset u_lane_mux]}]
set pclk_shift [expr {[mean_arrival $pclk_pins] + [shift_offset u_pclk_mux]}]
puts [format "report: shift mode at SS: pclk registers %.1f ps, the %d registers across their crossings %.1f ps" \
  $pclk_shift [llength $partners] $partner_shift]
set pclk_input [[$block findInst u_clock_reset.u_pclk_mux.u_and_or] findITerm B1]
lassign [[$pclk_input getInst] getLocation] mux_x mux_y
set added 0
set step 0.0
while {$partner_shift - $pclk_shift > $step / 2 && $added < 60} {
  set x [expr {double($mux_x) / $dbu + 1.0 + 0.5 * ($added % 20)}]
  set y [expr {double($mux_y) / $dbu + $row_height / double($dbu) * (1 + $added / 20)}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$pclk_input getNet] getName] \
    -load_pins [list u_clock_reset.u_pclk_mux.u_and_or/B1] -location [list $x $y] \
    -buffer_name pclk_test_delay -net_name pclk_test_delay_net
  incr added
  estimate_parasitics -placement
  set previous $pclk_shift
  set pclk_shift [expr {[mean_arrival $pclk_pins] + [shift_offset u_pclk_mux]}]
  set step [expr {$pclk_shift - $previous}]
}
puts [format "report: %d delay buffers on test_clk to the pclk mux: pclk registers %.1f ps in shift mode" \
  $added $pclk_shift]

# Buffer slow clock pins
# Sign-off holds clock-pin slew to 60 ps at the typical corner. Pins over clock_slew_ps here at
# SS are sinks far from their leaf and tree buffers at the end of a long branch. The slow loads
# of a tree buffer move to a copy of it at their centre, driven by the same net, so that they
# stay at the same depth: a buffer in series with them adds a stage, and on the global routes
# of run B6 the latest clk_lane sinks lay behind two such buffers. The copy is a BUFx24 for
# slow buffer or clock-gate inputs (a trial tree in which the capture gates' clock pins made the
# root of the clk_flit register tree a BUFx12f put every clk_flit register about 30 ps later on
# the global routes) and a BUFx12f for slow register pins (copies of a BUFx24 made as BUFx24
# loaded their parents more, and took the clk_flit skew from 81.5 to 87.8 ps on the global routes
# of a trial), and a tree buffer left without loads is removed. A copy lengthens the net that drives it: in a trial of the tree
# stage on run R5's placement, copies up to 119 um from their parent's driver saw input slews up
# to 188 ps at SS on the global routes, within the 320 ps limit, and every clock reached its
# register pins sooner than with buffers in series or with copies only where they stayed near
# the parent. Slow loads of any other driver share a buffer in series at their centre, or
# halfway between the driver and their centre for slow buffer inputs.
#
# Slow loads more than the buffer distance from the centre of a net's slow loads are split off
# into groups of their own, each within the cluster diameter of its first load, and each group
# gets its own copy or buffer. In run R15 a level-2 buffer of the capture port's last_clk subtree
# went to the centre of 13 slow leaf inputs, 12 of them at the east edge and one 71 um west of
# that centre beside the last_user registers, and a second such leaf hung 103 um from its parent;
# their 47 registers came at 434 to 463 ps on the global routes, the latest clk_flit sinks.
proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double($::dbu) / [llength $iterms]}]
    set y [expr {$y + $pin_y / double($::dbu) / [llength $iterms]}]
  }
  return [list $x $y]
}
proc split_far_loads {iterms} {
  lassign [centre_of $iterms] centre_x centre_y
  set near {}
  set groups {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($::dbu)}]
    set pin_y [expr {$pin_y / double($::dbu)}]
    if {abs($pin_x - $centre_x) + abs($pin_y - $centre_y) <= $::cts_buffer_distance} {
      lappend near $iterm
      continue
    }
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] first_x first_y members
      if {abs($pin_x - $first_x) + abs($pin_y - $first_y) <= $::cts_cluster_diameter} {
        lset groups $i [list $first_x $first_y [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $pin_x $pin_y [list $iterm]]
    }
  }
  set result {}
  if {[llength $near]} {
    lappend result $near
  }
  foreach group $groups {
    lappend result [lindex $group 2]
  }
  return $result
}
estimate_parasitics -placement
set slow_pins [dict create]
foreach net [sta::find_all_clk_nets] {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[get_property [get_pins $name] slew_max] > $clock_slew_ps} {
      lappend iterms $iterm
    }
  }
  if {[llength $iterms]} {
    set groups [split_far_loads $iterms]
    if {[llength $groups] > 1} {
      puts "report: [$net getName]: slow loads in [llength $groups] groups of [lmap group $groups {llength $group}]"
    }
    foreach group $groups {
      dict lappend slow_pins [$net getName] $group
    }
  }
}
set copies 0
set unloaded {}
set slow_nets 0
dict for {net_name groups} $slow_pins {
  incr slow_nets
  foreach iterms $groups {
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    lassign [$driver getLocation] driver_x driver_y
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double($dbu) / [llength $iterms]}]
      set y [expr {$y + $pin_y / double($dbu) / [llength $iterms]}]
    }
    set to_buffers 0
    foreach iterm $iterms {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]] || \
          [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set to_buffers 1
      }
    }
    set cell [expr {$to_buffers ? "BUFx24_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_SL"}]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {[string match clkbuf_* [$driver getName]]} {
      incr copies
      set copy [odb::dbInst_create $block [$db findMaster $cell] clock_slew_copy$copies]
      $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block clock_slew_copy_net$copies]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $copy_net
      }
      set kind "copy of [$driver getName]"
      if {[llength [$net getITerms]] == 1} {
        lappend unloaded $driver
        set kind "in place of [$driver getName]"
      }
      estimate_parasitics -placement
    } else {
      if {$to_buffers} {
        set x [expr {($x + $driver_x / double($dbu)) / 2}]
        set y [expr {($y + $driver_y / double($dbu)) / 2}]
      }
      insert_buffer -buffer_cell $cell -net $net_name \
        -load_pins [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
        -location [list $x $y] -buffer_name clock_slew_buffer -net_name clock_slew_net
      set kind "in series"
    }
    puts [format "report: %s: %d of %d loads slow, %s %s at %.1f %.1f" $net_name [llength $iterms] $loads \
      $cell $kind $x $y]
  }
}
foreach driver $unloaded {
  set net [[$driver findITerm Y] getNet]
  [$driver findITerm A] disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
estimate_parasitics -placement
puts "report: $slow_nets nets with slow clock pins buffered, $copies by copies"

# Find the tree net that best drives a new branch near a point
# Every buffer output below the root that drives no register is a candidate, except the net
# that drives the branch now and the nets below it. A branch longer than the buffer distance is
# repeated, and such a branch cost about 0.45 ps a micron in the trial trees of run C5, a
# shorter one about 0.3 ps a micron.
proc subtree_nets {net} {
  set nets [list $net]
  foreach iterm [buffer_loads $net] {
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets {*}[subtree_nets $output]
    }
  }
  return $nets
}

proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc branch_source {root goal x y skip} {
  set best ""
  set best_cost 0.0
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [buffer_loads $net] {
        set inst [$iterm getInst]
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || $output in $skip} {
          continue
        }
        lappend next $output
        set leaf 0
        foreach load [$output getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load getIoType] eq "INPUT" && [$master isSequential] && ![string match ICG* [$master getName]]} {
            set leaf 1
            break
          }
        }
        if {$leaf} {
          continue
        }
        lassign [$inst getLocation] driver_x driver_y
        set distance [expr {abs(double($driver_x) / $::dbu - $x) + abs(double($driver_y) / $::dbu - $y)}]
        set rate [expr {$distance > $::cts_buffer_distance ? 0.45 : 0.3}]
        set arrival [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
        set cost [expr {abs($arrival + $rate * $distance - $goal) + 0.1 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $output $arrival $distance]
          set best_cost $cost
        }
      }
    }
    set frontier $next
  }
  return $best
}

# Remove buffers left without loads
proc drop_unloaded {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set above [[$driver findITerm A] getNet]
    puts "report: [$driver getName] removed, its loads moved"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# Move a tree buffer to a new source net
# The buffer's input moves to the net that branch_source finds for an arrival branch_early_ps
# before the goal, and a long branch is repeated. BUFx4 delay buffers then go in ahead of the
# buffer, one at a time, until the mean of the given sinks is within half a delay buffer of the
# target, because the branch estimate was off by up to 25 ps either way in the trial trees of
# run C5. A BUFx4 in SLVT adds about 21 ps there, and a BUFx2 in RVT about 30 ps, too coarse.
set branch_early_ps 20.0
proc hang_branch {buffer root goal pins target label} {
  global block dbu
  lassign [$buffer getLocation] x y
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  lassign [branch_source $root [expr {$goal - $::branch_early_ps}] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [list $old_net {*}[subtree_nets [[$buffer findITerm Y] getNet]]]] \
    net arrival distance
  if {$old_net ne "NULL"} {
    $input disconnect
    drop_unloaded $old_net
  }
  $input connect $net

  # Estimate the moved net before any buffer goes in, because insert_buffer on a net that odb
  # has changed since the last estimate leaves the parasitics inconsistent (EST-0104)
  estimate_parasitics -placement
  set repeaters 0
  if {$distance > $::cts_buffer_distance} {
    repeat_to $input $label
    set repeaters [expr {int($distance / $::cts_buffer_distance)}]
    estimate_parasitics -placement
  }
  set added 0
  set step 22.0
  set now [mean_arrival $pins]
  set first $now
  while {$target - $now > $step / 2 && $added < 8} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [[$input getNet] getName] \
      -load_pins [list "[$buffer getName]/A"] \
      -location [list [expr {double($x) / $dbu - 1.0 - 0.5 * $added}] [expr {double($y) / $dbu}]] \
      -buffer_name ${label}_delay -net_name ${label}_delay_net
    incr added
    estimate_parasitics -placement
    set previous $now
    set now [mean_arrival $pins]
    set step [expr {$now - $previous}]
  }
  puts [format "report: %s on %s (%.1f ps, %.1f um away, %d repeaters): sinks %.1f ps, %d delay buffers, now %.1f ps for %.1f ps" \
    [$buffer getName] [$net getName] $arrival $distance $repeaters $first $added $now $target]
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# Measure the next two steps without the OCV derates
# Their limits are the specification's insertion and skew targets, which the clock report
# measures without derates. The constraints are read again afterwards.
unset_timing_derate

# Hang the far clk_lane registers on a branch of their own
# They are split along their longer side into leaves of at most cts_cluster_size, each with a
# BUFx24 at its centre, and the leaves share a branch buffer at their centre, which moves to the
# clk_lane tree net that brings their mean to the mean of the other clk_lane sinks.
if {[llength $far_lane_regs]} {
  estimate_parasitics -placement
  set lane_target [mean_arrival [clock_sinks clk_lane]]
  set xs [lmap iterm $far_lane_regs {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $far_lane_regs {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $far_lane_regs \
    {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
  set leaf_count [expr {([llength $sorted] + $cts_cluster_size - 1) / $cts_cluster_size}]
  set per_leaf [expr {([llength $sorted] + $leaf_count - 1) / $leaf_count}]
  set far_branch [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] far_lane_branch]
  set far_branch_net [odb::dbNet_create $block far_lane_branch_net]
  $far_branch_net setSigType CLOCK
  [$far_branch findITerm Y] connect $far_branch_net
  [$far_branch findITerm A] connect $lane_root
  set branch_x 0.0
  set branch_y 0.0
  set far_leaves {}
  for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
    set members [lmap entry [lrange $sorted [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]] \
      {lindex $entry 0}]
    set x 0.0
    set y 0.0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set x [expr {$x + double($pin_x) / [llength $members]}]
      set y [expr {$y + double($pin_y) / [llength $members]}]
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] far_lane_leaf$leaf]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block far_lane_leaf_net$leaf]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $far_branch_net
    foreach iterm $members {
      $iterm connect $net
    }
    lappend far_leaves $buffer
    set branch_x [expr {$branch_x + $x / $leaf_count}]
    set branch_y [expr {$branch_y + $y / $leaf_count}]
  }
  $far_branch setLocation [expr {round($branch_x)}] [expr {round($branch_y)}]
  $far_branch setPlacementStatus PLACED
  estimate_parasitics -placement
  set far_pins [lmap iterm $far_lane_regs {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set leaf_stage [expr {[mean_arrival $far_pins] - [get_property [get_pins far_lane_leaf0/A] arrival_max_rise]}]
  # A BUFx24 that drives a few leaf buffers nearby takes about 25 ps.
  puts [format "report: far clk_lane registers on %d leaves, leaf stage %.1f ps, clk_lane mean %.1f ps" \
    $leaf_count $leaf_stage $lane_target]
  hang_branch $far_branch $lane_root [expr {$lane_target - $leaf_stage - 25.0}] $far_pins $lane_target \
    far_lane_branch
}

# Pull in the late leaves
# Leaves at the far end of a long branch come late, and the slow-pin buffers above add a stage
# to some of them (the lane and align status registers at the east edge reached 354.7 ps, over
# the specification's 350 ps). Leaves whose latest sink is within late_margin of the clock's
# insertion ceiling share a new branch buffer with the late leaves near them, and the branch
# moves to the tree net that brings their latest sink to twice the margin below the ceiling. A
# single late leaf moves by itself. The margin leaves room for routing, which made every
# clock's sinks 14 to 18 ps later at global route than this estimate in run B6.
set late_margin 20.0
# A branch buffer takes at most late_group_size leaves: in a trial of the tree stage, 34 late
# leaves on one BUFx24 came at 382.9 ps (run B6), and 30 at 411.1 ps.
set late_group_size 6
set branches 0
foreach {clock root ceiling} [list clk_lane $lane_root 350.0 clk_flit [root_net u_flit_gate.u_icg] 420.0 \
    clk_log [root_net u_log_gate.u_icg] 420.0] {
  estimate_parasitics -placement
  set late_target [expr {$ceiling - 2 * $late_margin}]
  set late_leaves {}
  foreach leaf [leaf_nets $root] {
    if {[latest_arrival [register_pins $leaf]] > $ceiling - $late_margin} {
      lappend late_leaves $leaf
    }
  }
  while {[llength $late_leaves]} {
    lassign [[net_driver [lindex $late_leaves 0]] getLocation] first_x first_y
    set near {}
    foreach leaf $late_leaves {
      lassign [[net_driver $leaf] getLocation] x y
      lappend near [list $leaf [expr {abs($x - $first_x) + abs($y - $first_y)}]]
    }
    set group {}
    set rest {}
    foreach entry [lsort -integer -index 1 $near] {
      lassign $entry leaf distance
      if {$distance <= 2 * $cts_cluster_diameter * $dbu && [llength $group] < $late_group_size} {
        lappend group $leaf
      } else {
        lappend rest $leaf
      }
    }
    set late_leaves $rest
    set pins {}
    foreach leaf $group {
      lappend pins {*}[register_pins $leaf]
    }
    set latest [latest_arrival $pins]
    set mean [mean_arrival $pins]
    set target [expr {$late_target - ($latest - $mean)}]
    set buffer [net_driver [lindex $group 0]]
    set goal [expr {[get_property [get_pins "[$buffer getName]/A"] arrival_max_rise] - ($mean - $target)}]
    if {[llength $group] > 1} {
      set x 0.0
      set y 0.0
      set leaf_stage 0.0
      foreach leaf $group {
        set leaf_buffer [net_driver $leaf]
        lassign [$leaf_buffer getLocation] leaf_x leaf_y
        set x [expr {$x + double($leaf_x) / [llength $group]}]
        set y [expr {$y + double($leaf_y) / [llength $group]}]
        set leaf_stage [expr {$leaf_stage + ([mean_arrival [register_pins $leaf]] \
          - [get_property [get_pins "[$leaf_buffer getName]/A"] arrival_max_rise]) / [llength $group]}]
      }
      incr branches
      set buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] late_branch$branches]
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      set branch_net [odb::dbNet_create $block late_branch_net$branches]
      $branch_net setSigType CLOCK
      [$buffer findITerm Y] connect $branch_net
      foreach leaf $group {
        set leaf_input [[net_driver $leaf] findITerm A]
        set old_net [$leaf_input getNet]
        $leaf_input disconnect
        drop_unloaded $old_net
        $leaf_input connect $branch_net
      }
      estimate_parasitics -placement
      # A BUFx24 that drives a few leaf buffers nearby takes about 25 ps.
      set goal [expr {$target - $leaf_stage - 25.0}]
    }
    puts "report: late $clock leaves [lmap leaf $group {$leaf getName}], latest sink [format %.1f $latest] ps"
    hang_branch $buffer $root $goal $pins $target late_branch
  }
}

# Clock the divided-clock registers of crossings with clk_lane within the window
# The capture leaves of a crossing must come within crossing_window of its launch leaves, and
# each domain's sinks within crossing_window of each other. A divided-clock register that
# launches into clk_lane or captures from it within crossing_margin of the edge of that window,
# or outside it, gets a leaf buffer of its own aimed at the middle of the window, shared with the
# registers of its old leaf that move too. In run R4 the relock register of lane 0 hung 111 um
# from its clk_log leaf, and two precode registers sat on a late clk_log leaf, which put the
# clk_log launch up to 107 ps after the clk_lane capture. In the tree of run B6 the register bank's
# clk_log captures of clk_lane status came up to 85.4 ps after their launch, and 92.5 ps at global
# route, so clk_log's margin allows for the 11 ps that routing added. clk_flit keeps 10 ps,
# because its own sinks spread over about 80 ps and with 20 ps most of the 1,030 capture_half
# registers would move.
set crossing_window 80.0
set crossing_leaf_ps 20.0
foreach {clock gate crossing_margin} {clk_flit u_flit_gate.u_icg 10.0 clk_log u_log_gate.u_icg 20.0} {
  estimate_parasitics -placement
  set domain [lmap pin [clock_sinks $clock] {get_property $pin arrival_max_rise}]
  set domain_max [tcl::mathfunc::max {*}$domain]
  set domain_min [tcl::mathfunc::min {*}$domain]
  set partners [dict create]
  foreach {from to own other} [list $clock clk_lane startpoint endpoint clk_lane $clock endpoint startpoint] {
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      dict lappend partners [get_full_name [get_cells -of_objects [get_property $path_end $own]]] \
        [get_full_name [get_cells -of_objects [get_property $path_end $other]]]
    }
  }

  # Read the arrivals only after the paths, because a query can free them
  set groups [dict create]
  dict for {register others} $partners {
    set register_pin [get_pins -quiet $register/CLK]
    if {![llength $register_pin]} {
      continue
    }
    set partner_arrivals {}
    foreach other [lsort -unique $others] {
      set partner_pin [get_pins -quiet $other/CLK]
      if {[llength $partner_pin]} {
        lappend partner_arrivals [get_property $partner_pin arrival_max_rise]
      }
    }
    if {![llength $partner_arrivals]} {
      continue
    }
    set arrival [get_property $register_pin arrival_max_rise]
    set low [expr {max([tcl::mathfunc::max {*}$partner_arrivals], $domain_max) - $crossing_window}]
    set high [expr {min([tcl::mathfunc::min {*}$partner_arrivals], $domain_min) + $crossing_window}]
    if {$arrival >= $low + $crossing_margin && $arrival <= $high - $crossing_margin} {
      continue
    }
    set iterm [sta::sta_to_db_pin $register_pin]
    dict lappend groups [[$iterm getNet] getName] [list $iterm [expr {($low + $high) / 2}] $arrival $low $high]
  }
  dict for {leaf_name entries} $groups {
    set x 0.0
    set y 0.0
    set target 0.0
    foreach entry $entries {
      lassign $entry iterm goal
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set x [expr {$x + double($pin_x) / $dbu / [llength $entries]}]
      set y [expr {$y + double($pin_y) / $dbu / [llength $entries]}]
      set target [expr {$target + $goal / [llength $entries]}]
    }
    set load_names [lmap entry $entries {string cat [[[lindex $entry 0] getInst] getName] /CLK}]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -net $leaf_name -load_pins $load_names \
      -location [list [expr {$x + 1.0}] $y] -buffer_name crossing_clock_buffer -net_name crossing_clock_net
    set buffer [net_driver [[lindex $entries 0 0] getNet]]
    set pins [lmap name $load_names {get_pins $name}]
    hang_branch $buffer [root_net $gate] [expr {$target - $crossing_leaf_ps}] $pins $target crossing_branch
    foreach entry $entries {
      lassign $entry iterm goal before low high
      set name "[[$iterm getInst] getName]/CLK"
      puts [format "report: %s across with clk_lane %.1f ps, window %.1f to %.1f ps, now %.1f ps" \
        $name $before $low $high [get_property [get_pins $name] arrival_max_rise]]
    }
  }
}

# Restore the derates
read_checked_sdc constraints/func.sdc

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
