# ldc functional mode, times in ps and capacitances in fF

# core_clk, 1.2 GHz
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk, 100 MHz, asynchronous to core_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 250 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use outside test
set_case_analysis 0 [get_ports scan_mode]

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

# AXI read master
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_outside -max 375 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 375 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Pixel stream
set pixel_inputs [get_ports pix_ready]
set pixel_outputs [get_ports {pix_valid pix_data* pix_sof pix_eol}]
set_input_delay {*}$core_outside -max 330 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 330 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

# Configuration ring
set ring_inputs [get_ports {cfg_in_valid cfg_in_data*}]
set ring_outputs [get_ports {cfg_out_valid cfg_out_data*}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Test ports. Scan chains 0 to 37 shift on core_clk and 38 and 39 on
# ring_clk, so each chain's ports are timed against its own clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$core_outside -max 330 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 330 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set ring_scan_inputs [get_ports {scan_in[38] scan_in[39]}]
set ring_scan_outputs [get_ports {scan_out[38] scan_out[39]}]
set_input_delay {*}$ring_outside -max 330 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 330 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# Resets are asserted asynchronously, into the reset synchronizers and the
# gates that hold the port handshakes low. They count from their pins, and
# each is bounded by one period of its domain.
# Their delays count from the clocks' ideal edges, since each bound below
# ignores clock latency and a reference pin's latency would count on one side.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# core_rst_n: bounded by one core period
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n: asynchronous, so no hold check
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n: bounded by one ring period
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n: asynchronous, so no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# Clock-domain crossings. The handshake samples crossing data at least two
# destination cycles after its request, so one core period bounds every
# crossing path. Hold is not checked, since the clocks have no fixed phase.

# core_clk to ring_clk: bounded by one core period
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core_clk to ring_clk: no hold check between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ring_clk to core_clk: bounded by one core period
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring_clk to core_clk: no hold check between unrelated clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
