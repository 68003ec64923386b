# Bad input for utilization.tcl: the core of the database shrunk by 10 um on
# each side, in memory only, as if the outline had been cut after sizing
set core [$block getCoreArea]
set cut [expr {10 * [$block getDbUnitsPerMicron]}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] - 2 * $cut}] [expr {[$core yMax] - 2 * $cut}]]
puts "case: core cut from [expr {[$core dx] / 1000.0}] um to [expr {([$core dx] - 2 * $cut) / 1000.0}] um square"
