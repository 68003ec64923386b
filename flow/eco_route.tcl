# Detailed routing of the nets that an ECO round changed, on the otherwise
# routed database, then decap and filler as in the route stage
source [file dirname [info script]]/common.tcl
read_db $::env(ODB_IN)
stage_setup
set block [ord::get_db_block]

# The router can stop on a pin that it finds no access point for, on nets
# that the round did not touch: that net's wires are taken out too and the
# router runs again, at most three times
for {set try 1} {1} {incr try} {
  if {![catch {detailed_route -output_drc $::env(DRC_REPORT) -verbose 1} message]} {
    break
  }
  if {$try == 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    error "router run $try: $message"
  }
  if {[string match PIN/* $pin]} {
    set net [[$block findBTerm [string range $pin 4 end]] getNet]
  } else {
    set net [[$block findITerm $pin] getNet]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  utl::report "No access point for $pin: wires of [$net getName] taken out, router again"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ODB)
if {![design_is_routed]} {
  error "unrouted nets remain"
}
