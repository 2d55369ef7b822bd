# Routed-database ECO procedures

# Open a routed database at one corner with extracted parasitics
# The database is extracted in a child session, because extract_parasitics rewrites every routed
# wire in its own order, and the detailed router then reads the rewritten wires as millions of
# violations. Nets that the repair changes get placement estimates. The incremental global router
# runs at full capacity, because with the layer adjustment of the global-route stage it found no
# path for a net out of a congested column (GRT-0183 in run R3).
proc eco_open {database sdc_files} {
  global build platform clock_wire_layer signal_min_layer signal_max_layer clock_min_layer \
    clock_max_layer
  file mkdir $build/eco
  set spef $build/eco/[file rootname [file tail $database]].spef
  set ::env(ECO_EXTRACT) $database
  set ::env(ECO_SPEF) $spef
  exec openroad -exit -no_init $::env(FLOW_DIR)/eco.tcl >@ stdout 2>@ stderr
  unset ::env(ECO_EXTRACT) ::env(ECO_SPEF)

  read_db $database
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    read_checked_sdc $sdc
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}

  set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer 0
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Leave the phy_ctl outputs no setup room at the fast corner
# A hold session sees FF only, and the west port leaves these paths about 320 ps at SS. With no
# setup slack here, a hold repair buffers only the other loads of a net that they share.
proc eco_guard_phy_ctl {clock} {
  set_output_delay -clock $clock -max [get_property [get_clocks $clock] period] \
    [get_ports {phy_ctl_slip[*] phy_ctl_precode[*]}]
}

# Raise the hold margin at the SRAM clock pins
# The SRAMs need 50 ps of hold, so the hold repair leaves their data inputs at its margin, behind
# new buffers whose nets it judges by placement estimates. In run R5 the shift-mode repair left
# wd_in[114] of replay-log macro 5 at 6.7 ps with its new buffer's net estimated at 7.3 fF. Routed
# at 4.9 fF, that net made the path 7.4 ps faster, and sign-off read -0.7 ps at FF in both modes.
# A pin uncertainty replaces the clock's for both checks, so the setup value is set again at 3% of
# the period.
proc eco_guard_macro_hold {uncertainty} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"] {
      set clock [lindex [get_property $pin clocks] 0]
      if {$clock ne ""} {
        set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period]}] $pin
        set_clock_uncertainty -hold $uncertainty $pin
      }
    }
  }
}

# Record each cell's master, place and connections
proc eco_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [eco_cell_state $inst]
  }
  return $snapshot
}

proc eco_cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

