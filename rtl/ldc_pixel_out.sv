module ldc_pixel_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [29:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [29:0] pix_data,
  output logic        pix_sof,
  output logic        pix_eol,
  output logic        idle
);
endmodule
