# Repair by threshold-voltage swaps, which keep every wire
#
# Each ASAP7 cell comes in three flavours (SLVT, LVT, RVT) whose pins and
# routing-layer obstructions are the same shapes at the same places; they
# differ only in their implant layers. A swap between flavours therefore
# changes delays without a new wire, so an ECO round made of swaps alone
# needs no detailed routing. vt_same_shapes checks that for every swap.

# Flavours from the fastest to the slowest, by the suffix of the names
set ::vt_order {SL L R}

proc vt_flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

# The twin one step slower (step 1) or faster (step -1), or "" when there is
# none or it is barred from use
proc vt_twin {master_name step} {
  set flavour [vt_flavour $master_name]
  if {$flavour eq ""} {
    return ""
  }
  set index [expr {[lsearch -exact $::vt_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return ""
  }
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name _ASAP7_75t_[lindex $::vt_order $index] twin
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  return $twin
}

# Pins and obstructions on routing and cut layers, with the outline
proc vt_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list OBS [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
                      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  list [$master getWidth] [$master getHeight] [lsort $shapes]
}

proc vt_same_shapes {a b} {
  set db [ord::get_db]
  expr {[vt_shapes [$db findMaster $a]] eq [vt_shapes [$db findMaster $b]]}
}

# A cell on a data path that may change flavour: a standard cell with a
# flavour, not a clock gate (its output is a clock)
proc vt_swappable {master} {
  expr {[vt_flavour $master] ne "" && ![string match ICG* $master]}
}

proc vt_pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    return 1e6
  }
  return $slack
}

# Swaps along failing paths. kind is "hold" (cells become slower, where the
# setup slack at their output stays above guard_ps) or "setup" (faster,
# where the hold slack stays above guard_ps). A path fails below target_ps
# of slack (0 unless given). Each round swaps at most one cell on each
# failing path, the one with the most room, and times again.
# Returns the number of swaps.
proc vt_repair {kind guard_ps max_rounds {target_ps 0}} {
  if {$kind eq "hold"} {
    set delay min
    set step 1
    set other max
  } else {
    set delay max
    set step -1
    set other min
  }
  set swaps 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max [expr {$target_ps - 0.001}]]
    if {![llength $ends]} {
      break
    }
    # The paths' output pins first (network objects, which stay valid until
    # an edit), since a slack query invalidates the paths found
    set path_pins {}
    foreach end $ends {
      set pins {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          lappend pins $pin
        }
      }
      lappend path_pins $pins
    }
    set count [llength $ends]
    unset ends
    # Then choose on every path, before any edit
    set picks {}
    foreach pins $path_pins {
      set best ""
      set best_room $guard_ps
      foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $picks $name] || ![vt_swappable $master] || [vt_twin $master $step] eq ""} {
          continue
        }
        set room [vt_pin_slack $pin $other]
        if {$room > $best_room} {
          set best [list $inst $cell]
          set best_room $room
        }
      }
      if {$best ne ""} {
        dict set picks [[lindex $best 0] getName] $best
      }
    }
    set round_swaps 0
    dict for {name pick} $picks {
      lassign $pick inst cell
      set master [[$inst getMaster] getName]
      set twin [vt_twin $master $step]
      if {![vt_same_shapes $master $twin]} {
        utl::error FLW 22 "$master and $twin differ in pins or obstructions"
      }
      # Every corner has the cell: its first library names it
      replace_cell $cell [lindex [get_lib_cells $twin] 0]
      incr round_swaps
    }
    utl::report "Vt swaps for $kind, round $round: $count endpoints, $round_swaps swaps"
    if {!$round_swaps} {
      break
    }
    incr swaps $round_swaps
  }
  return $swaps
}

# Clock skew trim by the flavour of the leaf clock gates and the clock
# buffers above them
#
# On the routed and extracted tree of the build of 67e2bdc the main tree's
# registers spread 87.4 ps at SS (424.0 to 511.4 ps) against the design
# goal of 83.3 ps: 18 leaf gates under a few late leaf buffers made the
# late tail and three gates the early one, each within 2 ps across its own
# registers. A gate's flavour moves all its registers together, and no
# wire changes. Each round takes the window of goal_ps around the middle
# of the registers' spread at SS, makes every gate whose registers end
# after it one flavour faster and every gate whose registers start before
# it one flavour slower, each gate in one direction only, and times again.
# A gate that has no flavour left that way hands the step to the first
# clock buffer above it that can take it: the buffer is swapped and timed,
# and kept only if every clock pin under it stays inside the window. On
# the route of the build of eeee31e the gates alone stopped at 84.8 ps
# (422.5 to 507.4 ps), the earliest gates already RVT and the latest ones
# SLVT. On the route of e503a22 they stopped at 90.2 ps (400.8 to 491.0
# ps), and a first form of the buffer step, which took a buffer only when
# all its clock pins lay on the gate's side of the middle, found none,
# since the earliest gates hang from the tree's last shared buffers; with
# the step tried and timed the spread fell to 78.0 ps in six rounds.
# Returns the number of swaps.

