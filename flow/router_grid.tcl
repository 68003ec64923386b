# The detailed router's gcell grid
#
# The detailed router cuts the die into workers of 7 gcells a side and takes
# its gcells from the grid that global routing writes (0.57 um here, 15
# tracks). It routes a batch of up to 1,024 workers between two writes to
# the design and keeps each finished worker's checking data until the batch
# ends, so its memory follows the batch, not the thread count. Per worker
# that is about 20 MB of fixed share plus a part that grows with the
# worker's area (runs/route_memory_gcells.rst): halving the gcell raised the
# memory, since more and smaller workers filled each batch, and doubling it
# lowered the first pass from 34.1 to 20.3 GB at 20%, since one checkerboard
# colour then holds about 340 workers of 8 um and the batch shrinks to it.
#
# router_gcell_grid merges ROUTE_GCELL_MERGE global-routing gcells a side
# into one router gcell. The global route's guides lie on whole global
# gcells, so each guide still covers whole router gcells; the last gcell of
# each axis keeps its remainder. A grid that this procedure already set is
# left alone.
proc router_gcell_grid {} {
  set merge $::env(ROUTE_GCELL_MERGE)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "router gcell grid: the database has no gcell grid from global routing"
  }
  if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
    error "router gcell grid: expected one regular pattern an axis"
  }
  lassign [$grid getGridPatternX 0] x_origin x_lines x_step
  lassign [$grid getGridPatternY 0] y_origin y_lines y_step
  set mark [odb::dbIntProperty_find $block ldc_router_gcell_step]
  if {$mark ne "NULL" && [$mark getValue] == $x_step} {
    utl::report "Router gcell grid: $x_lines x $y_lines lines at [expr {double($x_step) / $dbu}] um, set before"
    return
  }
  if {$merge == 1} {
    utl::report "Router gcell grid: the global router's, $x_lines x $y_lines lines at [expr {double($x_step) / $dbu}] um"
    return
  }
  set new_x_lines [expr {($x_lines - 1) / $merge + 1}]
  set new_y_lines [expr {($y_lines - 1) / $merge + 1}]
  set new_x_step [expr {$x_step * $merge}]
  set new_y_step [expr {$y_step * $merge}]
  $grid resetGrid
  $grid addGridPatternX $x_origin $new_x_lines $new_x_step
  $grid addGridPatternY $y_origin $new_y_lines $new_y_step
  if {$mark eq "NULL"} {
    odb::dbIntProperty_create $block ldc_router_gcell_step $new_x_step
  } else {
    $mark setValue $new_x_step
  }
  utl::report [format "Router gcell grid: %d global gcells a side merged, %d x %d lines at %.3f um from %d x %d at %.3f um" \
    $merge $new_x_lines $new_y_lines [expr {double($new_x_step) / $dbu}] $x_lines $y_lines [expr {double($x_step) / $dbu}]]
}
