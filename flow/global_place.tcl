# Global placement
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the functional constraints with ideal clocks
set ::clock_tree_built 0
read_checked_sdc constraints/func.sdc
check_constrained $block

# Set the parasitic estimates and layers
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}

# Check the macros and supplies from the floorplan
check_macros $block
check_supplies $block

# Find the clock roots and the enable flops
# The clk_lane root mux, the two divided-clock gates, and every flop that drives one of their
# inputs, go in a cluster beside the clk_lane pin, so that the divided clocks start where
# clk_lane enters.
set root_cells {}
foreach name {u_lane_mux.u_select_inverter u_lane_mux.u_and_or u_flit_gate.u_icg u_log_gate.u_icg} {
  set inst [$block findInst u_clock_reset.$name]
  if {$inst eq "NULL"} {
    error "no clock root cell u_clock_reset.$name"
  }
  lappend root_cells $inst
}
set enable_flops {}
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
            lappend enable_flops $driver_inst
          } elseif {[llength [$driver_inst getITerms]] <= 4} {
            lappend next $driver_inst
          }
        }
      }
    }
    set frontier $next
  }
}
set enable_flops [lsort -unique $enable_flops]
puts "report: clock enable flops [llength $enable_flops]: [lmap inst $enable_flops {$inst getName}]"

# Find the phy_ctl port registers
# ASAP7 scan flops have only QN, so each port is driven through an inverter and the buffer that
# synthesis put on the port. The register and both cells go beside the pin.
set port_groups {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match phy_ctl_* $port]} {
    continue
  }
  set net [$bterm getNet]
  set group {}
  for {set level 0} {$level < 3} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend group $driver
    if {[[$driver getMaster] isSequential]} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [lindex $inputs 0]
  }
  if {![llength $group] || ![[[lindex $group end] getMaster] isSequential]} {
    error "no register within two buffers or inverters of $port"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lappend port_groups [list $port [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $group]
}
puts "report: phy_ctl port registers [llength $port_groups]"

# Rows near the west edge
# Each row keeps its own next free x, so that the clock cluster and the port registers share
# the rows at the middle of the west edge.
set start_x [expr {round(($core_margin + 1.08) * $dbu)}]
set end_x [expr {$start_x + round(4.32 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
proc rows_near {y span} {
  set near {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $::start_x || abs([$box yMin] + [$box dy] / 2 - $y) > $span} {
      continue
    }
    lappend near [list [expr {abs([$box yMin] + [$box dy] / 2 - $y)}] $row]
  }
  return [lmap entry [lsort -real -index 0 $near] {lindex $entry 1}]
}
proc place_in_row {row cells} {
  set box [$row getBBox]
  set x [dict get $::next_x [$row getName]]
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  dict set ::next_x [$row getName] $x
}
proc width_of {cells} {
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  return $width
}
set next_x [dict create]
foreach row [$block getRows] {
  dict set next_x [$row getName] $start_x
}

# Place the clock cluster in the rows at the clk_lane pin
set pin_box [[lindex [[$block findBTerm clk_lane] getBPins] 0] getBBox]
set clock_rows [rows_near [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [expr {3 * $row_height}]]
set members [concat $root_cells $enable_flops]
foreach inst $members {
  foreach row $clock_rows {
    if {[dict get $next_x [$row getName]] + [width_of $inst] <= $end_x} {
      place_in_row $row [list $inst]
      break
    }
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "no room for clock root cell [$inst getName]"
  }
}

# Place each port register at its pin
# The port buffer goes nearest the pin, then the inverter and the register.
foreach entry $port_groups {
  lassign $entry port pin_y group
  set placed 0
  foreach row [rows_near $pin_y [expr {8 * $row_height}]] {
    if {[dict get $next_x [$row getName]] + [width_of $group] <= $end_x} {
      place_in_row $row $group
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "no room for the register of $port"
  }
  lappend members {*}$group
  set register [lindex $group end]
  puts [format "report: %s register %s at %.3f %.3f" $port [$register getName] \
    [expr {double([lindex [$register getLocation] 0]) / $dbu}] \
    [expr {double([lindex [$register getLocation] 1]) / $dbu}]]
}

# Split the tie cells
repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_L/H
global_connect

# Place globally
# The ports are placed already and count in the wirelength. Without them only the port registers
# placed above hold the lane front-ends to the west edge.
global_placement -timing_driven -routability_driven -density $place_density

# Connect the supplies of the buffers that timing-driven placement added
global_connect

# Legalize
# The clock cluster and the port registers stay FIRM until the placement stage.
detailed_placement
check_placement -verbose

# Check the placed database
check_macros $block
check_supplies $block
write_db $build/global_place.odb
