// Scan shift of the ldc netlist: a random pattern into every chain at once.
// The testbench records the pattern, the scan outputs and, over the last
// cycles, every scan flop. check.tcl holds a chain file against the record.
`timescale 1ns / 1ps

module ldc_scan_tb;

  `include "scan_design.svh"

  localparam int PROBE_CYCLES = 32;

  logic                  core_clk;
  logic                  ring_clk;
  logic [SCAN_PORTS-1:0] scan_in;
  wire  [SCAN_PORTS-1:0] scan_out;

  // Functional inputs idle, resets released, shift mode
  ldc dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (),
    .m_axi_arid    (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_arcache (),
    .m_axi_arprot  (),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axi_rdata   (256'b0),
    .m_axi_rid     (4'b0),
    .m_axi_rresp   (2'b0),
    .m_axi_rlast   (1'b0),
    .pix_valid     (),
    .pix_ready     (1'b0),
    .pix_data      (),
    .pix_sof       (),
    .pix_eol       (),
    .cfg_in_valid  (1'b0),
    .cfg_in_data   (8'b0),
    .cfg_out_valid (),
    .cfg_out_data  (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at 100 MHz
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
  end

  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  // Record
  // Line k holds the word that clock edge k shifts in, then scan_out after
  // that edge, both with port 0 last. The state lines give every scan flop's
  // QN after edge k, in the order of scan_design.svh with flop 0 last.
  initial begin
    int cycles;
    int seed;
    int record;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    record = $fopen("scan_record.txt", "w");
    $fdisplay(record, "ports %0d flops %0d cycles %0d seed %0d", SCAN_PORTS, FLOPS, cycles, seed);

    for (int k = 1; k <= cycles; k++) begin
      for (int port = 0; port < SCAN_PORTS; port++) begin
        scan_in[port] = $random(seed) & 1;
      end
      @(posedge core_clk);
      @(negedge core_clk);
      $fdisplay(record, "shift %0d %b %b", k, scan_in, scan_out);
      if (k > cycles - PROBE_CYCLES) begin
        sample_state();
        $fdisplay(record, "state %0d %b", k, state);
      end
    end

    $fclose(record);
    $finish;
  end

endmodule
