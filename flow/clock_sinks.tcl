# Buffering of slow clock sinks

# Buffer the clock pins whose slew is over a limit
# Sign-off holds clock-pin slew to 60 ps at the typical corner, where the extracted sinks read
# 86 to 94% of their SS slew. Sinks over the limit at SS are the macro clock pins that were joined
# to a leaf after the tree and sinks far from their leaf driver. Each macro pin gets a buffer of
# its own beside it, and the other slow sinks of a net share one at their centre. The split net
# is returned for each buffer, so that a caller can change its routing rule.
proc buffer_slow_clock_sinks {block limit} {
  set slow_sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      set key [get_full_name [get_nets -of_objects $pin]]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set key "$key [[$iterm getInst] getName]"
      }
      dict lappend slow_sinks $key $pin
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set split_nets {}
  dict for {key pins} $slow_sinks {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
    }
    set sink [sta::sta_to_db_pin [lindex $pins 0]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets -of_objects [lindex $pins 0]] \
      -load_pins $pins -location [list $x $y] -buffer_name clock_sink_buffer -net_name clock_sink_net
    foreach iterm [[$sink getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend split_nets [[[$iterm getInst] findITerm A] getNet]
      }
    }
    puts "report: clock sink buffer for [llength $pins] pins on [lindex $key 0]"
  }
  return $split_nets
}
