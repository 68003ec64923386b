# Bad input for clock_tree.tcl: the clock pin of one main-tree register moved
# onto the net of the core_clk port, in memory only, as if the tree builder
# had missed that register
set net [[[$block findInst u_root_gate.u_cell] findITerm GCLK] getNet]
set register ""
while {$register eq ""} {
  set next ""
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
    if {$next eq "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set next [$output getNet]
    }
  }
  set net $next
}
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm core_clk] getNet]
puts "case: [$register getName]/CLK moved onto the core_clk port net"
