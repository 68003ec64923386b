# Clock tree: root gate at the core centre, SRAM clocks on the register tree,
# then timing repair against the propagated clocks at both corners
set ::flow_corners 1
source [file dirname [info script]]/common.tcl
read_db $::env(ODB_IN)
stage_setup
# Free sites beside every cell, for pin access on M1 and M2
set_placement_padding -global -left $::env(CELL_PAD_SITES) -right $::env(CELL_PAD_SITES)
read_constraints $::env(FUNC_SDC)
free_scan_enable

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gates in LVT
# Every gated register's clock passes a gate, so the faster gates take tens
# of picoseconds off the insertion delay, and their shorter setup eases the
# root gate's enable.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx\d+)_ASAP7_75t_R$} $master -> drive]} {
    $inst swapMaster [[ord::get_db] findMaster ${drive}_ASAP7_75t_L]
  }
}

# Root gate at the core centre, with the register that drives its enable
# beside it. The main tree then starts midway between the bank groups, and
# the always-on branch is only the run from the south pin up to the gate.
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
set root_gate [$block findInst u_root_gate.u_cell]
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

set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets

# SRAM clocks, a few stages ahead of their input registers
# Each macro is clocked from the tree node three cells above the register
# that drives its first address bit, through a buffer of its own at the
# pin. The macro then sees the edge a little before that register does,
# which covers the macro's 50 ps hold on all its inputs without hold
# buffers, and gives its read path the same time back.
set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
foreach pin $macro_pins {
  set macro [$pin getInst]
  set net [[$macro findITerm {addr_in[0]}] getNet]
  set register ""
  for {set depth 0} {$depth < 8 && $register eq ""} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] isSequential]} {
      set register $driver
    } else {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          break
        }
      }
    }
  }
  if {$register eq ""} {
    error "no register found behind [$macro getName]/addr_in\[0\]"
  }
  set node [[$register findITerm CLK] getNet]
  for {set stage 0} {$stage < 3} {incr stage} {
    set driver [[$node getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set node [$input getNet]
  }
  set name [string map {. _ [ _ ] _ \\ ""} [$macro getName]]
  set clock_net [odb::dbNet_create $block clknet_${name}]
  $clock_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_${name}]
  [$buffer findITerm A] connect $node
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  set box [$pin getBBox]
  $buffer setLocation [expr {[$box xMin] - 3 * $dbu}] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::report "[$macro getName]/clk from [$node getName], three cells above [$register getName]"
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
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(ODB)