# Legalize the new and resized cells, and take the wires off every net they touch
# Cells that kept their master and place are locked, so that only new and resized cells move.
# A new, resized, moved or removed cell's nets lose their wires, and so does each net that a
# kept cell was connected to or from. The incremental global router then gives them new guides.
# Nets whose M1 or M2 wires run over a placed or resized cell lose their wires too and keep
# their guides, because the detailed router leaves a net without guides where it is and could
# not clear the shorts with the new pins.
proc eco_legalize {block snapshot} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot $name] && \
        [lrange [dict get $snapshot $name] 0 2] eq [lrange [eco_cell_state $inst] 0 2]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  set present [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set state [eco_cell_state $inst]
    set before [expr {[dict exists $snapshot $name] ? [dict get $snapshot $name] : {}}]
    if {$before eq $state} {
      continue
    }
    if {[lrange $before 0 2] eq [lrange $state 0 2]} {
      set pins_before [lindex $before 3]
      set pins_after [lindex $state 3]
      foreach {pin net} $pins_after {
        if {![dict exists $pins_before $pin] || [dict get $pins_before $pin] ne $net} {
          dict set touched $net 1
        }
      }
      foreach {pin net} $pins_before {
        if {![dict exists $pins_after $pin] || [dict get $pins_after $pin] ne $net} {
          dict set touched $net 1
        }
      }
      continue
    }
    foreach {pin net} [concat [lindex $state 3] [lindex $before 3]] {
      dict set touched $net 1
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict for {name state} $snapshot {
    if {![dict exists $present $name]} {
      foreach {pin net} [lindex $state 3] {
        dict set touched $net 1
      }
    }
  }
  set crossing 0
  foreach name [eco_crossing_nets $block $boxes] {
    if {![dict exists $touched $name]} {
      dict set touched $name 1
      incr crossing
    }
  }
  set unwired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  global_connect
  global_route -end_incremental
  puts "report: [expr {[llength [$block getInsts]] - [dict size $snapshot]}] cells added,\
    [llength $boxes] placed or resized, [dict size $touched] nets touched ($crossing crossing\
    those cells), $unwired wires removed"
}

# Find the routed nets with M1 or M2 shapes over any of the boxes
# A box is widened by 0.2 um on each side, which covers the pin access of its neighbours. Only
# the nets whose pins come within 4 um of a box are decoded.
proc eco_crossing_nets {block boxes} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.2 * $dbu)}]
  set reach [expr {round(4.0 * $dbu)}]
  set bucket [expr {round(2.0 * $dbu)}]
  set grid [dict create]
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    set box [list [expr {$x_min - $margin}] $y_min [expr {$x_max + $margin}] $y_max]
    for {set i [expr {($x_min - $margin) / $bucket}]} {$i <= ($x_max + $margin) / $bucket} {incr i} {
      for {set j [expr {$y_min / $bucket}]} {$j <= $y_max / $bucket} {incr j} {
        dict lappend grid "$i $j" $box
      }
    }
  }

  set crossing {}
  set decoder [odb::new_dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }

    # Skip nets whose pins are far from every box
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend pins [list $x $y]
      }
    }
    if {![llength $pins]} {
      continue
    }
    set xs [lsort -integer [lmap pin $pins {lindex $pin 0}]]
    set ys [lsort -integer [lmap pin $pins {lindex $pin 1}]]
    set near 0
    for {set i [expr {([lindex $xs 0] - $reach) / $bucket}]} \
        {$i <= ([lindex $xs end] + $reach) / $bucket && !$near} {incr i} {
      for {set j [expr {([lindex $ys 0] - $reach) / $bucket}]} \
          {$j <= ([lindex $ys end] + $reach) / $bucket} {incr j} {
        if {[dict exists $grid "$i $j"]} {
          set near 1
          break
        }
      }
    }
    if {!$near} {
      continue
    }

    # Walk the wire and test each M1 or M2 segment and each via onto them
    $decoder begin $wire
    set layer ""
    set previous {}
    set hit 0
    while {!$hit} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set previous {}
        continue
      }
      if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$layer in {M1 M2}} {
          set start [expr {[llength $previous] ? $previous : $point}]
          set hit [eco_segment_hits $grid $bucket $start $point]
        }
        set previous $point
        continue
      }
      if {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA] && [llength $previous]} {
        set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {$bottom in {M1 M2} || $top in {M1 M2}} {
          set hit [eco_segment_hits $grid $bucket $previous $previous]
        }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
    if {$hit} {
      lappend crossing [$net getName]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $crossing
}

proc eco_segment_hits {grid bucket start end} {
  lassign $start x0 y0
  lassign $end x1 y1
  set x_min [expr {min($x0, $x1)}]
  set x_max [expr {max($x0, $x1)}]
  set y_min [expr {min($y0, $y1)}]
  set y_max [expr {max($y0, $y1)}]
  for {set i [expr {$x_min / $bucket}]} {$i <= $x_max / $bucket} {incr i} {
    for {set j [expr {$y_min / $bucket}]} {$j <= $y_max / $bucket} {incr j} {
      if {![dict exists $grid "$i $j"]} {
        continue
      }
      foreach box [dict get $grid "$i $j"] {
        lassign $box box_x_min box_y_min box_x_max box_y_max
        if {$x_min <= $box_x_max && $x_max >= $box_x_min && $y_min <= $box_y_max && $y_max >= $box_y_min} {
          return 1
        }
      }
    }
  }
  return 0
}

# Delay the divided-clock sinks that routing left early
# The tree stage aims each crossing register of a divided clock at the middle of its window on
# placement estimates (flow/cts.tcl), and the own clock report holds each domain's sinks, clock
# pins of registers and macros, within the window of each other at SS without derates. In run R8
# routing made the latest clk_log sinks (two register-bank leaves) 387.8 ps and left the relock
# register of lane 0, alone on its crossing leaf, at 307.6 ps, 8 ps before the next clk_log sink:
# a clk_log skew of 80.2 ps. Here, on the routed extraction, a register of one of the clocks that
# is earlier than margin inside the window below its domain's latest sink gets a buffer beside it,
# for the registers of one net together, until none is early or three rounds are done. Such a
# register only comes later, so a crossing that it launches or captures is judged by the setup
# and hold repairs after it. The derates are lifted while the arrivals are read and then set
# again by the derate commands of the constraint file: reading the whole file again would choose
# the port budgets' reference pins anew on the extracted wires (at_mean_arrival), which moved the
# scan outputs' budget by 5.8 ps in a trial on run R8's routed database.
proc eco_delay_early_sinks {block clocks window margin sdc} {
  unset_timing_derate
  set dbu [$block getDbUnitsPerMicron]
  set macro_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
          lappend macro_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  foreach clock $clocks {
    for {set round 1} {$round <= 3} {incr round} {
      set registers {}
      set latest -1e30
      foreach pin [concat [get_pins -of_objects [all_registers] -filter "is_register_clock == 1"]           $macro_pins] {
        set pin_clocks [get_property $pin clocks]
        if {[llength $pin_clocks] != 1 || [get_name [lindex $pin_clocks 0]] ne $clock ||             [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
          continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
          lappend registers [list $pin $arrival]
        }
      }
      set floor [expr {$latest - $window + $margin}]
      set early [dict create]
      foreach entry $registers {
        lassign $entry pin arrival
        if {$arrival < $floor} {
          dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        }
      }
      puts [format "report: %s round %d latest sink %.1f ps, %d registers before %.1f ps" \
        $clock $round $latest [llength [concat {*}[dict values $early]]] $floor]
      if {![dict size $early]} {
        break
      }
      dict for {net pins} $early {
        set x 0.0
        set y 0.0
        foreach pin $pins {
          set box [[sta::sta_to_db_pin $pin] getBBox]
          set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
          set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
        }
        set before [lmap pin $pins {format %.1f [get_property $pin arrival_max_rise]}]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_nets $net] -load_pins $pins \
          -location [list $x $y] -buffer_name early_sink_buffer -net_name early_sink_net
        puts "report: early sink buffer on $net for [lmap pin $pins {get_full_name $pin}],\
          [join $before /] ps now [join [lmap pin $pins {format %.1f [get_property $pin arrival_max_rise]}] /] ps"
      }
    }
  }
  set file [open $sdc]
  set derates 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(set_timing_derate |set typical_only )} $line]} {
      uplevel #0 $line
      incr derates
    }
  }
  close $file
  if {!$derates} {
    error "$sdc sets no derates"
  }
  puts "report: $derates derate commands of $sdc set again"
}

# Report the worst slack of each clock
# The hold sessions report hold alone, because their phy_ctl guard makes setup meaningless there.
proc eco_report {label checks} {
  global corners
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach check $checks {
      set paths [find_timing_paths -path_group $name -path_delay [dict get {setup max hold min} $check]]
      if {[llength $paths]} {
        puts [format "report: %s %s %s %.1f ps at %s" $label $name $check \
          [sta::time_sta_ui [[lindex $paths 0] slack]] [lindex $corners 0]]
      }
    }
  }
}

# Extract a routed database when run as the child session of eco_open
if {[info exists ::env(ECO_EXTRACT)]} {
  set_thread_count $::env(THREADS)
  read_db $::env(ECO_EXTRACT)
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
}
