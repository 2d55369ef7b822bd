# Floorplan
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $build/scan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Size the core from the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [snap [expr {sqrt($core_area / $aspect)}] 0.216]
set core_height [snap [expr {$core_width * $aspect}] 0.27]
puts [format "report: cells %.0f um2, macros %.0f um2, core at %.0f%% would be %.2f x %.2f um" \
  $cell_area $macro_area [expr {$utilization * 100}] $core_width $core_height]

# Keep the outline frozen at RTL freeze
# An RTL change after freeze moves the cell area a little, and the outline must not follow it.
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "report: frozen core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] \
    [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# Find the macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set replay [macros_of fakeram_256x128]
set maps [macros_of fakeregfile_128x64]
set records [macros_of fakeregfile_64x64]
if {[llength $replay] != 8 || [llength $maps] != 8 || [llength $records] != 2} {
  error "expected 8 replay, 8 map and 2 record macros, found [llength $replay], [llength $maps], [llength $records]"
}

# Size each channel from the pins that face it
# Channels run north-south, so their nets use the vertical layers M3, M5 and M7. Only a share
# of those tracks is counted, for straps, routing adjustment and hold buffers.
set vertical_tracks [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]
proc signal_pins {name} {
  set count 0
  foreach mterm [[[$::block findInst $name] getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}
proc channel {pins} {
  return [snap [expr {$pins / ($::vertical_tracks * $::channel_track_share)}] 0.216]
}
proc width_of {name} {
  return [microns [[[$::block findInst $name] getMaster] getWidth]]
}
proc height_of {name} {
  return [microns [[[$::block findInst $name] getMaster] getHeight]]
}

# Place one macro and keep it fixed
# Every macro pin is on M4 at 12 nm above a multiple of the 48 nm track pitch, so the origin is
# rounded down to that pitch to put the pins on tracks.
proc put {name x y orientation} {
  set inst [$::block findInst $name]
  $inst setOrient $orientation
  set y_dbu [expr {round($y * $::dbu)}]
  set y_dbu [expr {$y_dbu - $y_dbu % round(0.048 * $::dbu)}]
  set y [expr {double($y_dbu) / $::dbu}]
  $inst setLocation [expr {round($x * $::dbu)}] $y_dbu
  $inst setPlacementStatus FIRM
  puts [format "report: macro %s at %.3f %.3f %s" $name $x $y $orientation]
}

# Replay log rows
# Each row is two facing pairs: an MY macro with its pins to the east, a channel, and an R0 macro
# with its pins to the west. Bits 0 to 511 go in the south row.
set replay_width [width_of [lindex $replay 0]]
set replay_height [height_of [lindex $replay 0]]
set replay_channel [channel [expr {2 * [signal_pins [lindex $replay 0]]}]]
set row_left [expr {$core_left + $lane_column_width}]
set pair_width [expr {2 * $replay_width + $replay_channel}]
foreach {row y} [list [lrange $replay 0 3] $core_bottom [lrange $replay 4 7] \
    [expr {$core_top - $replay_height}]] {
  foreach {first second} $row x [list $row_left [expr {$row_left + $pair_width + $macro_gap}]] {
    put $first $x $y MY
    put $second [expr {$x + $replay_width + $replay_channel}] $y R0
  }
}
set replay_right [expr {$row_left + 2 * $pair_width + $macro_gap}]
puts [format "report: replay channel %.3f um for %d pins" $replay_channel \
  [expr {2 * [signal_pins [lindex $replay 0]]}]]

# clk_log macro columns
# Macros stack from the row's edge, and two columns face one channel. South: maps 0 to 2 and 3
# to 5. North: maps 6 and 7, then the record banks.
proc column {names edge} {
  global core_bottom core_top macro_gap
  set stack {}
  if {$edge eq "south"} {
    set y $core_bottom
    foreach name $names {
      lappend stack $name $y
      set y [expr {$y + [height_of $name] + $macro_gap}]
    }
  } else {
    set y $core_top
    foreach name $names {
      set y [expr {$y - [height_of $name]}]
      lappend stack $name $y
      set y [expr {$y - $macro_gap}]
    }
  }
  return $stack
}
proc column_pins {names} {
  set total 0
  foreach name $names {
    incr total [signal_pins $name]
  }
  return $total
}
set file_width [width_of [lindex $maps 0]]
set columns_left [expr {$replay_right + $macro_gap}]
set east_limit [expr {$core_right - $east_strip_width}]

set south_columns [list [lrange $maps 0 2] [lrange $maps 3 5]]
set north_columns [list [lrange $maps 6 7] $records]
foreach edge {south north} columns [list $south_columns $north_columns] {
  set x $columns_left
  while {[llength $columns]} {
    set west_column [lindex $columns 0]
    set east_column [lindex $columns 1]
    set columns [lrange $columns 2 end]
    set pins [expr {[column_pins $west_column] + [column_pins $east_column]}]
    set width [channel $pins]
    foreach {name y} [column $west_column $edge] {
      put $name $x $y MY
    }
    set x [expr {$x + $file_width + $width}]
    if {[llength $east_column]} {
      foreach {name y} [column $east_column $edge] {
        put $name $x $y R0
      }
      set x [expr {$x + $file_width + $macro_gap}]
    }
    puts [format "report: %s clk_log channel %.3f um for %d pins" $edge $width $pins]
  }
  if {$x > $east_limit + 1e-6} {
    error [format "%s macro row ends at %.2f um, past the east strip at %.2f um" $edge $x $east_limit]
  }
}

# Cut rows under the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the placer out of the channels
# Soft blockages only: legalization and later buffers may still use the channels.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  set reach [expr {round(($replay_channel / 2) * $dbu)}]
  if {$pins_east} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
      [expr {[$box xMax] + $reach}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [$box yMin] \
      [$box xMin] [$box yMax]]
  }
  $blockage setSoft
}

# Place the pins
# The order file lists each edge's pins in order, and the two layers of an edge alternate.
set order [open $::env(PIN_ORDER)]
set edges {}
set current ""
while {[gets $order line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "edge"} {
    set current [lindex $line 1]
    dict set edges $current span [lrange $line 2 3]
    dict set edges $current pins {}
    continue
  }
  dict with edges $current {
    lappend pins $line
  }
}
close $order

set placed 0
dict for {edge section} $edges {
  set pins [dict get $section pins]
  lassign [dict get $section span] start end
  set layers [set ${edge}_layers]
  if {$edge in {west east}} {
    set length $die_height
  } else {
    set length $die_width
  }
  set step [expr {($end - $start) * $length / [llength $pins]}]
  set index 0
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pin order names $pin, which the netlist lacks"
    }
    set along [expr {$start * $length + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % 2}]]
    switch $edge {
      west {set location [list 0 [expr {$die_height - $along}]]}
      east {set location [list $die_width [expr {$die_height - $along}]]}
      north {set location [list $along $die_height]}
      south {set location [list $along 0]}
    }
    if {$edge in {west east}} {
      set size {0.3 0.032}
    } else {
      set size {0.032 0.3}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
    incr placed
  }
}
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "placed $placed of $ports pins: the pin order misses some ports"
}
puts "report: pins placed $placed"

# Build the power grid
source $::env(FLOW_DIR)/pdn.tcl
check_bump_sites $block

write_db $build/floorplan.odb
