# Scan chain stitching
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $build/place.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Name the clock roots
# clk_lane and pclk start at their root muxes, clk_flit and clk_log at their clock gates.
set root_domains [dict create]
foreach {root domain} {u_lane_mux.u_and_or/Y clk_lane u_flit_gate.u_icg/GCLK clk_flit \
    u_log_gate.u_icg/GCLK clk_log u_pclk_mux.u_and_or/Y pclk} {
  lassign [split $root /] name pin
  set inst [$block findInst u_clock_reset.$name]
  if {$inst eq "NULL"} {
    error "clock root u_clock_reset.$name not found"
  }
  dict set root_domains [[$inst findITerm $pin] getNet] $domain
}

# Trace a clock net back to its root
# Only buffers, inverters and clock gates are passed, so a flop clocked from anywhere else gets
# no domain and stops the stage.
proc clock_domain {net} {
  global root_domains domain_of_net
  if {[dict exists $root_domains $net]} {
    return [dict get $root_domains $net]
  }
  if {[info exists domain_of_net($net)]} {
    return $domain_of_net($net)
  }
  set domain ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input [[$driver findITerm A] getNet]
    } else {
      break
    }
    if {$input ne "NULL"} {
      set domain [clock_domain $input]
    }
  }
  set domain_of_net($net) $domain
  return $domain
}

# Sort the scan flops by domain
set flops [dict create]
foreach domain [dict values $root_domains] {
  dict set flops $domain {}
}
set flop_domain [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set domain [expr {$clock eq "NULL" ? "" : [clock_domain $clock]}]
  if {$domain eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend flops $domain $inst
  dict set flop_domain $inst $domain
}
if {[llength $unclocked]} {
  error "[llength $unclocked] scan flops reach no clock root: [lrange $unclocked 0 4]"
}
dict for {domain members} $flops {
  puts "report: $domain scan flops [llength $members]"
}

# Share the chains among the domains
# Every domain starts with the fewest chains that keep it within the length limit. Each chain
# left over goes to the domain whose chains are then longest.
set chain_total [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set length_limit 600
set chain_count [dict create]
set assigned 0
dict for {domain members} $flops {
  set count [expr {max(1, ([llength $members] + $length_limit - 1) / $length_limit)}]
  dict set chain_count $domain $count
  incr assigned $count
}
if {$assigned > $chain_total} {
  error "$assigned chains needed for at most $length_limit flops each, $chain_total scan ports"
}
while {$assigned < $chain_total} {
  set longest ""
  set longest_length 0.0
  dict for {domain count} $chain_count {
    set average [expr {double([llength [dict get $flops $domain]]) / $count}]
    if {$average > $longest_length} {
      set longest $domain
      set longest_length $average
    }
  }
  dict incr chain_count $longest
  incr assigned
}

# Order each domain by a serpentine sweep
# The sweep runs along bands of rows, bottom up, in alternate directions. The band height
# sqrt(3 A / N) balances the step along a band against the step across it for N flops spread
# over an area A.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains {}
dict for {domain members} $flops {
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach inst $members {
    lassign [$inst getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set area [expr {double($x_max - $x_min + $row_height) * ($y_max - $y_min + $row_height)}]
  set band_rows [expr {max(1, round(sqrt(3.0 * $area / [llength $members]) / $row_height))}]
  set band_height [expr {$band_rows * $row_height}]
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set band [expr {($y - $y_min) / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $y $inst]
  }
  set sweep [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lindex $entry 3
  }]
  puts "report: $domain bands of $band_rows rows, [dict get $chain_count $domain] chains"

  # Cut the sweep into chains of nearly equal length
  set count [dict get $chain_count $domain]
  set base [expr {[llength $sweep] / $count}]
  set extra [expr {[llength $sweep] % $count}]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set length [expr {$base + ($i < $extra)}]
    lappend chains [list $domain [lrange $sweep $start [expr {$start + $length - 1}]]]
    incr start $length
  }
}

# Buffer each scan input beside its pin
# buffer_ports left these ports alone because they had no load.
set core [$block getCoreArea]
set input_buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chain_total} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set pin [lindex [$port getBPins] 0]
  set buffer [odb::dbInst_create $block $input_buffer "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $buffered
  set x [expr {max([$core xMin], min([$core xMax], [[$pin getBBox] xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax], [[$pin getBBox] yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set chain_input($chain) $buffered
}

# Connect each chain
# The kit's SDFH has only QN, so every link inverts and a chain of odd length inverts from
# scan_in to scan_out.
set removed_ties 0
for {set chain 0} {$chain < $chain_total} {incr chain} {
  set previous $chain_input($chain)
  foreach inst [lindex $chains $chain 1] {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan flop [$inst getName] has no QN net"
    }
  }

  # Replace the tie-low on the scan output buffer by the last flop
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set output_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output_buffer [$iterm getInst]
    }
  }
  if {$output_buffer eq ""} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set tie_net [[$output_buffer findITerm A] getNet]
  set ties [lmap iterm [$tie_net getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    $iterm getInst
  }]
  if {[llength $ties] != 1 || [llength [$tie_net getITerms]] != 2} {
    error "scan_out\[$chain\] buffer is not driven by a tie cell of its own"
  }
  odb::dbInst_destroy [lindex $ties 0]
  [$output_buffer findITerm A] disconnect
  odb::dbNet_destroy $tie_net
  incr removed_ties
  [$output_buffer findITerm A] connect $previous
}
puts "report: $removed_ties tie cells removed from the scan outputs"

# Walk every chain from its port
# The walk reads only the stitched netlist, so a wrong link, a flop left off or a chain that
# changes domain stops the stage here.
set errors {}
set on_chain [dict create]
set walked {}
for {set chain 0} {$chain < $chain_total} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set members {}
  while {1} {
    set next [lmap iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        continue
      }
      $iterm getInst
    }]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      lappend errors "chain $chain forks at net [$net getName]"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $on_chain $inst]} {
      lappend errors "chain $chain reaches [$inst getName] a second time"
      break
    }
    if {[string match *.u_flop [$inst getName]]} {
      lappend errors "chain $chain passes synchronizer stage [$inst getName]"
    }
    dict set on_chain $inst $chain
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  set reaches_port 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "A"} {
      set port_net [[[$iterm getInst] findITerm Y] getNet]
      if {$port_net ne "NULL" && "scan_out\[$chain\]" in [lmap bterm [$port_net getBTerms] {$bterm getName}]} {
        set reaches_port 1
      }
    }
  }
  if {!$reaches_port} {
    lappend errors "chain $chain does not end on scan_out\[$chain\]"
  }
  set domains [lsort -unique [lmap inst $members {dict get $flop_domain $inst}]]
  if {[llength $domains] != 1} {
    lappend errors "chain $chain spans domains $domains"
  }
  if {[llength $members] > $length_limit} {
    lappend errors "chain $chain holds [llength $members] flops"
  }
  lappend walked [list $chain [lindex $domains 0] $members]
}
dict for {inst domain} $flop_domain {
  if {![dict exists $on_chain $inst]} {
    lappend errors "scan flop [$inst getName] is on no chain"
  }
}

