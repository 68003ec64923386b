# Detailed routing
source [file dirname [info script]]/common.tcl
read_db $::env(ODB_IN)
stage_setup

# Decap and filler before detailed routing, so that the router sees them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The violations of every pass go to a report of their own, so that a run
# stopped early still shows where its markers lie
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $::env(REPORTS)/antenna.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $::env(ODB)
