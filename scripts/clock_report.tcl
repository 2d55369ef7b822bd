# Clock tree measurement at one corner and mode
source $::env(FLOW_DIR)/corners.tcl
set corner [lindex $corners 0]
set mode $::env(CLOCK_MODE)
set report_path $::env(CLOCK_REPORT)
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Read the mode's constraints with the built trees
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Open the clock gates in shift mode
# A clock gate whose test enable is held at 1 by case analysis passes no rising edge in
# OpenSTA, so the shift-mode case analysis on test_mode and scan_en is lifted. test_clk still
# reaches every tree, because clk_lane and pclk are held low at their root muxes.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# Measure the tree without the OCV derates
# Insertion and skew describe the tree, and the derates belong to the timing checks. Timing is
# updated before any arrival is read, because reading a pin property first crashed the tool.
unset_timing_derate
report_worst_slack -max > /dev/null

# Collect the sinks of each clock
# Clock gates feed sinks and are no sinks themselves.
set sinks [dict create]

# Find the registers clocked apart for pin timing
# The phy_ctl registers hang on an early leaf of their own for the west output budget, as the
# sign-off configuration lists them, so they are reported apart from the clk_lane sinks.
set offset_names [dict create]
set offset_arrivals {}
if {$mode eq "func"} {
  foreach path_end [find_timing_paths -to [get_ports {phy_ctl_slip[*] phy_ctl_precode[*]}] \
      -group_path_count 16 -endpoint_path_count 1] {
    dict set offset_names "[get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]/CLK" 1
  }
}
set unclocked [dict create]
set sink_pins [get_pins -of_objects [all_registers] -filter "is_register_clock == 1"]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
        lappend sink_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
foreach pin $sink_pins {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  # A clock gate whose test enable is held at 1 passes no rising edge in OpenSTA, so its
  # registers have no arrival in shift mode. They are counted apart.
  if {abs($arrival) > 1e9} {
    dict incr unclocked [get_name [lindex $clocks 0]]
    continue
  }
  if {[dict exists $offset_names $name]} {
    lappend offset_arrivals $arrival
    continue
  }
  dict lappend sinks [get_name [lindex $clocks 0]] [list $name $arrival]
}
set report [open $report_path w]
puts $report "clock report $mode $corner"

# Report insertion and skew per clock
puts $report "\[insertion\]"
set arrival_of [dict create]
foreach clock [lsort [dict keys $sinks]] {
  set values {}
  foreach entry [dict get $sinks $clock] {
    lassign $entry name arrival
    lappend values $arrival
    dict set arrival_of $name $arrival
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  puts $report [format "%s sinks %d max %.1f mean %.1f min %.1f" $clock [llength $values] \
    $latest $mean $earliest]
  dict set spread $clock [expr {$latest - $earliest}]
  puts "clock_report: $mode $corner $clock insertion max [format %.1f $latest] ps"
}
if {[llength $offset_arrivals]} {
  puts $report [format "offset phy_ctl sinks %d max %.1f min %.1f" [llength $offset_arrivals] \
    [tcl::mathfunc::max {*}$offset_arrivals] [tcl::mathfunc::min {*}$offset_arrivals]]
}
dict for {clock count} $unclocked {
  puts $report "unclocked $clock $count"
}
puts $report "\[skew\]"
dict for {clock value} $spread {
  puts $report [format "%s %.1f" $clock $value]
}

# Report the skew between launch and capture leaves of each crossing
# The sign is capture minus launch, so a negative figure means the capture clock is earlier.
puts $report "\[crossing\]"
set linked {clk_lane clk_flit clk_log}
foreach from $linked {
  foreach to $linked {
    if {$from eq $to || ![dict exists $sinks $from] || ![dict exists $sinks $to]} {
      continue
    }
    set pairs 0
    set low ""
    set high ""
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set launch "[get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]/CLK"
      set capture "[get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]/CLK"
      if {![dict exists $arrival_of $launch] || ![dict exists $arrival_of $capture]} {
        continue
      }
      set skew [expr {[dict get $arrival_of $capture] - [dict get $arrival_of $launch]}]
      set low [expr {$low eq "" ? $skew : min($low, $skew)}]
      set high [expr {$high eq "" ? $skew : max($high, $skew)}]
      incr pairs
    }
    if {$pairs} {
      puts $report [format "%s %s pairs %d skew_min %.1f skew_max %.1f" $from $to $pairs $low $high]
    } else {
      puts $report "$from $to pairs 0"
    }
  }
}

# Report the slew at every clock tree pin
puts $report "\[slew\]"
set limit none
set sdc [open constraints/$mode.sdc]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_max_transition\s+.*-clock_path} $line] && [regexp {(\d+(\.\d+)?)} $line -> value]} {
    set limit $value
  }
}
close $sdc
set worst 0.0
set worst_pin ""
set over 0
set pins 0
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    incr pins
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "none" && $slew > $limit} {
      incr over
    }
  }
}
puts $report [format "limit %s pins %d worst %.1f at %s over %d" $limit $pins $worst $worst_pin $over]
puts $report "\[end\]"
close $report
puts "clock_report: $mode $corner written to $report_path"
