# Repair on the routed database against extracted parasitics, in bounded rounds
set ::flow_corners 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/hold_fix.tcl
read_db $::env(ODB_IN)
stage_setup
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
free_scan_enable
set_false_path -setup -from [get_ports scan_in*]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set ::flow_dir [file dirname [info script]]
set spef $::env(BUILD)/5_3_eco.spef

# Extraction re-encodes the wires it reads without keeping their geometry
# (see flow/extract.tcl), so each round extracts a copy of the database in a
# session of its own and reads its SPEF here
proc extract {spef} {
  set copy [file rootname $spef].odb
  write_db $copy
  exec env ODB_IN=$copy SPEF=$spef openroad -no_init -no_splash -exit -threads $::env(ROUTE_CORES) \
    $::flow_dir/extract.tcl > [file rootname $spef].log 2>@1
  file delete $copy
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# The router can stop on a pin that it finds no access point for, on nets
# that the round did not touch: their wires are taken out too and the
# router runs again, at most three times
proc route_round {round} {
  global block
  for {set try 1} {1} {incr try} {
    if {![catch {detailed_route -output_drc $::env(REPORTS)/eco_drc_$round.rpt -verbose 1} message]} {
      return
    }
    if {$try == 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
      error "ECO round $round, router run $try: $message"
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
    utl::report "ECO round $round: no access point for $pin, wires of [$net getName] taken out, router again"
  }
}

# Misses of each kind at either corner
proc count_misses {} {
  set setup [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]]
  set hold [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]]
  tee -quiet -variable checks {report_check_types -max_slew -max_capacitance -violators}
  set electrical [regexp -all -line {\(VIOLATED\)$} $checks]
  list $setup $hold $electrical
}

# Where each cell stood, to find what a round changed
proc cell_states {} {
  global block
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

extract $spef
set misses [count_misses]
utl::report "ECO, before: [lindex $misses 0] setup, [lindex $misses 1] hold and [lindex $misses 2] slew or capacitance misses"
report_worst_slack -max
report_worst_slack -min

set round 0
while {[tcl::mathop::+ {*}$misses] > 0 && $round < $::env(ECO_ROUNDS)} {
  incr round
  set before [cell_states]
  remove_fillers
  global_route -start_incremental

  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 5

  # Only new and resized cells move in legalization
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend touched $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # The wires of every net on a changed cell are routed again
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "ECO round $round: [llength $touched] cells changed, [dict size $nets] nets to route again"
  global_route -end_incremental
  route_round $round

  # Decap and filler after routing, as in the route stage
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract $spef
  set misses [count_misses]
  utl::report "ECO round $round: [lindex $misses 0] setup, [lindex $misses 1] hold and [lindex $misses 2] slew or capacitance misses"
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_hold_cells "the ECO"
write_db $::env(ODB)

# Routing violations left by the last router run, the route stage's when no
# round ran
set drc_report [expr {$round ? "$::env(REPORTS)/eco_drc_$round.rpt" : "$::env(REPORTS)/route_drc.rpt"}]
if {![file exists $drc_report]} {
  error "no router report $drc_report"
}
set violations [regexp -all -line {^violation type:} [read [open $drc_report]]]
if {![design_is_routed] || $violations || [tcl::mathop::+ {*}$misses]} {
  error "after $round ECO rounds: [lindex $misses 0] setup, [lindex $misses 1] hold,\
 [lindex $misses 2] slew or capacitance misses and $violations routing violations remain"
}
