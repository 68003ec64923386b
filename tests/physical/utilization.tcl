# Starting utilization of the core against the outline target, and the final one
set target_pct 52.0
# The side is rounded up to whole 2.16 um steps, which costs up to 1.5 points
set band_pct 2.0

proc fail {reason} {
  puts "FAIL utilization: $reason"
  exit 1
}

foreach name {SYNTH_NETLIST ODB DESIGN_TOP TECH_LEF CELL_LEFS MACRO_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(SYNTH_NETLIST) $::env(ODB) $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

# Design area as initialize_floorplan takes it: every instance of the
# synthesized netlist, macros included, at its LEF size. No timing is done
# here, so the missing Liberty views do not matter.
suppress_message ORD 2011
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
set synth_block [ord::get_db_block]
set synth_dbu [$synth_block getDbUnitsPerMicron]
set design_area 0.0
set macro_area 0.0
set synth_cells 0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($synth_dbu * $synth_dbu)}]
  set design_area [expr {$design_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr synth_cells
  }
}
if {$synth_cells == 0 || $macro_area == 0.0} {
  fail "$::env(SYNTH_NETLIST) has $synth_cells cells and [format %.0f $macro_area] um2 of macros"
}

# Core of the final database, in a database of its own
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $::env(ODB)
set block [[$final_db getChip] getBlock]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0.0} {
  fail "$::env(ODB) has no core area"
}

# Final utilization: cells, taps and macros over the core, fillers aside
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set start_pct [expr {100.0 * $design_area / $core_area}]
set final_pct [expr {100.0 * $placed_area / $core_area}]
puts [format "core            %.2f x %.2f um, %.0f um2 (%s)" $core_width $core_height $core_area [file tail $::env(ODB)]]
puts [format "synthesized     %d cells %.0f um2 and macros %.0f um2, %.0f um2 in all (%s)" $synth_cells \
  [expr {$design_area - $macro_area}] $macro_area $design_area [file tail $::env(SYNTH_NETLIST)]]
puts [format "starting        %.1f%%" $start_pct]
puts [format "final           %.1f%% (cells, taps and macros, for information)" $final_pct]

if {[$core dx] != [$core dy]} {
  fail [format "core %.2f x %.2f um is not square" $core_width $core_height]
}
if {$start_pct > $target_pct || $start_pct < $target_pct - $band_pct} {
  fail [format "starting utilization %.1f%%, target %.0f%% (down to %.0f%%)" $start_pct $target_pct \
    [expr {$target_pct - $band_pct}]]
}
puts [format "PASS utilization: starting %.1f%%, target %.0f%% (down to %.0f%%)" $start_pct $target_pct \
  [expr {$target_pct - $band_pct}]]