# Leaf gates of the main tree: the clock gates that the root gate's output
# reaches through buffers and inverters, with the clock pins under each
proc vt_main_leaf_gates {root_gate_name} {
  set root [get_cells $root_gate_name]
  if {[llength $root] != 1} {
    utl::error FLW 23 "no root clock gate $root_gate_name"
  }
  set gates {}
  set nets [list [get_nets -of_objects [get_pins -of_objects $root -filter "direction==output"]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set output [get_pins -of_objects $cell -filter "direction==output"]
      if {[string match ICG* $master]} {
        set sinks [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
        lappend gates [list $cell $sinks]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master] && [llength $output] == 1 && [llength [get_nets -quiet -of_objects $output]]} {
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
  return $gates
}

# Earliest and latest arrival over a gate's clock pins: arrival_max_rise
# reads the slow corner, arrival_min_rise the fast one
proc vt_gate_arrivals {sinks property} {
  set low 1e9
  set high -1e9
  foreach pin $sinks {
    set arrival [get_property $pin $property]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  list $low $high
}

proc vt_tree_spread {gates property} {
  set low 1e9
  set high -1e9
  foreach gate $gates {
    lassign [vt_gate_arrivals [lindex $gate 1] $property] gate_low gate_high
    set low [expr {min($low, $gate_low)}]
    set high [expr {max($high, $gate_high)}]
  }
  list $low $high
}

proc vt_trim_clock_skew {root_gate_name goal_ps max_rounds} {
  set gates [vt_main_leaf_gates $root_gate_name]
  if {![llength $gates]} {
    utl::error FLW 24 "no leaf clock gate under $root_gate_name"
  }
  set moved {}
  set swaps 0
  for {set round 0} {$round <= $max_rounds} {incr round} {
    lassign [vt_tree_spread $gates arrival_max_rise] low high
    lassign [vt_tree_spread $gates arrival_min_rise] fast_low fast_high
    utl::report [format "Clock skew trim, round %d: %d leaf gates, registers %.1f to %.1f ps at SS (spread %.1f), %.1f to %.1f ps at FF (spread %.1f)" \
                   $round [llength $gates] $low $high [expr {$high - $low}] $fast_low $fast_high [expr {$fast_high - $fast_low}]]
    if {$high - $low <= $goal_ps || $round == $max_rounds} {
      break
    }
    set middle [expr {($high + $low) / 2.0}]
    set picks {}
    set picked {}
    foreach gate $gates {
      lassign $gate cell sinks
      lassign [vt_gate_arrivals $sinks arrival_max_rise] gate_low gate_high
      set name [get_full_name $cell]
      if {$gate_high > $middle + $goal_ps / 2.0} {
        set step -1
      } elseif {$gate_low < $middle - $goal_ps / 2.0} {
        set step 1
      } else {
        continue
      }
      if {[dict exists $moved $name] && [dict get $moved $name] != $step} {
        continue
      }
      set master [get_property $cell ref_name]
      set twin [vt_twin $master $step]
      if {$twin eq ""} {
        # The gate has no flavour left that way: the first clock buffer
        # above it that can take the step without moving any clock pin
        # under it out of the window takes it instead (tried and timed
        # there, so it is already swapped)
        set pick [vt_trim_buffer_above $cell $step \
                    [expr {$middle - $goal_ps / 2.0}] [expr {$middle + $goal_ps / 2.0}] $moved $picked]
        if {[llength $pick]} {
          lappend picks $pick
          lappend picked [lindex $pick 1]
        }
        continue
      }
      # Swapped at once, so that the buffers tried after it are timed
      # with it
      if {![vt_same_shapes $master $twin]} {
        utl::error FLW 25 "$master and $twin differ in pins or obstructions"
      }
      replace_cell $cell [lindex [get_lib_cells $twin] 0]
      lappend picks [list $cell $name $master $twin $step]
      lappend picked $name
    }
    foreach pick $picks {
      lassign $pick cell name master twin step
      dict set moved $name $step
      utl::report "Clock skew trim: $name $master -> $twin"
    }
    if {![llength $picks]} {
      break
    }
    incr swaps [llength $picks]
  }
  return $swaps
}

# The clock buffer that drives a cell's clock input
proc vt_clock_driver {cell} {
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  if {[string match ICG* [get_property $cell ref_name]]} {
    set inputs [get_pins [get_full_name $cell]/CLK]
  }
  foreach pin $inputs {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set driver_cell [get_cells -of_objects $driver]
      if {[regexp {^(BUF|CKINV|INV)} [get_property $driver_cell ref_name]]} {
        return $driver_cell
      }
    }
  }
  return ""
}

# Every clock pin under a buffer: through buffers, inverters and clock
# gates down to the registers and macros, buffers without a load (the
# tree's dummy loads) left out
proc vt_clock_pins_under {buffer} {
  set pins {}
  set nets [list [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        set output [get_pins -of_objects $cell -filter "direction==output"]
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} {
          lappend nets $next
        }
        continue
      }
      lappend pins $pin
    }
  }
  return $pins
}

# A step for the first buffer above a gate that can take it: a flavour to
# go to, not moved the other way before, not picked already this round,
# and, once swapped and timed, every clock pin under it still inside the
# window from window_low to window_high. A buffer that fails is swapped
# back and the one above it is tried. Returns the pick, already swapped, or
# an empty list.
proc vt_trim_buffer_above {gate step window_low window_high moved picked} {
  set buffer [vt_clock_driver $gate]
  while {$buffer ne ""} {
    set name [get_full_name $buffer]
    set master [get_property $buffer ref_name]
    if {$name eq "" || [string match u_root_gate* $name]} {
      return {}
    }
    set twin [vt_twin $master $step]
    if {$twin ne "" && $name ni $picked && !([dict exists $moved $name] && [dict get $moved $name] != $step)} {
      if {![vt_same_shapes $master $twin]} {
        utl::error FLW 26 "$master and $twin differ in pins or obstructions"
      }
      replace_cell $buffer [lindex [get_lib_cells $twin] 0]
      lassign [vt_gate_arrivals [vt_clock_pins_under $buffer] arrival_max_rise] under_low under_high
      if {($step > 0 && $under_high <= $window_high) || ($step < 0 && $under_low >= $window_low)} {
        return [list $buffer $name $master $twin $step]
      }
      replace_cell $buffer [lindex [get_lib_cells $master] 0]
    }
    set buffer [vt_clock_driver $buffer]
  }
  return {}
}
