module ldc_blender (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [159:0] in_data,
  input  logic [1:0]   in_flags,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [29:0]  out_data,
  output logic         out_sof,
  output logic         out_eol,
  output logic         idle
);
endmodule
