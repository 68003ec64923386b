# Leaf clock gates split for the register clock pins over the slew bound
# that flow/clock_slew.tcl listed in the file OVER. On each driver net with
# such a pin, the registers fall into two groups: those nearer the driver,
# and those nearer a point that starts at the slowest pin and moves to its
# group's centroid (two-means with one centre held at the driver, five
# passes). The far group gets a copy of the driver beside it, on the same
# clock, enable and test-enable nets; the driver keeps the near group and
# its place. A copy's drive is the driver's scaled by the share of the
# registers that it takes, from the leaf gates of the tree (CTS_LEAF_GATES;
# a driver of another kind is copied as it is), and the skew trim that follows sets its flavour. When every register is
# nearer the far point, the driver moves to the registers' centroid instead.
# Only the new and moved cells are legalized, and the nets whose pins
# changed lose their wires for flow/eco_route.tcl (flow/eco_edit.tcl). The
# number of those nets goes to the file CHANGED.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_edit.tcl
read_db $::env(ODB_IN)
stage_setup
set block [ord::get_db_block]

proc iterm_of {name} {
  set slash [string last / $name]
  # The database escapes the brackets in an instance's name, the timer not
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 40 "Clock split: no cell for the pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 41 "Clock split: no pin $name"
  }
  return $iterm
}

proc xy_of {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    utl::error FLW 42 "Clock split: [[$iterm getInst] getName] is not placed"
  }
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# The pins over the bound, slowest first within each driver
set drivers {}
set file [open $::env(OVER)]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} {
    continue
  }
  if {[llength [split $line \t]] != 3} {
    utl::error FLW 43 "Clock split: unreadable line '$line' in $::env(OVER)"
  }
  lassign [split $line \t] pin slew driver
  dict lappend drivers $driver [list $pin $slew]
}
close $file

set masters [cell_masters]
set before [net_states]
remove_fillers
global_route -start_incremental

set leaf_gates $::env(CTS_LEAF_GATES)
set split 0
set moved_drivers 0
dict for {driver pins} $drivers {
  set output [iterm_of $driver]
  set gate [$output getInst]
  set net [$output getNet]
  set slowest [lindex [lsort -real -decreasing -index 1 $pins] 0 0]
  set home [xy_of $output]
  set far [xy_of [iterm_of $slowest]]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend sinks [list $iterm [xy_of $iterm]]
    }
  }
  for {set pass 0} {$pass < 5} {incr pass} {
    set group {}
    foreach sink $sinks {
      if {[distance [lindex $sink 1] $far] < [distance [lindex $sink 1] $home]} {
        lappend group $sink
      }
    }
    if {![llength $group]} {
      utl::error FLW 44 "Clock split: no register of $driver is nearer $slowest than the driver"
    }
    set far [centroid [lmap sink $group {lindex $sink 1}]]
  }
  set dbu [$block getDbUnitsPerMicron]
  if {[llength $group] == [llength $sinks]} {
    $gate setLocation [expr {int([lindex $far 0])}] [expr {int([lindex $far 1])}]
    $gate setPlacementStatus PLACED
    utl::report [format "Clock split: %s moved to its %d registers' centroid (%.2f, %.2f) um" [$gate getName] \
      [llength $sinks] [expr {[lindex $far 0] / $dbu}] [expr {[lindex $far 1] / $dbu}]]
    # A moved driver is legalized as a new cell would be
    dict unset masters [$gate getName]
    incr moved_drivers
    continue
  }
  set master [[$gate getMaster] getName]
  regsub {_ASAP7_75t_(SL|L|R)$} $master {_ASAP7_75t_L} leaf_master
  set at [lsearch -exact $leaf_gates $leaf_master]
  if {$at < 0} {
    set copy_master $master
  } else {
    set size [expr {max(0, int(round(($at + 1) * [llength $group] / double([llength $sinks]))) - 1)}]
    set copy_master [lindex $leaf_gates $size]
  }
  set name [$gate getName]_split
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $copy_master] $name]
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set copy_net [odb::dbNet_create $block ${name}_gclk]
  $copy_net setSigType CLOCK
  [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {int([lindex $far 0])}] [expr {int([lindex $far 1])}]
  $copy setPlacementStatus PLACED
  utl::report [format "Clock split: %s keeps %d registers; %s, a %s, takes %d at (%.2f, %.2f) um, slowest %s" \
    [$gate getName] [expr {[llength $sinks] - [llength $group]}] $name $copy_master [llength $group] \
    [expr {[lindex $far 0] / $dbu}] [expr {[lindex $far 1] / $dbu}] $slowest]
  incr split
}

set moved [legalize_changed $masters]
set changed [unroute_changed $before]
utl::report "Clock split: $split drivers split, $moved_drivers moved; $moved new or resized cells, $changed nets to route again"
global_route -end_incremental
write_db $::env(ODB)
set out [open $::env(CHANGED) w]
puts $out $changed
close $out
