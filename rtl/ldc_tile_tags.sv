module ldc_tile_tags (
  input  logic clk,
  input  logic rst_n
);
endmodule
