# Routed-database ECO procedures

# Open a routed database at one corner with extracted parasitics
# Every net that still has its wires is annotated from a fresh extraction, and the others, and
# those that the repair changes, get placement estimates. Estimates from the stored guides stop
# the repair (RSZ-0074), because some guides do not reach every pin of their net.
proc eco_open {database sdc} {
  global build platform clock_wire_layer signal_min_layer signal_max_layer clock_min_layer \
    clock_max_layer corners
  read_db $database
  set block [ord::get_db_block]

  # Rename nets that share a name with a cell
  # insert_buffer numbers a buffer and its net alike, and neither a SPEF nor a Verilog reader
  # tells the two apart.
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "report: $renamed nets renamed apart from cells"

  set ::clock_tree_built 1
  read_checked_sdc $sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}

  global_route -start_incremental
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $build/eco/[file rootname [file tail $database]]_[lindex $corners 0].spef
  write_spef $spef
  read_spef $spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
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
  }
  dict for {name state} $snapshot {
    if {![dict exists $present $name]} {
      foreach {pin net} [lindex $state 3] {
        dict set touched $net 1
      }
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
  puts "report: [expr {[llength [$block getInsts]] - [dict size $snapshot]}] cells added, [dict size $touched] nets touched, $unwired wires removed"
}

# Report the worst slack of each clock
proc eco_report {label} {
  global corners
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach delay {max min} check {setup hold} {
      set paths [find_timing_paths -path_group $name -path_delay $delay]
      if {[llength $paths]} {
        puts [format "report: %s %s %s %.1f ps at %s" $label $name $check \
          [sta::time_sta_ui [[lindex $paths 0] slack]] [lindex $corners 0]]
      }
    }
  }
}
