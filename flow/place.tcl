# Placement
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the functional constraints with ideal clocks
set ::clock_tree_built 0
read_sdc constraints/func.sdc

# Set the parasitic estimates and layers
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}

# Find the clock roots and the divider
# The root muxes of clk_lane, clk_flit and clk_log, and every flop that drives one of their
# inputs, go in a cluster beside the clk_lane pin, so that the divided clocks start where
# clk_lane enters.
set root_cells {}
foreach mux {u_lane_mux u_flit_mux u_log_mux} {
  foreach part {u_select_inverter u_and_or} {
    set inst [$block findInst u_clock_reset.$mux.$part]
    if {$inst eq "NULL"} {
      error "no clock root cell u_clock_reset.$mux.$part"
    }
    lappend root_cells $inst
  }
}
set divider {}
foreach inst $root_cells {
  set frontier [list $inst]
  for {set level 0} {$level < 3 && [llength $frontier]} {incr level} {
    set next {}
    foreach sink $frontier {
      foreach iterm [$sink getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set driver_inst [$driver getInst]
          if {[$driver getIoType] ne "OUTPUT" || $driver_inst in $root_cells} {
            continue
          }
          if {[[$driver_inst getMaster] isSequential]} {
            lappend divider $driver_inst
          } elseif {[llength [$driver_inst getITerms]] <= 4} {
            lappend next $driver_inst
          }
        }
      }
    }
    set frontier $next
  }
}
set divider [lsort -unique $divider]
puts "report: divider flops [llength $divider]: [lmap inst $divider {$inst getName}]"

# Place the cluster in the rows at the clk_lane pin
set pin_box [[lindex [[$block findBTerm clk_lane] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set start_x [expr {round(($core_margin + 1.08) * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {abs($row_y - $pin_y) < 3 * [[$row getBBox] dy]} {
    lappend rows [list [expr {abs($row_y - $pin_y)}] $row]
  }
}
set rows [lmap entry [lsort -real -index 0 $rows] {lindex $entry 1}]
set members [concat $root_cells $divider]
set row_index 0
set x $start_x
foreach inst $members {
  set row [lindex $rows $row_index]
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $start_x + round(4.32 * $dbu)} {
    incr row_index
    set row [lindex $rows $row_index]
    set x $start_x
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
}

# Split the tie cells
repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_L/H

# Place globally
global_placement -timing_driven -routability_driven -density $place_density -skip_io

# Buffer the ports and repair slew and fanout
# Lift the case analysis on scan_en first, or repair_design leaves its fanout of every scan flop
# unbuffered. Shift mode times that net.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize
foreach inst $members {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
write_db $build/place.odb
write_def $build/place.def

