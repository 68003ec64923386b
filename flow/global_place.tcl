# Global placement: port buffers, then timing-driven placement at the slow
# corner with the derates of the functional constraints
source [file dirname [info script]]/common.tcl
read_db $::env(ODB_IN)
stage_setup
read_constraints $::env(FUNC_SDC)
free_scan_enable

# Port buffers, scan_mode included
unset_case_analysis [get_ports scan_mode]
buffer_ports
set_case_analysis 0 [get_ports scan_mode]

# Free sites beside every cell, for pin access on M1 and M2
if {$::env(GPL_TIMING_DRIVEN)} {
  global_placement -timing_driven -timing_driven_net_reweight_overflow $::env(GPL_TIMING_OVERFLOW) \
    -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_SITES) -pad_right $::env(CELL_PAD_SITES)
} else {
  global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_SITES) -pad_right $::env(CELL_PAD_SITES)
}
estimate_parasitics -placement
report_worst_slack -max

write_db $::env(ODB)
