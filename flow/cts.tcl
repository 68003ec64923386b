# Clock tree: root gate at the core centre, a clock gate over every cluster
# of registers, the tree built down to those gates, scan chains by leaf, then
# timing repair against the propagated clocks at both corners
set ::flow_corners 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_leaves.tcl
source [file dirname [info script]]/hold_fix.tcl
read_db $::env(ODB_IN)
stage_setup
# Free sites beside every cell, for pin access on M1 and M2
set_placement_padding -global -left $::env(CELL_PAD_SITES) -right $::env(CELL_PAD_SITES)
read_constraints $::env(FUNC_SDC)
free_scan_enable

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root gate at the core centre
# The main tree then starts midway between the bank groups, and the
# always-on branch is only the run from the south pin up to the gate. The
# register that drives its enable sits beside it.
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
set root_gate [$block findInst u_root_gate.u_cell]
$root_gate swapMaster [[ord::get_db] findMaster $::env(CTS_ROOT_GATE)]
$root_gate setLocation $core_x $core_y
set enable_register [[[$root_gate findITerm ENA] getNet] getFirstOutput]
[$enable_register getInst] setLocation [expr {$core_x - 2 * $dbu}] $core_y

# SRAM clock pins off the tree
# The tree builder would put the ten macros on a tree of their own. They are
# hung on the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
  }
}

# Leaf gates
# The stock builder balanced the registers without a gate against the 799
# gated groups with a chain of eight buffers, which tracked the gates
# differently at each corner, and hung two buffer levels under every gate.
# Every register now sits right under a gate of its own cluster, and the
# tree is built down to the gates.
split_clock_gates $root_gate $::env(CTS_LEAF_GATE) $::env(CTS_LEAF_SIZE) [expr {$::env(CTS_LEAF_SPAN_UM) * $dbu}]

# Enable and test-enable nets of the copies
# Each copy takes its gate's enable and test enable, so those nets now
# reach every cluster (the root gate's enable 283 pins from one inverter).
# They are buffered before the tree is built.
estimate_parasitics -placement
repair_design
detailed_placement

# Tree down to the gates
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -clk_nets {core_clk core_gclk ring_clk}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
size_leaf_gates $root_gate $::env(CTS_LEAF_GATES) $::env(CTS_LEAF_DELAY_PS) 5.0 4

# Always-on registers
# The builder takes the root gate for a plain sink, so the registers ahead
# of it would arrive a whole tree early. They are delayed to the mean of the
# registers under the root gate's own leaf gates.
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_root_gate_leaf* [$inst getName]]} {
    set total [expr {$total + [mean_sink_arrival [[$inst findITerm GCLK] getNet] arrival_max_rise]}]
    incr count
  }
}
balance_always_on [[$block findBTerm core_clk] getNet] $root_gate $::env(CTS_ALWAYS_ON_BUFFER) [expr {$total / $count}] $::env(CTS_ALWAYS_ON_STEP_PS)

# SRAM clocks, ahead of their input registers
# Each macro is clocked through a buffer of its own at the pin, from a tree
# node some buffers above the input of the leaf buffer nearest that pin
# (CTS_SRAM_TREE_LEVELS, by macro). The registers around the macro sit one
# leaf buffer, one leaf gate and those levels below that node, so the macro
# sees the edge earlier by about that much.
# The banks go two levels up, which covers their 50 ps hold on the inputs:
# every path into and out of a bank had over 250 ps of setup slack at SS
# (build of 090c029), and there 4,790 of the 7,323 hold cells delayed the
# banks' write data with the banks clocked from the leaf buffer's input.
# The mesh macros stay there, since their write data comes straight from
# the AXI beat and missed setup by 41 ps at global route two levels up.
# Traced through the register behind the first address bit instead, four
# banks shared one node 150 um from some of them, and their clocks came 80
# to 140 ps late at FF.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_core_gclk [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
foreach pin $macro_pins {
  set macro [$pin getInst]
  set box [$pin getBBox]
  set nearest ""
  set best 0
  foreach leaf $leaf_buffers {
    lassign [center_of $leaf] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer of the main tree found for [$macro getName]"
  }
  set node [[$nearest findITerm A] getNet]
  set levels [dict get $::env(CTS_SRAM_TREE_LEVELS) [[$macro getMaster] getName]]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$node getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      error "no tree buffer $level levels above [$nearest getName] for [$macro getName]"
    }
    set node [[[$driver getInst] findITerm A] getNet]
  }
  set name [string map {. _ [ _ ] _ \\ ""} [$macro getName]]
  set clock_net [odb::dbNet_create $block clknet_${name}]
  $clock_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_${name}]
  [$buffer findITerm A] connect $node
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  $buffer setLocation [expr {[$box xMin] - 3 * $dbu}] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::report [format "%s/clk from %s, %d levels above the input of %s %.1f um away" [$macro getName] \
    [$node getName] $levels [$nearest getName] [expr {double($best) / $dbu}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Scan chains by leaf gate
restitch_chains $::env(REPORTS)/scan_chains.txt $::env(REPORTS)/scan_chains_cts.txt

write_db $::env(BUILD)/5_cts_tree.odb

# Constraints again, with clock latencies from the tree
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Hold misses by kind before repair, at the fast corner
set shift 0
set functional 0
foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 0] {
  if {[string match */SI [get_full_name [get_property $path endpoint]]]} {
    incr shift
  } else {
    incr functional
  }
}
utl::report "Hold misses before repair: $shift shift paths, $functional functional"

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_hold_cells "the clock tree"

write_db $::env(ODB)
