# Clock tree: root gate at the core centre, SRAM clocks on the register tree,
# then timing repair against the propagated clocks at both corners
set ::flow_corners 1
source [file dirname [info script]]/common.tcl
read_db $::env(ODB_IN)
stage_setup
read_constraints $::env(FUNC_SDC)
free_scan_enable

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root gate at the core centre
# The main tree then starts midway between the bank groups, and the
# always-on branch is only the run from the south pin up to the gate.
set core [$block getCoreArea]
set root_gate [$block findInst u_root_gate.u_cell]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
$root_gate setLocation $core_x $core_y
$root_gate setPlacementStatus PLACED

# SRAM clock pins off the tree
# The tree builder would put the ten macros on a tree of their own, clocked
# well before the registers that feed them. They are hung on the register
# tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins $pin [$pin getNet]
    $pin disconnect
  }
}

set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets

# SRAM clock pins onto the leaf nets of their own tree
# Each macro takes the leaf net of the nearest register that is clocked from
# the same gate, with no other gate on the way.
proc clock_gate_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

foreach {pin old_net} $macro_pins {
  set macro [$pin getInst]
  set gate [clock_gate_of $old_net]
  set macro_box [$pin getBBox]
  set pin_x [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
  set pin_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  set checked {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set net_name [$net getName]
    if {![dict exists $checked $net_name]} {
      dict set checked $net_name [expr {[clock_gate_of $net] eq $gate}]
    }
    if {[dict get $checked $net_name]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf net found for [$macro getName]"
  }
  $pin connect $best
  utl::report "[$macro getName]/clk on [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

set_propagated_clock [all_clocks]
repair_clock_nets
estimate_parasitics -placement
detailed_placement

write_db $::env(BUILD)/5_cts_tree.odb

# Constraints again, with clock latencies from the tree
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(ODB)
