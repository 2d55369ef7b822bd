# Detailed routing of the ECO
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
read_db $build/eco_shift.odb
set block [ord::get_db_block]

# Take the wires off around pins that the router found blocked
# An ECO route can stop with DRT-1231 on a pin that has no access point among the new cells and
# the kept wires (run R5, u_capture_port.first_data[679] SE, 11 minutes in). scripts/eco_route.sh
# then routes again with those pins in ECO_BLOCKED_PINS: every net of the pin's cell and every
# net with M1 or M2 wires over it loses its wires and keeps its guides.
if {[info exists ::env(ECO_BLOCKED_PINS)]} {
  source $::env(FLOW_DIR)/eco.tcl
  set boxes {}
  set unwire [dict create]
  foreach pin [lsearch -all -inline -not [split $::env(ECO_BLOCKED_PINS) " "] {}] {
    set name [string range $pin 0 [string last / $pin]-1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "blocked pin $pin: no cell $name"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set unwire [$net getName] 1
      }
    }
  }
  foreach name [eco_crossing_nets $block $boxes] {
    dict set unwire $name 1
  }
  set count 0
  foreach name [dict keys $unwire] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "report: [llength $boxes] blocked pins, wires taken off $count nets around them"
}

# Route every signal net again after the retries
# In run R17 the ECO route (10,939 nets after a hold repair of about 2,900 cells around the capture
# port) stopped on DRT-1231 at five attempts in a row, each time on another pin of the capture
# port, 11 to 30 minutes into it. With ECO_FULL_ROUTE set (scripts/eco_route.sh's second attempt),
# the session takes the wires off every signal net, which keep the guides of the ECO's global
# route, and routes them all, as the route stage does; only the clock nets keep their wires, so
# that the clock trees that the ECO timed stay as they are. The signal wires then differ from the
# extraction that the ECO's sessions timed.
if {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) ne ""} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$net getWire] ne "NULL" && [llength [$net getGuides]]} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "report: full route, wires taken off $count signal nets, clock nets keep theirs"
}

# Take the guides off the nets that kept their wires
# The detailed router routes every net that has guides, wires or not, and the guides of the
# global route stay on every net. Only the nets whose wires the ECO removed keep them.
# Every net's guides are written to eco_guides.txt first, from which flow/eco_route_repair.tcl
# gives them back to the nets that it routes again.
set total 0
set unrouted 0
set kept [dict create]
set saved 0
set guide_file [open $build/eco_guides.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr total
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    puts $guide_file [list [$net getName] [[$guide getLayer] getName] \
      [expr {$via eq "NULL" ? "-" : [$via getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    incr saved
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $net clearGuides
    dict set kept [$net getName] [$wire count]
  } elseif {[llength [$net getGuides]]} {
    incr unrouted
  }
}
close $guide_file
puts "report: $unrouted of $total nets to route, [dict size $kept] keep their wires, $saved guides saved"

# Route the changed nets
# The passes stop at 30. In run R4 the router held 8 violations on one net from its 9th pass to
# its 64th, 138 minutes in all; whatever is left after 30 passes stands in the report below and
# in sign-off's routing check.
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1 -droute_end_iter 30

# Count the kept nets whose wires the router changed
# Shapes are counted, because the router writes its rule marks into the wires of the clock nets
# and leaves their shapes as they were.
set changed 0
dict for {name shapes} $kept {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [$wire count] != $shapes} {
    incr changed
  }
}
puts "report: the router changed the wires of $changed of the [dict size $kept] kept nets"
check_antennas -report_file $build/reports/eco_antenna.txt

write_db $build/eco.odb
