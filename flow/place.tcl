# Placement: repair and legalization
source [file dirname [info script]]/common.tcl
read_db $::env(ODB_IN)
stage_setup
# Free sites beside every cell, for pin access on M1 and M2
set_placement_padding -global -left $::env(CELL_PAD_SITES) -right $::env(CELL_PAD_SITES)
read_constraints $::env(FUNC_SDC)
free_scan_enable
estimate_parasitics -placement

if {$::env(PLACE_REPAIR)} {
  repair_design
  estimate_parasitics -placement
  repair_timing -setup
  estimate_parasitics -placement
  report_worst_slack -max
}

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(ODB)
