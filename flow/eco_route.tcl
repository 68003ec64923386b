# Detailed routing of the nets that an ECO round changed, on the otherwise
# routed database, then decap and filler as in the route stage
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/router_grid.tcl
read_db $::env(ODB_IN)
stage_setup
set block [ord::get_db_block]

# The router can stop on a pin that it finds no access point for (DRT-1231),
# on a net that the round did not touch, and its error names only the code.
# flow/eco.sh then reads the pin from the log and runs this session again
# with that pin's net listed in UNROUTE_FILE: its wires are taken out here,
# so that the router lays the net anew.
if {[info exists ::env(UNROUTE_FILE)] && [file exists $::env(UNROUTE_FILE)]} {
  set file [open $::env(UNROUTE_FILE)]
  foreach pin [split [string trim [read $file]] \n] {
    if {[string match PIN/* $pin]} {
      set term [$block findBTerm [string range $pin 4 end]]
    } else {
      set term [$block findITerm $pin]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "no net on pin $pin"
    }
    set net [$term getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::report "Wires of [$net getName] taken out, since the router found no access point on $pin"
  }
  close $file
}
# The round's incremental global route wrote its own gcell grid again
router_gcell_grid
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ODB)
if {![design_is_routed]} {
  error "unrouted nets remain"
}
