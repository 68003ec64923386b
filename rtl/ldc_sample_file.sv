module ldc_sample_file #(
  parameter int PIXEL_SLOTS = 8,
  localparam int SLOT_BITS = $clog2(PIXEL_SLOTS)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [1:0]                       wr_valid,
  input  logic [1:0][SLOT_BITS-1:0]        wr_slot,
  input  logic [1:0][1:0]                  wr_mask,
  input  logic [1:0]                       wr_select,
  input  logic [1:0][39:0]                 wr_data,
  input  logic [1:0]                       wr_flags,
  output logic [PIXEL_SLOTS-1:0][3:0]      occupied,
  output logic                             rd_valid,
  input  logic                             rd_ready,
  output logic [159:0]                     rd_data,
  output logic [1:0]                       rd_flags,
  output logic                             idle
);
endmodule
