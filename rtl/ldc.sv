// Compressed-layer decoder and compositor for one eye panel. The walker steps
// each layer's warp mesh ahead of the output and fetches missing tiles, the
// decoders expand them into the banked tile cache, two lanes filter samples
// from it into the sample file, and the blender composites each pixel.
module ldc #(
  parameter int SAMPLE_DEPTH = 28,
  parameter int SCAN_CHAINS = 40
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  output logic [39:0]            m_axi_araddr,
  output logic [3:0]             m_axi_arid,
  output logic [7:0]             m_axi_arlen,
  output logic [2:0]             m_axi_arsize,
  output logic [1:0]             m_axi_arburst,
  output logic [3:0]             m_axi_arcache,
  output logic [2:0]             m_axi_arprot,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,
  input  logic [255:0]           m_axi_rdata,
  input  logic [3:0]             m_axi_rid,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,

  output logic                   pix_valid,
  input  logic                   pix_ready,
  output logic [29:0]            pix_data,
  output logic                   pix_sof,
  output logic                   pix_eol,

  input  logic                   cfg_in_valid,
  input  logic [7:0]             cfg_in_data,
  output logic                   cfg_out_valid,
  output logic [7:0]             cfg_out_data,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int PIXEL_SLOTS = SAMPLE_DEPTH / 4;
  localparam int SLOT_BITS = $clog2(PIXEL_SLOTS);

  // Resets and clocks
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic core_rst_ring_n;
  logic root_enable;
  logic root_open;
  logic core_gclk;

  ldc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  ldc_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // The core reset as the ring side of CTRL sees it. The assertion is
  // asynchronous so that a core reset shorter than a ring cycle is not missed.
  ldc_reset_sync u_core_reset_ring_sync (
    .clk       (ring_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_ring_n)
  );

  // The root gate stays open during reset so that every register behind it
  // sees its synchronous reset. Its enable comes straight from a register,
  // because the gate sees the clock at the root of the tree, hundreds of
  // picoseconds before the registers that compute the enable.
  always_ff @(posedge core_clk) begin
    root_open <= root_enable | ~core_rst_sync_n;
  end

  ldc_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (root_open),
    .test_enable (scan_en),
    .gclk        (core_gclk)
  );

  // Configuration ring and registers
  logic        reg_wr;
  logic        reg_rd;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        cfg_out_valid_q;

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

  logic              frame_enable;
  logic              copy_req;
  logic              copy_done;
  logic [15:0]       frame_number;
  logic              axi_error;
  logic [11:0]       act_width;
  logic [11:0]       act_height;
  logic [3:0]        act_layer_enable;
  logic [3:0][39:0]  act_tex_base;
  logic [3:0][11:0]  act_tex_width;
  logic [3:0][11:0]  act_tex_height;
  logic [3:0][39:0]  act_mesh_base;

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

  // Frame sequencing
  logic frame_start;
  logic walker_frame_done;
  logic [1:0] lane_frame_done;
  logic mesh_idle;
  logic axi_idle;
  logic walker_idle;
  logic [1:0] decoder_idle;
  logic fill_idle;
  logic [1:0] lane_idle;
  logic sample_idle;
  logic blender_idle;
  logic pixel_idle;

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
    .frame_end_ok (walker_frame_done & (&lane_frame_done) & mesh_idle),
    .drain_idle   (axi_idle & mesh_idle & walker_idle & (&decoder_idle) & fill_idle
                   & (&lane_idle) & sample_idle & blender_idle & pixel_idle),
    .root_enable  (root_enable)
  );

  // AXI read master
  logic        tile_req_valid;
  logic        tile_req_ready;
  logic [39:0] tile_req_addr;
  logic [1:0]  tile_req_layer;
  logic [5:0]  tile_req_slot;
  logic        mesh_req_valid;
  logic        mesh_req_ready;
  logic [39:0] mesh_req_addr;
  logic [7:0]  mesh_req_len;
  logic        mesh_beat_valid;
  logic        mesh_beat_ready;
  logic [255:0] mesh_beat_data;
  logic        mesh_beat_err;
  logic        mesh_beat_last;
  logic [1:0]        dec_in_valid;
  logic [1:0]        dec_in_ready;
  logic [1:0][255:0] dec_in_data;
  logic [1:0]        dec_in_err;
  logic [1:0]        dec_in_last;
  logic [1:0][1:0]   dec_in_layer;
  logic [1:0][5:0]   dec_in_slot;
  logic        arvalid_q;
  logic        rready_q;

  ldc_axi_master u_axi_master (
    .clk             (core_gclk),
    .rst_n           (core_rst_sync_n),
    .m_axi_arvalid   (arvalid_q),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arid      (m_axi_arid),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (rready_q),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .tile_req_valid  (tile_req_valid),
    .tile_req_ready  (tile_req_ready),
    .tile_req_addr   (tile_req_addr),
    .tile_req_layer  (tile_req_layer),
    .tile_req_slot   (tile_req_slot),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_ready  (mesh_req_ready),
    .mesh_req_addr   (mesh_req_addr),
    .mesh_req_len    (mesh_req_len),
    .mesh_beat_valid (mesh_beat_valid),
    .mesh_beat_ready (mesh_beat_ready),
    .mesh_beat_data  (mesh_beat_data),
    .mesh_beat_err   (mesh_beat_err),
    .mesh_beat_last  (mesh_beat_last),
    .dec_valid       (dec_in_valid),
    .dec_ready       (dec_in_ready),
    .dec_data        (dec_in_data),
    .dec_err         (dec_in_err),
    .dec_last        (dec_in_last),
    .dec_layer       (dec_in_layer),
    .dec_slot        (dec_in_slot),
    .axi_error       (axi_error),
    .idle            (axi_idle)
  );

  // Mesh rows and interpolation
  logic             walker_coord_valid;
  logic             walker_coord_ready;
  logic [3:0][17:0] walker_coord_u;
  logic [3:0][17:0] walker_coord_v;
  logic [1:0]            lane_coord_valid;
  logic [1:0]            lane_coord_ready;
  logic [1:0][1:0][17:0] lane_coord_u;
  logic [1:0][1:0][17:0] lane_coord_v;

  ldc_mesh u_mesh (
    .clk                (core_gclk),
    .rst_n              (core_rst_sync_n),
    .frame_start        (frame_start),
    .act_width          (act_width),
    .act_height         (act_height),
    .act_layer_enable   (act_layer_enable),
    .act_mesh_base      (act_mesh_base),
    .mesh_req_valid     (mesh_req_valid),
    .mesh_req_ready     (mesh_req_ready),
    .mesh_req_addr      (mesh_req_addr),
    .mesh_req_len       (mesh_req_len),
    .mesh_beat_valid    (mesh_beat_valid),
    .mesh_beat_ready    (mesh_beat_ready),
    .mesh_beat_data     (mesh_beat_data),
    .mesh_beat_err      (mesh_beat_err),
    .mesh_beat_last     (mesh_beat_last),
    .walker_coord_valid (walker_coord_valid),
    .walker_coord_ready (walker_coord_ready),
    .walker_coord_u     (walker_coord_u),
    .walker_coord_v     (walker_coord_v),
    .lane_coord_valid   (lane_coord_valid),
    .lane_coord_ready   (lane_coord_ready),
    .lane_coord_u       (lane_coord_u),
    .lane_coord_v       (lane_coord_v),
    .idle               (mesh_idle)
  );

  // Footprint walker with the slot tags
  logic [22:0]       walker_progress;
  logic [1:0][22:0]  lane_progress;
  logic [3:0][63:0]  slot_valid;
  logic [1:0]        fill_done_valid;
  logic [1:0][1:0]   fill_done_layer;
  logic [1:0][5:0]   fill_done_slot;

  ldc_walker u_walker (
    .clk              (core_gclk),
    .rst_n            (core_rst_sync_n),
    .frame_start      (frame_start),
    .act_width        (act_width),
    .act_height       (act_height),
    .act_layer_enable (act_layer_enable),
    .act_tex_base     (act_tex_base),
    .act_tex_width    (act_tex_width),
    .act_tex_height   (act_tex_height),
    .coord_valid      (walker_coord_valid),
    .coord_ready      (walker_coord_ready),
    .coord_u          (walker_coord_u),
    .coord_v          (walker_coord_v),
    .tile_req_valid   (tile_req_valid),
    .tile_req_ready   (tile_req_ready),
    .tile_req_addr    (tile_req_addr),
    .tile_req_layer   (tile_req_layer),
    .tile_req_slot    (tile_req_slot),
    .fill_done_valid  (fill_done_valid),
    .fill_done_layer  (fill_done_layer),
    .fill_done_slot   (fill_done_slot),
    .lane_progress    (lane_progress),
    .walker_progress  (walker_progress),
    .slot_valid       (slot_valid),
    .frame_done       (walker_frame_done),
    .idle             (walker_idle)
  );

  // Tile decoders and cache fill
  logic [1:0]        dec_out_valid;
  logic [1:0]        dec_out_ready;
  logic [1:0][1:0]   dec_out_layer;
  logic [1:0][5:0]   dec_out_slot;
  logic [1:0][1:0]   dec_out_subblock;
  logic [1:0][1:0]   dec_out_channel;
  logic [1:0][127:0] dec_out_texels;

  for (genvar d = 0; d < 2; d++) begin : g_decoder
    ldc_decoder u_decoder (
      .clk          (core_gclk),
      .rst_n        (core_rst_sync_n),
      .in_valid     (dec_in_valid[d]),
      .in_ready     (dec_in_ready[d]),
      .in_data      (dec_in_data[d]),
      .in_err       (dec_in_err[d]),
      .in_last      (dec_in_last[d]),
      .in_layer     (dec_in_layer[d]),
      .in_slot      (dec_in_slot[d]),
      .out_valid    (dec_out_valid[d]),
      .out_ready    (dec_out_ready[d]),
      .out_layer    (dec_out_layer[d]),
      .out_slot     (dec_out_slot[d]),
      .out_subblock (dec_out_subblock[d]),
      .out_channel  (dec_out_channel[d]),
      .out_texels   (dec_out_texels[d]),
      .idle         (decoder_idle[d])
    );
  end

  logic [1:0]        fill_wr_valid;
  logic [1:0]        fill_wr_ready;
  logic [1:0]        fill_wr_written;
  logic [1:0]        fill_wr_urgent;
  logic [1:0]        fill_wr_column;
  logic [1:0][7:0]   fill_wr_addr;
  logic [1:0][255:0] fill_wr_top;
  logic [1:0][255:0] fill_wr_bottom;

  ldc_fill u_fill (
    .clk             (core_gclk),
    .rst_n           (core_rst_sync_n),
    .dec_valid       (dec_out_valid),
    .dec_ready       (dec_out_ready),
    .dec_layer       (dec_out_layer),
    .dec_slot        (dec_out_slot),
    .dec_subblock    (dec_out_subblock),
    .dec_channel     (dec_out_channel),
    .dec_texels      (dec_out_texels),
    .wr_valid        (fill_wr_valid),
    .wr_ready        (fill_wr_ready),
    .wr_written      (fill_wr_written),
    .wr_urgent       (fill_wr_urgent),
    .wr_column       (fill_wr_column),
    .wr_addr         (fill_wr_addr),
    .wr_top          (fill_wr_top),
    .wr_bottom       (fill_wr_bottom),
    .fill_done_valid (fill_done_valid),
    .fill_done_layer (fill_done_layer),
    .fill_done_slot  (fill_done_slot),
    .idle            (fill_idle)
  );

  // Filter lanes and sample file
  logic [1:0]                 sample_wr_valid;
  logic [1:0][SLOT_BITS-1:0]  sample_wr_slot;
  logic [1:0][1:0]            sample_wr_mask;
  logic [1:0]                 sample_wr_select;
  logic [1:0][39:0]           sample_wr_data;
  logic [1:0][1:0]            sample_wr_flags;
  logic [PIXEL_SLOTS-1:0][3:0] sample_occupied;

  for (genvar k = 0; k < 2; k++) begin : g_lane
    ldc_lane #(
      .LANE        (k),
      .PIXEL_SLOTS (PIXEL_SLOTS)
    ) u_lane (
      .clk              (core_gclk),
      .rst_n            (core_rst_sync_n),
      .frame_start      (frame_start),
      .act_width        (act_width),
      .act_height       (act_height),
      .act_layer_enable (act_layer_enable[2*k +: 2]),
      .act_tex_width    (act_tex_width[2*k +: 2]),
      .act_tex_height   (act_tex_height[2*k +: 2]),
      .coord_valid      (lane_coord_valid[k]),
      .coord_ready      (lane_coord_ready[k]),
      .coord_u          (lane_coord_u[k]),
      .coord_v          (lane_coord_v[k]),
      .slot_valid       (slot_valid[2*k +: 2]),
      .walker_progress  (walker_progress),
      .lane_progress    (lane_progress[k]),
      .frame_done       (lane_frame_done[k]),
      .fill_valid       (fill_wr_valid[k]),
      .fill_ready       (fill_wr_ready[k]),
      .fill_urgent      (fill_wr_urgent[k]),
      .fill_column      (fill_wr_column[k]),
      .fill_addr        (fill_wr_addr[k]),
      .fill_top         (fill_wr_top[k]),
      .fill_bottom      (fill_wr_bottom[k]),
      .fill_written     (fill_wr_written[k]),
      .sample_valid     (sample_wr_valid[k]),
      .sample_slot      (sample_wr_slot[k]),
      .sample_mask      (sample_wr_mask[k]),
      .sample_select    (sample_wr_select[k]),
      .sample_data      (sample_wr_data[k]),
      .sample_flags     (sample_wr_flags[k]),
      .sample_occupied  (sample_occupied),
      .idle             (lane_idle[k])
    );
  end

  logic         blend_in_valid;
  logic         blend_in_ready;
  logic [159:0] blend_in_data;
  logic [1:0]   blend_in_flags;

  ldc_sample_file #(
    .PIXEL_SLOTS (PIXEL_SLOTS)
  ) u_sample_file (
    .clk       (core_gclk),
    .rst_n     (core_rst_sync_n),
    .wr_valid  (sample_wr_valid),
    .wr_slot   (sample_wr_slot),
    .wr_mask   (sample_wr_mask),
    .wr_select (sample_wr_select),
    .wr_data   (sample_wr_data),
    .wr_flags  (sample_wr_flags[0]),
    .occupied  (sample_occupied),
    .rd_valid  (blend_in_valid),
    .rd_ready  (blend_in_ready),
    .rd_data   (blend_in_data),
    .rd_flags  (blend_in_flags),
    .idle      (sample_idle)
  );

  // Blender and pixel output
  logic        blend_out_valid;
  logic        blend_out_ready;
  logic [29:0] blend_out_data;
  logic        blend_out_sof;
  logic        blend_out_eol;
  logic        pix_valid_q;

  ldc_blender u_blender (
    .clk       (core_gclk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (blend_in_valid),
    .in_ready  (blend_in_ready),
    .in_data   (blend_in_data),
    .in_flags  (blend_in_flags),
    .out_valid (blend_out_valid),
    .out_ready (blend_out_ready),
    .out_data  (blend_out_data),
    .out_sof   (blend_out_sof),
    .out_eol   (blend_out_eol),
    .idle      (blender_idle)
  );

  ldc_pixel_out u_pixel_out (
    .clk       (core_gclk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (blend_out_valid),
    .in_ready  (blend_out_ready),
    .in_data   (blend_out_data),
    .in_sof    (blend_out_sof),
    .in_eol    (blend_out_eol),
    .pix_valid (pix_valid_q),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .pix_sof   (pix_sof),
    .pix_eol   (pix_eol),
    .idle      (pixel_idle)
  );

  // Port handshakes held low from the moment a reset is asserted
  assign m_axi_arvalid = arvalid_q & core_rst_n;
  assign m_axi_rready = rready_q & core_rst_n;
  assign pix_valid = pix_valid_q & core_rst_n;
  assign cfg_out_valid = cfg_out_valid_q & ring_rst_n;

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
