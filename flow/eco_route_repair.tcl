# Route again the nets of the violations that the ECO route left
# In runs R5, R6 and R7 the ECO route held a few M4 end-of-line violations between two signal
# nets from its 7th pass to its 30th: its search and repair moves the ends of the wires it has,
# and did not find another way. This session takes every wire off the nets that the router's
# report names, gives them back the guides of the global route (saved by flow/eco_route.tcl in
# eco_guides.txt), and routes them from the start. It writes eco_repair.odb and its own report;
# scripts/eco_route.sh keeps the result only if it has fewer violations.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
read_db $build/eco.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The nets that the report names
# A violation's sources are nets, cells or obstructions; only nets are routed again. A report
# with violations and no net among their sources ends the session with an error.
set report [open $build/reports/eco_route_drc.rpt]
set violations 0
set names [dict create]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources] " "] {
      if {[string match net:* $source]} {
        dict set names [string range $source 4 end] 1
      }
    }
  }
}
close $report
if {$violations == 0} {
  error "eco_route_repair: the ECO route's report has no violations"
}
if {[dict size $names] == 0} {
  error "eco_route_repair: $violations violations and no net among their sources"
}
set nets [dict create]
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_route_repair: the report names net $name, which the database does not have"
  }
  dict set nets [$net getName] $net
}

# Their guides from the global route
set guide_file [open $build/eco_guides.txt]
set guides [dict create]
while {[gets $guide_file line] >= 0} {
  set name [lindex $line 0]
  if {[dict exists $nets $name]} {
    dict lappend guides $name [lrange $line 1 end]
  }
}
close $guide_file

# Every other net keeps its wires and loses its guides; these lose their wires and get guides
foreach net [$block getNets] {
  $net clearGuides
}
set count 0
dict for {name net} $nets {
  if {![dict exists $guides $name]} {
    error "eco_route_repair: eco_guides.txt has no guides for net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [dict get $guides $name] {
    lassign $guide layer via x_min y_min x_max y_max congested to_term jumper
    set via_layer [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}]
    set created [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
      [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
    $created setIsConnectedToTerm $to_term
    $created setIsJumper $jumper
    incr count
  }
}
puts "report: $violations violations left by the ECO route; [dict size $nets] nets named in them\
  ([join [dict keys $nets] {, }]) lose their wires and get back $count guides"

set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
detailed_route -output_drc $build/reports/eco_repair_drc.rpt -verbose 1 -droute_end_iter 30
check_antennas -report_file $build/reports/eco_repair_antenna.txt
write_db $build/eco_repair.odb
