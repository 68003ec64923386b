# Reports on the placed design at the slow corner, in functional mode
source [file dirname [info script]]/common.tcl
read_db $::env(ODB_IN)
stage_setup
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $::env(REPORTS)

# Timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full \
  > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full > $reports/place_hold_paths.rpt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# Units that the worst paths start and end in, down to 50 ps of slack.
# A unit's output register takes the name of the net it drives, so it shows
# as top.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^((?:g_\w+\[\d+\]\.)?u_\w+)} $name -> unit]} {
    return $unit
  }
  if {[get_ports -quiet $name] ne ""} {
    return "port"
  }
  return "top"
}
set by_unit {}
set near 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 50] {
  set key "[unit_of [get_property $path_end startpoint]] -> [unit_of [get_property $path_end endpoint]]"
  set slack [get_property $path_end slack]
  if {![dict exists $by_unit $key]} {
    dict set by_unit $key [list 0 $slack]
  }
  lassign [dict get $by_unit $key] count worst
  dict set by_unit $key [list [incr count] [expr {min($worst, $slack)}]]
  incr near
}

# Cells, area and Vt mix
set counts {}
set cell_area 0.0
set cells 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / double($dbu * $dbu)}]

set summary [open $reports/place_summary.txt w]
puts $summary "ldc after placement, slow corner (SS, 0.63 V, 100 C), functional mode"
puts $summary [format "core            %.2f um square" [expr {sqrt($core_area)}]]
puts $summary [format "cells           %d (taps and macros aside), %.0f um2" $cells $cell_area]
foreach {vt name} {L LVT R RVT SL SLVT} {
  set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
  puts $summary [format "%-15s %d cells, %.1f%%" $name $count [expr {100.0 * $count / max($cells, 1)}]]
}
puts $summary [format "setup WNS       %.1f ps" $wns]
puts $summary [format "setup TNS       %.1f ps" $tns]
puts $summary ""
puts $summary "$near endpoints within 50 ps, by unit (start -> end): count, worst slack in ps"
dict for {key value} $by_unit {
  lappend rows [list $key {*}$value]
}
if {[info exists rows]} {
  foreach row [lsort -real -index 2 $rows] {
    puts $summary [format "  %-50s %6d %8.1f" {*}$row]
  }
}
close $summary
puts [exec cat $reports/place_summary.txt]
