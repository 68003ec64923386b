# Hand-off views at one corner: Liberty timing model, and with the slow
# corner the LEF abstract and the SDC as timed
# A session holds one corner, since with several loaded a view takes the
# slow corner's clock-to-output at the fast one.
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The integrating level gives its own drivers, so the ports' driving cell
# stays out of every arc
set_drive 0 [all_inputs]

write_timing_model -library_name ldc_$::env(CORNER) $::env(VIEWS)/ldc_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/ldc.lef
  write_sdc $::env(VIEWS)/ldc.sdc
}
