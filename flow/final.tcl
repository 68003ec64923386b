# Final views: database, DEF, netlist, parasitics and timing with them
set ::flow_corners 1
source [file dirname [info script]]/common.tcl
read_db $::env(ODB_IN)
stage_setup

# Database, DEF and netlist before extraction, which re-encodes the wires
# without keeping their geometry (see flow/extract.tcl); nothing is written
# from this session after it
write_db $::env(ODB)
write_def $::env(DEF)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
