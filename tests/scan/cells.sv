// Sequential cell behaviour for the scan shift simulation
`timescale 1ns / 1ps

// Every flop changes QN 20 ps after its clock edge. The clock buffers and
// gates have no delay here, so a flop behind a gate would otherwise sample
// a neighbour that has already taken the same edge.
module ldc_scan_flop (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  always @(posedge CLK) begin
    QN <= #0.02 SE ? ~SI : ~D;
  end

endmodule

// Asynchronous set and reset, active low, reset first
module ldc_scan_reset_flop (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= #0.02 1'b1;
    end else if (!SETN) begin
      QN <= #0.02 1'b0;
    end else begin
      QN <= #0.02 ~D;
    end
  end

endmodule

// Integrated clock gate: latch open while CLK is low
module ldc_scan_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
