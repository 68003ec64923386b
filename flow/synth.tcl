# Synthesis of ldc for ASAP7 at the slow corner
yosys -import

set top $::env(DESIGN_TOP)
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(SLOW_LIBS) {
  lappend liberty -liberty $lib
}

# Cells and macros as black boxes
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

read_slang --top $top {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# Generic synthesis with Sklansky adders and Booth multipliers. Sklansky's
# prefix tree has Kogge-Stone's depth with fewer cells. With the mapping
# below, the RTL of 9f9f452 took 19,134 um2 of cells (LEF area, as the
# utilization check counts it) against 19,257 with Kogge-Stone adders and
# 19,140 with Brent-Kung's deeper tree, where 52% starting utilization in
# the fixed outline allows 19,167. Placement's repair took the worst slack
# of either to within 4 ps of zero, from -199 ps with Sklansky adders and
# this mapping and -47 ps with Kogge-Stone and ABC's own script, both on
# 40-bit address sums.
synth -top $top -flatten -noabc -booth -extra-map +/choices/sklansky.v
opt_clean -purge

# Clock gates on register enables. A register whose synchronous reset has
# priority over its enable is first rewritten as an enable register with
# enable | reset, so its gate opens during reset and the reset still lands.
# Only the reset synchronizers keep an asynchronous reset.
dfflegalize -cell {$_DFF_P_} x -cell {$_DFFE_PP_} x -cell {$_DFF_PN?_} x
opt_merge
opt_clean
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Inferred gates open in scan shift like the gates in the RTL
foreach gate [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)] {
  set name [lindex [split $gate /] end]
  if {[string match {*clockgate*} $name]} {
    connect -port $name SE scan_en
  }
}

# Flops keep the names of their registers
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt

# Mapping to LVT, RVT and SLVT cells for delay. The script is ABC's own
# for a delay target, less its register retiming (there are no registers in
# what ABC sees), with the full choice computation (&dch without -f) and
# eight area-flow rounds in the mapper (&nf -F 8, against four): on the RTL
# of 9f9f452 with Sklansky adders, 19,134 um2 of cells against 19,188 with
# ABC's own script, at the same delay target.
set abc_script [file rootname $::env(NETLIST)].abc
set script [open $abc_script w]
puts $script [join {
  strash {&get -n} {&fraig -x} {&put} scorr dc2 dretime strash {&get -n}
  {&dch} {&nf -F 8 {D}} {&put}
} \n]
close $script
abc -D $::env(CLOCK_PERIOD_PS) -script $abc_script {*}$liberty {*}$dont_use
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $::env(TIE_CELLS) 0 1] -locell {*}[lrange $::env(TIE_CELLS) 2 3]
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -o $::env(REPORT_DIR)/synth_stat.txt stat {*}$liberty -liberty [lindex $::env(MACRO_LIBS) 0] -liberty [lindex $::env(MACRO_LIBS) 1]
write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
