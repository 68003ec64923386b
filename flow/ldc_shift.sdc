# ldc scan shift, both clock ports at 100 MHz, times in ps and capacitances in fF

# core_clk and ring_clk from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 250 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 250 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Shift: scan_en opens every clock gate and selects scan-in
set_case_analysis 1 [get_ports scan_en]
# Test mode: the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they carry a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports -filter "direction == output" m_axi_*]
set_load 5 [get_ports -filter "direction == output" {pix_* cfg_* scan_out*}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Every port has half the shift period on the far side. Scan chains 0 to 37
# shift on core_clk and 38 and 39 on ring_clk, and each chain's ports are
# timed against its own clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast
                                    pix_ready scan_en scan_mode} $core_scan_in]]
set core_outputs [get_ports [concat {m_axi_arvalid m_axi_araddr* m_axi_arid* m_axi_arlen* m_axi_arsize*
                                     m_axi_arburst* m_axi_arcache* m_axi_arprot* m_axi_rready
                                     pix_valid pix_data* pix_sof pix_eol} $core_scan_out]]
set ring_inputs [get_ports {cfg_in_valid cfg_in_data* scan_in[38] scan_in[39]}]
set ring_outputs [get_ports {cfg_out_valid cfg_out_data* scan_out[38] scan_out[39]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets are asserted asynchronously, straight to the registers in test
# mode and to the gates that hold the port handshakes low. They count from
# their pins, and each is bounded by one shift period.
# Their delays count from the clocks' ideal edges, since each bound below
# ignores clock latency and a reference pin's latency would count on one side.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# core_rst_n: bounded by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n: asynchronous, so no hold check
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n: bounded by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n: asynchronous, so no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# Clock-domain crossings. Each chain stays in one domain, so shift moves no
# data between the clocks. Functional crossing paths keep a bound of one
# shift period, and hold is not checked, since the clocks have no fixed phase.

# core_clk to ring_clk: bounded by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core_clk to ring_clk: no hold check between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ring_clk to core_clk: bounded by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring_clk to core_clk: no hold check between unrelated clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
