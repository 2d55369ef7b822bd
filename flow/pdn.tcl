# Power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell mesh from the M1 rails to M9
# The cut pitches on V6 to V8 keep the via arrays at the deck's cut spacing.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The macros bring VDD and VSS out as M4 bars, which M5 straps pick up and hand to M6.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -macro -name macros -cells [lsort -unique $macro_masters] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# Add the bump sites
# Each rail gets M9 pins on every second strap of its own, bump_pitch apart both ways, and the
# VSS sites stand half a pitch above the VDD sites. These pins are the only feed points of the grid.
set tech [$db getTech]
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} type {POWER GROUND} \
    y_start [list [expr {$core_bottom + 20.0}] [expr {$core_bottom + 40.0}]] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT

  # Find the rail's M9 strap centres
  set centres {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
        lappend centres [expr {([$shape xMin] + [$shape xMax]) / 2}]
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  if {[llength $centres] < 2} {
    error "too few M9 straps on $net_name"
  }

  # Place the sites
  set half_width [expr {round(0.8 * $dbu)}]
  set bumps 0
  for {set index 0} {$index < [llength $centres]} {incr index 2} {
    set x [lindex $centres $index]
    for {set y $y_start} {$y + $bump_size < $core_top} {set y [expr {$y + $bump_pitch}]} {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 [expr {$x - $half_width}] [expr {round($y * $dbu)}] \
        [expr {$x + $half_width}] [expr {round(($y + $bump_size) * $dbu)}]
      $bpin setPlacementStatus FIRM
      incr bumps
    }
  }
  puts "report: $net_name bump sites $bumps"
}
