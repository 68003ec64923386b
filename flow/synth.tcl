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

# Generic synthesis with fast adders and Booth multipliers
synth -top $top -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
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

# Mapping to LVT, RVT and SLVT cells for delay
abc -D $::env(CLOCK_PERIOD_PS) {*}$liberty {*}$dont_use
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $::env(TIE_CELLS) 0 1] -locell {*}[lrange $::env(TIE_CELLS) 2 3]
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -o $::env(REPORT_DIR)/synth_stat.txt stat {*}$liberty -liberty [lindex $::env(MACRO_LIBS) 0] -liberty [lindex $::env(MACRO_LIBS) 1]
write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
