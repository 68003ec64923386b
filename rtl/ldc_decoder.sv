module ldc_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_err,
  input  logic         in_last,
  input  logic [1:0]   in_layer,
  input  logic [5:0]   in_slot,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_layer,
  output logic [5:0]   out_slot,
  output logic [1:0]   out_subblock,
  output logic [1:0]   out_channel,
  output logic [127:0] out_texels,
  output logic         idle
);
endmodule
