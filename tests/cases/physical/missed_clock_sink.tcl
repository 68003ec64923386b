# Bad input for clock_tree.tcl: the clock pin of one main-tree register moved
# onto the net of the core_clk port, in memory only, as if the tree builder
# had missed that register
# The first register that a breadth-first walk from the root gate's output
# reaches through buffers and clock gates; branches that end in the tree
# builder's dummy loads are passed over
set queue [list [[[$block findInst u_root_gate.u_cell] findITerm GCLK] getNet]]
set register ""
while {$register eq "" && [llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      set register $inst
      break
    }
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend queue [$output getNet]
    }
  }
}
if {$register eq ""} {
  error "case: no register found below the root gate"
}
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm core_clk] getNet]
puts "case: [$register getName]/CLK moved onto the core_clk port net"
