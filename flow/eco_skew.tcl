# Crossing skew of the routed layout at the slow corner
# The tree stage balances each crossing between clk_lane and the divided clocks on placement
# estimates, and the ECO's setup session delays divided-clock sinks that are early on the routed
# extraction, but nothing after it reads the skew between the launch and capture sinks of a
# crossing. In run R15 the own clock report read 85.8 ps at SS (80 allowed) on three
# clk_lane -> clk_flit pairs: launch_half[641], [704] and [705] on one clk_lane leaf at 287 to
# 289 ps, their capture_half registers on a clk_flit leaf at 373 ps.
#
# This session extracts the routed layout, times every crossing among clk_lane, clk_flit and
# clk_log at SS without derates (as the own clock report does) and, for each pair whose capture
# sink comes more than the target after its launch sink, gives the launch sink a buffer of its
# own (one for all such sinks of a clock net, at their centre); for a capture sink more than the
# target before its launch sink, the capture sink gets it. The target is 72 ps, so that the
# crossing report, which reads the same arrivals with the 5% derate of the late clock paths, stays
# under 80 ps. The new cells are legalized and their nets lose their wires (flow/eco.tcl), and
# A delayed sink's own inputs lose hold slack: in R15 the scan link from launch_half[228] into the
# delayed launch_half[226] missed hold at FF by 1.5 ps in sign-off. So a second session
# (ECO_SKEW_HOLD set, fast corner alone) repairs hold on the buffered database as the ECO's hold
# session does, and gives the unrouted nets their guides. scripts/eco_skew.sh routes the changed
# nets with the ECO's route scripts. With ECO_SKEW_CHECK set to a database, the session only
# reports that database's pairs over the target, and fails if one is over 80 ps.
#
# With ECO_SKEW_EARLY set, both sessions run in the ECO's repair stage, before its route: the
# first reads eco_shift.odb, whose clock nets keep their routed wires and whose changed nets have
# placement estimates, and the hold session writes eco_shift.odb again, with the guides that the
# incremental global route gave its changed nets, so that the ECO route routes the skew buffers
# with the rest. Each detailed route of the whole block costs tens of minutes however few nets
# change (in run R15 the skew stage's route of 90 nets took most of its 51.6 min). The skew stage
# after the routed ECO still reads the routed extraction and buffers any pair left over the
# target.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco.tcl
set target 72.0
set limit 80.0
set linked {clk_lane clk_flit clk_log}
set check [info exists ::env(ECO_SKEW_CHECK)]
set skew_hold [info exists ::env(ECO_SKEW_HOLD)]
set before_route [info exists ::env(ECO_SKEW_EARLY)]
set work [expr {$before_route ? "$build/eco_skew_early" : "$build/eco_skew"}]

# Time the crossings with the tree's own delays
# The derates belong to the timing checks; they are set again from the SDC before the repair is
# judged.
proc crossing_pairs {linked} {
  unset_timing_derate
  report_worst_slack -max > /dev/null
  set pairs {}
  foreach from $linked {
    foreach to $linked {
      if {$from eq $to} {
        continue
      }
      foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
          -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend pairs [list $from $to \
          "[get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]/CLK" \
          "[get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]/CLK"]
      }
    }
  }
  # Read the arrivals only after the paths, because a query can free them
  set measured {}
  foreach pair $pairs {
    lassign $pair from to launch capture
    set launch_pin [get_pins -quiet $launch]
    set capture_pin [get_pins -quiet $capture]
    if {![llength $launch_pin] || ![llength $capture_pin]} {
      continue
    }
    set launch_arrival [get_property $launch_pin arrival_max_rise]
    set capture_arrival [get_property $capture_pin arrival_max_rise]
    lappend measured [list $from $to $launch $capture $launch_arrival $capture_arrival \
      [expr {$capture_arrival - $launch_arrival}]]
  }
  if {![llength $measured]} {
    error "no crossing pair was timed"
  }
  return $measured
}

proc report_pairs {label measured target} {
  set over 0
  set worst 0.0
  foreach entry [lsort -real -decreasing -index 6 $measured] {
    lassign $entry from to launch capture launch_arrival capture_arrival skew
    set skew [expr {abs($skew)}]
    set worst [expr {max($worst, $skew)}]
    if {$skew > $target} {
      incr over
      puts [format "report: %s %s -> %s %s %.1f ps, %s %.1f ps" $label $from $to $launch \
        $launch_arrival $capture $capture_arrival]
    }
  }
  puts [format "report: %s %d crossing pairs, %d over %.1f ps, worst %.1f ps at SS" $label \
    [llength $measured] $over $target $worst]
  return $worst
}

