# Slew at the register clock pins of the routed database, at the typical
# corner against the extracted parasitics, where the specification bounds it.
# A leaf gate that sits far from one of its registers leaves a slow edge at
# that register however strong the gate is, since the wire dominates: on
# the route of 3385108 a gate placed at the centroid of five registers
# spread over 33 um gave 47 ps at its output and 103 ps at the farthest
# register 25 um away. The pins over CLOCK_PIN_SLEW_PS go to the file OVER,
# one line each: pin, slew in ps, driver pin. The flow's bound sits below
# the specification's limit, since the repair and the later rounds move
# wires; flow/clock_split.tcl repairs the pins listed.
# This session reads the typical libraries alone, so it does not source
# flow/common.tcl, which reads the slow ones.
suppress_message STA 1212
foreach lib [concat $::env(TYP_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set bound $::env(CLOCK_PIN_SLEW_PS)
set pins [all_registers -clock_pins]
if {![llength $pins]} {
  error "no register clock pins found"
}
set over {}
set worst 0.0
set worst_pin ""
# Slews read in the libraries' time unit, picoseconds for this kit
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $bound} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "[get_full_name $pin]: [llength $driver] driver pins on its net"
    }
    lappend over [list [get_full_name $pin] [format %.1f $slew] [get_full_name $driver]]
  }
}
set out [open $::env(OVER) w]
foreach item $over {
  puts $out [join $item \t]
}
close $out
foreach item $over {
  utl::report "Clock pin slew: [lindex $item 0] at [lindex $item 1] ps, driven by [lindex $item 2]"
}
utl::report "Clock pin slew at the typical corner: [llength $over] of [llength $pins] register clock pins over $bound ps,\
 worst [format %.1f $worst] ps at $worst_pin"
