module ldc_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_enable,
  output logic        copy_req,
  input  logic        copy_done,
  output logic [15:0] frame_number,
  output logic        frame_start,
  input  logic        frame_end_ok,
  input  logic        drain_idle,
  output logic        root_enable
);
endmodule
