// One ldc instance reduced to its control units, wired as in ldc.sv, with a
// stand-in for the frame datapath: a frame lasts FRAME_CYCLES gated cycles
// and drains DRAIN_CYCLES later.
module ctrl_node #(
  parameter int FRAME_CYCLES = 300,
  parameter int DRAIN_CYCLES = 20
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              cfg_in_valid,
  input  logic [7:0]        cfg_in_data,
  output logic              cfg_out_valid,
  output logic [7:0]        cfg_out_data,
  input  logic              axi_error,
  output logic              core_gclk,
  output logic              frame_start,
  output logic [15:0]       frame_number,
  output logic [11:0]       act_width,
  output logic [11:0]       act_height,
  output logic [3:0]        act_layer_enable,
  output logic [3:0][39:0]  act_tex_base,
  output logic [3:0][11:0]  act_tex_width,
  output logic [3:0][11:0]  act_tex_height,
  output logic [3:0][39:0]  act_mesh_base
);

  logic        core_rst_sync_n;
  logic        ring_rst_sync_n;
  logic        core_rst_ring_n;
  logic        root_enable;
  logic        reg_wr;
  logic        reg_rd;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        cfg_out_valid_q;
  logic        frame_enable;
  logic        copy_req;
  logic        copy_done;
  logic        frame_done;
  logic        drain_idle;
  int          frame_count;
  int          drain_count;

  ldc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_sync_n)
  );

  ldc_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (ring_rst_sync_n)
  );

  ldc_reset_sync u_core_reset_ring_sync (
    .clk       (ring_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_ring_n)
  );

  ldc_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (root_enable | ~core_rst_sync_n),
    .test_enable (1'b0),
    .gclk        (core_gclk)
  );

  ldc_ring u_ring (
    .clk           (ring_clk),
    .rst_n         (ring_rst_sync_n),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid_q),
    .cfg_out_data  (cfg_out_data),
    .reg_wr        (reg_wr),
    .reg_rd        (reg_rd),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  ldc_config u_config (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .reg_wr           (reg_wr),
    .reg_rd           (reg_rd),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .core_clk         (core_clk),
    .core_gclk        (core_gclk),
    .core_rst_n       (core_rst_sync_n),
    .core_rst_ring_n  (core_rst_ring_n),
    .frame_enable     (frame_enable),
    .copy_req         (copy_req),
    .copy_done        (copy_done),
    .frame_number     (frame_number),
    .axi_error        (axi_error),
    .act_width        (act_width),
    .act_height       (act_height),
    .act_layer_enable (act_layer_enable),
    .act_tex_base     (act_tex_base),
    .act_tex_width    (act_tex_width),
    .act_tex_height   (act_tex_height),
    .act_mesh_base    (act_mesh_base)
  );

  ldc_frame_ctrl u_frame_ctrl (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .frame_enable (frame_enable),
    .copy_req     (copy_req),
    .copy_done    (copy_done),
    .act_width    (act_width),
    .act_height   (act_height),
    .frame_number (frame_number),
    .frame_start  (frame_start),
    .frame_end_ok (frame_done),
    .drain_idle   (drain_idle),
    .root_enable  (root_enable)
  );

  // Frame datapath stand-in, on the gated clock like the real units
  always_ff @(posedge core_gclk) begin
    if (!core_rst_sync_n) begin
      frame_done <= 1'b1;
      frame_count <= 0;
      drain_count <= 0;
    end else if (frame_start) begin
      frame_done <= 1'b0;
      frame_count <= FRAME_CYCLES;
      drain_count <= DRAIN_CYCLES;
    end else if (frame_count > 1) begin
      frame_count <= frame_count - 1;
    end else if (frame_count == 1) begin
      frame_count <= 0;
      frame_done <= 1'b1;
    end else if (drain_count > 0) begin
      drain_count <= drain_count - 1;
    end
  end

  assign drain_idle = frame_done && drain_count == 0;
  assign cfg_out_valid = cfg_out_valid_q & ring_rst_n;

endmodule
