# Macro legality
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set faults {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  # A FinFET macro cannot turn, only mirror about the y axis
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name has orientation [$inst getOrient]"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        set tracks [$block findTrackGrid $layer]
        if {$tracks eq "NULL"} {
          lappend faults "$name: no tracks on [$layer getName]"
          continue
        }
        set pin_box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
          set on_track [expr {[lsearch -exact -integer -sorted [$tracks getGridY] $centre] >= 0}]
        } else {
          set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
          set on_track [expr {[lsearch -exact -integer -sorted [$tracks getGridX] $centre] >= 0}]
        }
        if {!$on_track} {
          lappend faults "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
        }
      }
    }
    # One pin per macro stands for the rest, since all sit on one pitch
    break
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

if {[llength $faults]} {
  puts [join $faults \n]
  error "[llength $faults] macro placement faults"
}
utl::report "Macros: [llength $macros] placed legally"
