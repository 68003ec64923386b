# Threshold-voltage mix of the standard cells, against the SLVT limit
set slvt_limit_pct 32.0

read_db $::env(ODB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

proc fail {reason} {
  puts "FAIL SLVT share: $reason"
  exit 1
}

# Count every cell with a signal pin. Taps, fillers and decaps have none and
# are left out, as are the macros.
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set cells 0
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $vt
  incr cells
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells of no known Vt, such as [lindex [lsort -unique $unknown] 0]"
}
if {$cells == 0} {
  fail "no standard cell in $::env(ODB)"
}

puts "[file tail $::env(ODB)]: $cells standard cells, $physical physical-only cells left out"
foreach {vt name} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $vt]
  puts [format "%-5s %7d cells  %5.1f%%" $name $count [expr {100.0 * $count / $cells}]]
}
set slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]
if {$slvt_pct > $slvt_limit_pct} {
  fail [format "%.1f%% of the cells, limit %.0f%%" $slvt_pct $slvt_limit_pct]
}
puts [format "PASS SLVT share: %.1f%% of the cells, limit %.0f%%" $slvt_pct $slvt_limit_pct]
