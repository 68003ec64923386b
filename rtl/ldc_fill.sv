module ldc_fill (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        dec_valid,
  output logic [1:0]        dec_ready,
  input  logic [1:0][1:0]   dec_layer,
  input  logic [1:0][5:0]   dec_slot,
  input  logic [1:0][1:0]   dec_subblock,
  input  logic [1:0][1:0]   dec_channel,
  input  logic [1:0][127:0] dec_texels,
  output logic [1:0]        wr_valid,
  input  logic [1:0]        wr_ready,
  output logic [1:0]        wr_urgent,
  output logic [1:0]        wr_column,
  output logic [1:0][7:0]   wr_addr,
  output logic [1:0][255:0] wr_top,
  output logic [1:0][255:0] wr_bottom,
  output logic [1:0]        fill_done_valid,
  output logic [1:0][1:0]   fill_done_layer,
  output logic [1:0][5:0]   fill_done_slot,
  output logic              idle
);
endmodule
