# Detailed routing
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/router_grid.tcl
read_db $::env(ODB_IN)
stage_setup
router_gcell_grid

# The violations of every pass go to a report of their own, so that a run
# stopped early still shows where its markers lie
# ROUTE_END_ITER bounds the router's passes, so that a run ends with a
# database (and its remaining violations) inside a known time
set route_args [list -output_drc $::env(REPORTS)/route_drc.rpt -drc_report_iter_step 1 -verbose 1]
if {$::env(ROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS)/antenna.rpt

# Decap and filler after detailed routing, as the platform's own flow
# places them. Signals route from M2 up, and the router's M1 stays on the
# pins of the cells it reaches. Placed before, they added about 300,000
# instances to the router's database.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
# The database is written before the open-net check, so that a route that
# leaves nets open can still be read; the stage then fails all the same
write_db $::env(ODB)
if {![design_is_routed]} {
  error "unrouted nets remain"
}
