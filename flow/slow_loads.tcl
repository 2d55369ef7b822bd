# Buffering of slow data loads

# List the input pins whose slew is over a threshold, by net
# Returns a dict from net name to its slow input pins. Pins on nets that a tie cell drives, or
# that have no single driver, are left out, as the buffer below could not go on them.
proc find_slow_loads {threshold} {
  set slow_loads [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $threshold} {
      dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {name pins} $slow_loads {
    set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1 || \
        [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      puts "report: slow loads on $name left, as it has no single driver or a tie cell drives it"
      dict unset slow_loads $name
    }
  }
  return $slow_loads
}

# Print each slow load with its slew and place
proc report_slow_loads {label slow_loads} {
  dict for {name pins} $slow_loads {
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      puts [format "report: %s %s on %s (%s) at (%.1f, %.1f) %.1f ps" $label [get_full_name $pin] \
        $name [get_property [get_cells -of_objects $pin] ref_name] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [get_property $pin slew_max]]
    }
  }
}

# Put one buffer on each net, halfway between its driver and the centre of its slow loads
# The buffer takes over the slow loads, so that the driver's wire to them is cut at the middle.
proc buffer_slow_loads {block slow_loads} {
  set dbu [$block getDbUnitsPerMicron]
  dict for {name pins} $slow_loads {
    set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 4.0 / $dbu / [llength $pins]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 4.0 / $dbu / [llength $pins]}]
    }
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 4.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 4.0 / $dbu}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets $name] -load_pins $pins \
      -location [list $x $y] -buffer_name routed_slow_load_buffer -net_name routed_slow_load_net
    puts [format "report: slow load buffer for %d pins on %s at (%.1f, %.1f)" [llength $pins] $name $x $y]
  }
}
