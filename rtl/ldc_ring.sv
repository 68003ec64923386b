module ldc_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_in_valid,
  input  logic [7:0]  cfg_in_data,
  output logic        cfg_out_valid,
  output logic [7:0]  cfg_out_data,
  output logic        reg_wr,
  output logic        reg_rd,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);
endmodule
