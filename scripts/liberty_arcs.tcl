# Ports that the func constraints time
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(LIBERTY_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc
set list [open $::env(LIBERTY_PORTS) w]

# List the clock sources on ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[get_ports -quiet $name] ne "" && $name ni $clock_ports} {
      puts $list "clock_[get_property [get_ports $name] direction] $name"
      lappend clock_ports $name
    }
  }
}

# List the data ports on a timed path
set counts {input 0 output 0}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} {
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  if {[llength [find_timing_paths $side $port -path_delay min_max]]} {
    puts $list "$direction $name"
    dict incr counts $direction
  }
}
puts $list "end"
close $list
puts "liberty_arcs: [llength $clock_ports] clock ports, [dict get $counts input] inputs and\
  [dict get $counts output] outputs on timed paths"