# Give back the global route's guides to every net that has none
# The same step as in flow/eco_slew.tcl: the nets that the ECO route did not route have no
# guides in its database, and the route below needs them for its repair session. A net with two
# or more pins that is left with neither wires nor guides stops the session.
proc restore_guides {block guides_path} {
  set bare [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![llength [$net getGuides]]} {
      dict set bare [$net getName] $net
    }
  }
  set tech [[ord::get_db] getTech]
  set guide_file [open $guides_path]
  set count 0
  set given [dict create]
  while {[gets $guide_file line] >= 0} {
    set name [lindex $line 0]
    if {![dict exists $bare $name]} {
      continue
    }
    lassign [lrange $line 1 end] layer via x_min y_min x_max y_max congested to_term jumper
    set via_layer [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}]
    set created [odb::dbGuide_create [dict get $bare $name] [$tech findLayer $layer] $via_layer \
      [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
    $created setIsConnectedToTerm $to_term
    $created setIsJumper $jumper
    dict set given $name 1
    incr count
  }
  close $guide_file
  set missing {}
  dict for {name net} $bare {
    if {![dict exists $given $name] && [$net getWire] eq "NULL" && \
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing $name
    }
  }
  puts "report: [dict size $given] of [dict size $bare] nets without guides get back $count guides"
  if {[llength $missing]} {
    error "[llength $missing] nets have neither wires nor guides: [lrange $missing 0 9]"
  }
}

# Hold session: repair hold at FF on the skew session's database, then give back guides
if {$skew_hold} {
  eco_open $work/eco_skew_ss.odb {constraints/func.sdc constraints/func_scan.sdc}
  set block [ord::get_db_block]
  set snapshot [eco_snapshot $block]
  eco_guard_phy_ctl clk_lane
  eco_guard_macro_hold 15
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 2
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -min -digits 1
  eco_legalize $block $snapshot
  eco_report skew_hold_eco hold
  if {$before_route} {
    write_db $build/eco_shift.odb
    exit
  }
  restore_guides $block $build/eco_guides.txt
  write_db $build/eco_skew/eco_shift.odb
  exit
}

if {$check} {
  set database $::env(ECO_SKEW_CHECK)
} elseif {$before_route} {
  set database $build/eco_shift.odb
} else {
  set database $build/eco_slew.odb
}
eco_open $database {constraints/func.sdc}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set measured [crossing_pairs $linked]
set worst [report_pairs [expr {$check ? "skew left" : ($before_route ? "skew before route" : "skew")}] $measured $target]
if {$check} {
  if {$worst > $limit} {
    error [format "crossing skew %.1f ps over %.1f ps" $worst $limit]
  }
  exit
}

# Buffer the early sink of each pair over the target
# Without such pairs the session writes nothing, and scripts/eco_skew.sh takes eco_slew.odb as it
# is (in the repair stage, eco_shift.odb stands).
file delete $work/eco_skew_ss.odb
set early [dict create]
set seen [dict create]
foreach entry $measured {
  lassign $entry from to launch capture launch_arrival capture_arrival skew
  if {$skew > $target} {
    set pin [get_pins $launch]
  } elseif {$skew < -$target} {
    set pin [get_pins $capture]
  } else {
    continue
  }
  set name [get_full_name $pin]
  if {![dict exists $seen $name]} {
    dict set seen $name 1
    dict lappend early [get_full_name [get_nets -of_objects $pin]] $name
  }
}
if {![dict size $early]} {
  puts "report: no crossing pair over $target ps, no buffers"
  exit
}
set snapshot [eco_snapshot $block]
dict for {net names} $early {
  set pins [get_pins $names]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
  }
  set before [lmap pin $pins {format %.1f [get_property $pin arrival_max_rise]}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_nets $net] -load_pins $pins \
    -location [list $x $y] -buffer_name skew_sink_buffer -net_name skew_sink_net
  puts "report: skew sink buffer on $net for $names, [join $before /] ps now\
    [join [lmap pin $pins {format %.1f [get_property $pin arrival_max_rise]}] /] ps"
}
set measured [crossing_pairs $linked]
report_pairs "skew estimated" $measured $target

# Judge the result with the SDC's derates
set file [open constraints/func.sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(set_timing_derate |set typical_only )} $line]} {
    uplevel #0 $line
  }
}
close $file
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
eco_legalize $block $snapshot
eco_report skew_eco {setup hold}

# The hold session reads the buffered database from the skew session's folder
file mkdir $work
write_db $work/eco_skew_ss.odb
