# Detailed routing of the ECO
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
read_db $build/eco_shift.odb
set block [ord::get_db_block]

# Take the guides off the nets that kept their wires
# The detailed router routes every net that has guides, wires or not, and the guides of the
# global route stay on every net. Only the nets whose wires the ECO removed keep them.
set total 0
set unrouted 0
set kept [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr total
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $net clearGuides
    dict set kept [$net getName] [$wire count]
  } elseif {[llength [$net getGuides]]} {
    incr unrouted
  }
}
puts "report: $unrouted of $total nets to route, [dict size $kept] keep their wires"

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
