# Clock skew trim on the routed database, ahead of the ECO rounds: the
# flavours of the leaf clock gates, and of the clock buffers above gates
# that have none left, are moved until the main tree's registers
# spread at most CLOCK_TRIM_GOAL_PS at SS against the extracted parasitics
# (flow/vt_swap.tcl). No wire changes, so the extraction that it read stays
# valid for the database that it writes.
set ::flow_corners 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/vt_swap.tcl
read_db $::env(ODB_IN)
stage_setup
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
report_worst_slack -max
report_worst_slack -min

set swaps [vt_trim_clock_skew u_root_gate.u_cell $::env(CLOCK_TRIM_GOAL_PS) $::env(CLOCK_TRIM_ROUNDS)]
utl::report "Clock skew trim: $swaps leaf gates and clock buffers swapped"
report_worst_slack -max
report_worst_slack -min
write_db $::env(ODB)
