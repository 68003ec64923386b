# Cell models and flop probes for the scan shift simulation of a netlist
#   tclsh netlist.tcl NETLIST DIR
lassign $argv netlist dir

set file [open $netlist]
set ports 0
set flops {}
set cells {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*input\s+\[(\d+):0\]\s+scan_in;} $line -> msb]} {
    set ports [expr {$msb + 1}]
  } elseif {[regexp {^ (\S+) (\S+) +\(} $line -> master inst]} {
    if {[string match SDFH* $master]} {
      lappend flops [string trimleft $inst \\]
    }
    if {[regexp {^(SDFH|DFFASRHQN|ICG)x\w+_ASAP7_75t_\w+$} $master]} {
      dict set cells $master 1
    }
  }
}
close $file
if {$ports == 0 || [llength $flops] == 0} {
  puts "$netlist has no scan_in port or no scan flop"
  exit 1
}

# One module for each sequential cell that the netlist uses
set models [open $dir/scan_cells.v w]
foreach master [lsort [dict keys $cells]] {
  switch -glob $master {
    SDFH* {
      puts $models "module $master (input CLK, D, SE, SI, output QN);"
      puts $models "  ldc_scan_flop model (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));"
    }
    DFFASRHQN* {
      puts $models "module $master (input CLK, D, RESETN, SETN, output QN);"
      puts $models "  ldc_scan_reset_flop model (.CLK(CLK), .D(D), .RESETN(RESETN), .SETN(SETN), .QN(QN));"
    }
    ICG* {
      puts $models "module $master (input CLK, ENA, SE, output GCLK);"
      puts $models "  ldc_scan_clock_gate model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
    }
  }
  puts $models "endmodule"
}
close $models

# Every scan flop's QN, read only when the testbench samples them. A
# continuous assignment per bit would make Icarus slow to compile.
set header [open $dir/scan_design.svh w]
puts $header "localparam int SCAN_PORTS = $ports;"
puts $header "localparam int FLOPS = [llength $flops];"
puts $header "logic \[FLOPS-1:0\] state;"
puts $header "task automatic sample_state();"
set index 0
foreach flop $flops {
  puts $header "  state\[$index\] = dut.\\$flop .QN;"
  incr index
}
puts $header "endtask"
close $header

set list [open $dir/flops.txt w]
puts $list [join $flops \n]
close $list
puts "netlist: [llength $flops] scan flops, $ports scan ports, [dict size $cells] sequential cell types"
