# Flow checks

# Read an SDC and stop on any object that it names and the netlist lacks
proc read_checked_sdc {path} {
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line -inline {^.*not found.*$} $messages]
  if {[llength $unmatched]} {
    error "$path names [llength $unmatched] objects that match nothing"
  }
  puts "report: $path matches every object it names"
}

# Stop on unconstrained endpoints
# Scan inputs that have no driver yet and the ports of forwarded clocks are listed by check_setup
# too. They are left out, because the chains are stitched after placement and a clock port has
# no output delay.
proc check_constrained {block} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  set messages [utl::teeStringEnd]
  set allowed [dict create]
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
      dict set allowed "[string map {\\ {}} [$inst getName]]/SI" 1
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set allowed [get_full_name $source] 1
    }
  }
  set unconstrained {}
  set unclocked {}
  set skipped 0
  foreach line [split $messages "\n"] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[string match "Warning:*" $name]} {
      if {![string match "*unconstrained endpoints*" $name]} {
        lappend unclocked $name
      }
      continue
    }
    if {[dict exists $allowed $name]} {
      incr skipped
    } else {
      lappend unconstrained $name
    }
  }
  foreach name [lrange $unconstrained 0 9] {
    puts "report: unconstrained endpoint $name"
  }
  foreach text $unclocked {
    puts "report: $text"
  }
  if {[llength $unconstrained] || [llength $unclocked]} {
    error "[llength $unconstrained] unconstrained endpoints, [llength $unclocked] other setup warnings"
  }
  puts "report: every endpoint constrained ($skipped open scan inputs and clock ports left out)"
}

# Stop on macros outside the core, off their track grid or overlapping
# Only horizontal pin layers are judged, because every macro pin of this kit is on M4.
proc check_macros {block} {
  set core [$block getCoreArea]
  set errors 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  array set track_rows {}
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set track_rows([$layer getName]) [lsort -integer -unique [$grid getGridY]]
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "report: macro $name is [$inst getPlacementStatus], not fixed"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "report: macro $name lies outside the core"
      incr errors
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
      if {![info exists track_rows($layer)]} {
        continue
      }
      set pin_box [$iterm getBBox]
      set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {[lsearch -sorted -integer $track_rows($layer) $center] < 0} {
        incr off_track
      }
    }
    if {$off_track} {
      puts "report: macro $name has $off_track pins off the track grid"
      incr errors
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
          && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        puts "report: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr errors
      }
    }
  }
  if {$errors} {
    error "$errors macro placement errors"
  }
  puts "report: [llength $macros] macros fixed, inside the core, on track and apart"
}

# Stop on supply pins that are not on a supply net
proc check_supplies {block} {
  set open 0
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "report: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "$open of $pins supply pins are not connected"
  }
  puts "report: $pins supply pins connected"
}

# Stop on a bump site off its own rail's M9 straps
proc check_bump_sites {block} {
  set off_strap 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
          lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set sites 0
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        incr sites
        set inside 0
        foreach strap $straps {
          lassign $strap x_min y_min x_max y_max
          if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          incr off_strap
        }
      }
    }
    puts "report: $net_name bump sites $sites"
    if {!$sites} {
      error "no bump sites on $net_name"
    }
  }
  if {$off_strap} {
    error "$off_strap bump sites lie off their own rail's M9 straps"
  }
}
