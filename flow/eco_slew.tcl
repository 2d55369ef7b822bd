# Slew of the routed ECO at the slow corner
# The ECO judges the nets that it changes by placement estimates, and the ECO route then gives
# them wires that nothing times before sign-off. In run R9 the setup session's slew repair put a
# BUFx16f (wire26704) on a net of six XOR and XNOR inputs; the ECO route gave it a 43.6 fF wire
# up to 50 um east, and sign-off read 329.4 to 346.3 ps at its four far loads at SS, over the
# 320 ps limit. This session extracts the routed ECO, finds the input pins over 288 ps (the
# repair's 10% margin under the limit) and buffers them as the ECO's setup session does, with one
# buffer on each net halfway between the driver and its slow loads. The new cells are legalized
# and their nets lose their wires (flow/eco.tcl), and scripts/eco_slew.sh routes those nets with
# the ECO's route scripts. With ECO_SLEW_CHECK set to a database, the session only reports that
# database's slow loads, which scripts/eco_slew.sh uses on the result.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco.tcl
source $::env(FLOW_DIR)/slow_loads.tcl
set threshold 288.0
set limit 320.0
set check [info exists ::env(ECO_SLEW_CHECK)]
set database [expr {$check ? $::env(ECO_SLEW_CHECK) : "$build/eco.odb"}]
eco_open $database {constraints/func.sdc constraints/func_scan.sdc}
set block [ord::get_db_block]

# Read the slow loads with the scan nets timed too
set scan_ports [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $scan_ports
set slow_loads [find_slow_loads $threshold]
report_slow_loads [expr {$check ? "slow load left" : "slow load"}] $slow_loads
set over 0
dict for {name pins} $slow_loads {
  foreach pin $pins {
    if {[get_property $pin slew_max] > $limit} {
      incr over
    }
  }
}
puts "report: [llength [concat {*}[dict values $slow_loads]]] loads on [dict size $slow_loads] nets\
  over $threshold ps, $over over $limit ps at SS in [file tail $database]"
if {$check} {
  exit
}

# Buffer them, legalize and route globally
# Without slow loads the session writes nothing, and scripts/eco_slew.sh takes eco.odb as it is.
file delete $build/eco_slew/eco_shift.odb
if {![dict size $slow_loads]} {
  puts "report: no slow loads, no buffers"
  exit
}
set snapshot [eco_snapshot $block]
buffer_slow_loads $block $slow_loads
report_slow_loads "slow load buffered" $slow_loads
set_case_analysis 0 $scan_ports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
eco_legalize $block $snapshot
eco_report slew_eco {setup hold}

# Give back the global route's guides to every net that has none
# The incremental global router gives guides only to the nets whose pins changed. The nets that
# lost their wires because they cross a new cell kept their guides in the ECO's databases, but
# the ECO route took the guides off every net that it did not route, so eco.odb has none for
# them. Every net's guides from the ECO's global route, saved by flow/eco_route.tcl, are given
# back to each net without guides: the route below takes them off the nets that keep their
# wires, after saving them for its repair session, which routes nets again from them. A net with
# two or more pins that is left with neither wires nor guides stops the session.
set bare [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![llength [$net getGuides]]} {
    dict set bare [$net getName] $net
  }
}
set tech [[ord::get_db] getTech]
set guide_file [open $build/eco_guides.txt]
set count 0
set given [dict create]
while {[gets $guide_file line] >= 0} {
  set name [lindex $line 0]
  if {![dict exists $bare $name]} {
    continue
  }
  lassign [lrange $line 1 end] layer via x_min y_min x_max y_max congested to_term jumper
  set via_layer [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}]
  set created [odb::dbGuide_create [dict get $bare $name] [$tech findLayer $layer] $via_layer \
    [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
  $created setIsConnectedToTerm $to_term
  $created setIsJumper $jumper
  dict set given $name 1
  incr count
}
close $guide_file
set missing {}
dict for {name net} $bare {
  if {![dict exists $given $name] && [$net getWire] eq "NULL" && \
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $name
  }
}
puts "report: [dict size $given] of [dict size $bare] nets without guides get back $count guides"
if {[llength $missing]} {
  error "[llength $missing] nets have neither wires nor guides: [lrange $missing 0 9]"
}

# The ECO route reads its database as eco_shift.odb in its build folder
file mkdir $build/eco_slew
write_db $build/eco_slew/eco_shift.odb
