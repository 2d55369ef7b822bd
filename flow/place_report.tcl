# Placement reports
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings.tcl
read_db $build/place.odb
set block [ord::get_db_block]
set ::clock_tree_built 0
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer

# Report area and flavours
estimate_parasitics -placement
report_design_area
set cells 0
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
}
puts [format "report: placed cells %d, SLVT %.1f%%" $cells [expr {100.0 * $flavour(SL) / $cells}]]

# Report slack for each clock
set timing_report $build/reports/place_timing.txt
file delete $timing_report
foreach clock {clk_lane clk_flit clk_log cap_clk trg_clk pclk} {
  set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  if {![llength $worst]} {
    puts "report: $clock no setup paths"
    continue
  }
  # Read the worst path first, because the next search frees it
  set path_end [lindex $worst 0]
  set worst_slack [$path_end slack]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set stages {}
  foreach pin [[$path_end path] pins] {
    lappend stages [sta::get_full_name [$pin instance]]
    if {[sta::get_full_name $pin] eq $startpoint} {
      break
    }
  }
  set depth [expr {max([llength [lsort -unique $stages]] - 2, 0)}]
  set total 0.0
  set failing 0
  foreach failing_end [find_timing_paths -path_group $clock -path_delay max \
      -group_path_count 1000000 -slack_max 0] {
    set total [expr {$total + [$failing_end slack]}]
    incr failing
  }
  puts [format "report: %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints, depth %d" $clock \
    [sta::time_sta_ui $worst_slack] [sta::time_sta_ui $total] $failing $depth]
  puts "report: $clock worst from $startpoint to $endpoint"
  report_checks -path_group $clock -path_delay max -format full -fields fanout >> $timing_report
}

# Report the ten worst clk_lane endpoints
foreach path_end [find_timing_paths -path_group clk_lane -path_delay max -group_path_count 10] {
  puts [format "report: clk_lane endpoint %.1f ps %s" [sta::time_sta_ui [$path_end slack]] \
    [get_full_name [get_property $path_end endpoint]]]
}

# Report the port paths by interface
foreach {interface direction ports} {
  phy_rx in {phy_rx_data[*] phy_rx_valid[*]}
  phy_ctl out {phy_ctl_slip[*] phy_ctl_precode[*]}
  cap_tready in cap_tready
  cap_t out {cap_tdata[*] cap_tuser[*] cap_tvalid cap_tlast}
  trg_rec out {trg_rec_valid trg_rec_data[*]}
} {
  if {$direction eq "in"} {
    set worst [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 1]
  } else {
    set worst [find_timing_paths -to [get_ports $ports] -path_delay max -group_path_count 1]
  }
  if {![llength $worst]} {
    error "no timed path at the $interface ports"
  }
  set path_end [lindex $worst 0]
  puts [format "report: %s %s worst slack %.1f ps at %s" $interface $direction \
    [sta::time_sta_ui [$path_end slack]] [get_full_name [get_property $path_end endpoint]]]
}

report_checks -path_delay max -group_path_count 3 > $build/reports/place_checks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt

# Estimate power with default activity
report_power > $build/reports/place_power.txt
puts "report: power [lindex [sta::design_power [sta::cmd_scene]] 3] W with default activity"

# Estimate congestion
global_route -allow_congestion -congestion_report_file $build/reports/place_congestion.rpt