# Check that scan_en reaches every scan enable through buffers only
set enable_net [[$block findBTerm scan_en] getNet]
set enable_nets [dict create $enable_net 1]
set frontier [list $enable_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $enable_nets $output]} {
          dict set enable_nets $output 1
          lappend next $output
        }
      }
    }
  }
  set frontier $next
}
set enable_missing 0
dict for {inst domain} $flop_domain {
  if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
    incr enable_missing
  }
}
if {$enable_missing} {
  lappend errors "$enable_missing scan flops have SE off the scan_en tree"
}

foreach message [lrange $errors 0 19] {
  puts "report: $message"
}
if {[llength $errors]} {
  error "[llength $errors] scan chain errors"
}
puts "report: [dict size $on_chain] scan flops on $chain_total chains, each in one domain, SE on scan_en"

# Write the chain list
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-5s %-8s %6s %-13s %s %s" chain domain length polarity first_flop last_flop]
foreach entry $walked {
  lassign $entry chain domain members
  set length [llength $members]
  set polarity [expr {$length % 2 ? "inverting" : "noninverting"}]
  puts $report [format "%-5d %-8s %6d %-13s %s %s" $chain $domain $length $polarity \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# Summarize the chains per domain
dict for {domain count} $chain_count {
  set lengths [lmap entry $walked {
    if {[lindex $entry 1] ne $domain} {
      continue
    }
    llength [lindex $entry 2]
  }]
  puts "report: $domain chains $count, length [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

# Measure the links between flops
set dbu [$block getDbUnitsPerMicron]
set link_total 0
set link_longest 0
foreach entry $walked {
  set members [lindex $entry 2]
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    lassign [$from getLocation] x_from y_from
    lassign [$to getLocation] x_to y_to
    set link [expr {abs($x_to - $x_from) + abs($y_to - $y_from)}]
    incr link_total $link
    set link_longest [expr {max($link_longest, $link)}]
  }
}
puts [format "report: flop to flop links %.1f mm in all, longest %.1f um" \
  [expr {double($link_total) / $dbu / 1000}] [expr {double($link_longest) / $dbu}]]

# Legalize the new buffers
global_connect
detailed_placement
check_placement -verbose
check_supplies $block
write_db $build/stitched.odb
write_verilog $build/stitched.v
