# Divided-clock crossing timing at one corner
source $::env(FLOW_DIR)/corners.tcl
set corner [lindex $corners 0]
set report_path $::env(CROSSING_REPORT)
read_db $::env(CROSSING_DB)

# Read the functional constraints with the built trees
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CROSSING_SPEF)] && $::env(CROSSING_SPEF) ne ""} {
  read_spef $::env(CROSSING_SPEF)
} else {
  estimate_parasitics -placement
}

# Update timing before any arrival is read
report_worst_slack -max > /dev/null

# Time every crossing among the linked clocks
set report [open $report_path w]
puts $report "crossing report func $corner"
puts $report "\[crossing\]"
set linked {clk_lane clk_flit clk_log}
foreach from $linked {
  foreach to $linked {
    if {$from eq $to} {
      continue
    }
    set figures {}
    foreach side {max min} {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
      set worst ""
      set worst_end ""
      set pairs {}
      foreach path_end $ends {
        set slack [$path_end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_end [get_full_name [get_property $path_end endpoint]]
        }
        lappend pairs [list [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] \
          [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]]
      }

      # Read the clock arrivals only after the paths, because a query can free them
      set low ""
      set high ""
      foreach pair $pairs {
        set launch [get_pins -quiet "[lindex $pair 0]/CLK"]
        set capture [get_pins -quiet "[lindex $pair 1]/CLK"]
        if {[llength $launch] && [llength $capture]} {
          set skew [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
          set low [expr {$low eq "" ? $skew : min($low, $skew)}]
          set high [expr {$high eq "" ? $skew : max($high, $skew)}]
        }
      }
      if {$worst eq ""} {
        lappend figures "${side}_paths 0"
        continue
      }
      lappend figures [format "%s_paths %d %s_slack %.1f %s_at %s" $side [llength $pairs] $side \
        [sta::time_sta_ui $worst] $side $worst_end]
      if {$side eq "max" && $low ne ""} {
        lappend figures [format "skew_min %.1f skew_max %.1f" $low $high]
      }
    }
    puts $report "$from $to [join $figures { }]"
    puts "crossing_report: $corner $from -> $to [join $figures { }]"
  }
}
puts $report "\[end\]"
close $report
