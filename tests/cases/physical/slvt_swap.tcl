# Bad input for vt_mix.tcl: LVT logic cells swapped to their SLVT twins until
# 40% of the standard cells are SLVT, in memory only
set db [ord::get_db]
set insts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(\w+)_ASAP7_75t_L$} $name -> base]} {
    lappend insts $inst $base
  }
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr total
  }
}
set wanted [expr {int(0.40 * $total)}]
set swapped 0
foreach {inst base} $insts {
  if {$swapped >= $wanted} {
    break
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "case: $swapped LVT cells swapped to SLVT"
