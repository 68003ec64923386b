# One ECO round on the routed database: count the misses against the
# extracted parasitics and, when asked, repair them: first by swaps between
# threshold-voltage flavours, which keep every wire (flow/vt_swap.tcl);
# then, if misses remain, by repair_design and repair_timing, legalizing
# only the changed cells, taking out the wires of every net whose pins
# changed and routing those nets globally. The number of nets to route
# again goes to the file CHANGED (0 after swaps alone). The detailed route follows in a session of its
# own (flow/eco_route.tcl), so that the router never shares its memory with
# the timer's.
set ::flow_corners 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/hold_fix.tcl
source [file dirname [info script]]/vt_swap.tcl
source [file dirname [info script]]/eco_edit.tcl
read_db $::env(ODB_IN)
stage_setup
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
free_scan_enable
set_false_path -setup -from [get_ports scan_in*]
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

set block [ord::get_db_block]

# Endpoints that miss setup or hold at either corner, pins over their slew
# or capacitance limit, and endpoints that meet hold by less than
# HOLD_MARGIN_PS (thin). The misses fail the stage; the thin endpoints are
# repaired in the repair rounds and counted, since timing at the
# integrating level reads hold inside a block a few picoseconds worse than
# the block alone does (see doc/integration.rst)
proc count_misses {} {
  set setup [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]]
  set hold [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]]
  set below [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                        -slack_max [expr {$::env(HOLD_MARGIN_PS) - 0.001}]]]
  tee -quiet -variable checks {report_check_types -max_slew -max_capacitance -violators}
  set electrical [regexp -all -line {\(VIOLATED\)$} $checks]
  list $setup $hold $electrical [expr {$below - $hold}]
}

# Pins over their slew or capacitance limit in the extracted parasitics get
# a repeater. repair_design judges a net by its own wire estimate, which
# reads a routed detour short: on the build of 190d79c it left the same 7
# pins over in each round, the far scan-enable pins of leaf clock gates on
# a net of 50 loads that spans 80 um from its BUFx24. The loads that are
# over get a buffer of their own halfway between the driver and their
# centroid, so that both wires are about half as long; a net whose driver
# is over gets one at the centroid of all its loads. Clock nets are counted
# and left to the tree.
proc buffer_violating_nets {cell} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  tee -quiet -variable checks {report_check_types -max_slew -max_capacitance -violators}
  set nets {}
  set clock 0
  foreach line [split $checks \n] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      utl::error FLW 26 "ECO slew repair: no pin or port $name in the report line '$line'"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "CLOCK"} {
      incr clock
      utl::warn FLW 27 "ECO slew repair: $name is on the clock net [$net getName], left to the tree"
      continue
    }
    set key [$net getName]
    if {![dict exists $nets $key]} {
      dict set nets $key {}
    }
    if {[get_property $pin direction] eq "input"} {
      dict lappend nets $key [get_full_name $pin]
    } else {
      dict set nets $key driver
    }
  }
  set added 0
  dict for {name over} $nets {
    set net [$block findNet $name]
    set driver {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        utl::error FLW 28 "ECO slew repair: [[$iterm getInst] getName] on net $name is not placed"
      }
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [list $x $y]
      } else {
        lappend xs $x
        lappend ys $y
      }
    }
    set buffer eco_slew_$::env(ROUND)_$added
    set wire eco_slew_net_$::env(ROUND)_$added
    if {[lsearch -exact $over driver] >= 0 || ![llength $driver]} {
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      insert_buffer -buffer_cell $cell -net [get_nets $name] -location $location \
        -buffer_name $buffer -net_name $wire
      set what "all [llength $xs] loads"
    } else {
      set xs {}
      set ys {}
      foreach pin $over {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
      }
      lassign $driver x0 y0
      set x [expr {($x0 + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0}]
      set y [expr {($y0 + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0}]
      set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $over] -location $location \
        -buffer_name $buffer -net_name $wire
      set what "[llength $over] loads over the limit"
    }
    utl::report "ECO slew repair: net $name, $what, buffered by $buffer at ([format %.2f [lindex $location 0]], [format %.2f [lindex $location 1]]) um"
    incr added
  }
  utl::report "ECO slew repair: $added nets buffered, $clock clock pins left"
  return $added
}

set misses [count_misses]
lassign $misses setup hold electrical thin
utl::report "ECO round $::env(ROUND), before repair: $setup setup, $hold hold and $electrical slew or capacitance misses, $thin endpoints under the hold margin of $::env(HOLD_MARGIN_PS) ps"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_hold_cells "routing and [expr {$::env(ROUND)}] ECO rounds"
set out [open $::env(MISSES) w]
puts $out $misses
close $out

if {!$::env(REPAIR) || [tcl::mathop::+ {*}$misses] == 0} {
  exit
}

proc write_changed {count} {
  set out [open $::env(CHANGED) w]
  puts $out $count
  close $out
}

# Swaps first: a round that they settle needs no routing
set swaps [vt_repair hold $::env(VT_SWAP_GUARD_PS) 10 $::env(HOLD_MARGIN_PS)]
incr swaps [vt_repair setup $::env(VT_SWAP_GUARD_PS) 10]
lassign [count_misses] setup hold electrical thin
utl::report "ECO round $::env(ROUND), after $swaps Vt swaps: $setup setup, $hold hold and $electrical slew or capacitance misses, $thin endpoints under the hold margin"
if {$setup + $hold + $electrical + $thin == 0} {
  report_worst_slack -max
  report_worst_slack -min
  write_db $::env(ODB)
  write_changed 0
  exit
}

set masters [cell_masters]
set before [net_states]

remove_fillers
global_route -start_incremental
# Pin swaps, gate clones and removed buffers change a net's pins without a
# new cell on it; the net comparison below catches them all the same
# Only the kinds that still miss are repaired, so that a round with slew
# misses alone adds no hold buffers to the cells that the router must reach
if {$electrical} {
  buffer_violating_nets $::env(ECO_SLEW_BUFFER)
  repair_design
}
if {$setup} {
  repair_timing -setup -repair_tns 100
}
if {$hold || $thin} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 5
}

set moved [legalize_changed $masters]
set changed [unroute_changed $before]
utl::report "ECO round $::env(ROUND): $moved new or resized cells, $changed nets to route again"
global_route -end_incremental
report_hold_cells "ECO round $::env(ROUND)'s repair"
write_db $::env(ODB)
write_changed $changed
