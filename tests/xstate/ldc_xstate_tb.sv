// Four-state reset check of ldc in Icarus Verilog
`timescale 1ps / 1ps

module ldc_xstate_tb;

  localparam int CORE_HIGH_PS = 417;
  localparam int CORE_LOW_PS = 416;
  localparam int RING_HALF_PS = 5000;
  localparam int RING_PHASE_PS = 3300;

  // Both resets are asserted before the first clock edge, so that no register
  // can settle from the idle inputs first, and released in mid-cycle
  localparam int RESET_ASSERT_PS = 100;
  localparam int RING_RELEASE_PS = 51700;
  localparam int CORE_RELEASE_PS = 74230;

  localparam int READ_LATENCY = 24;
  localparam int QUEUE_SIZE = 64;

  localparam logic [31:0] TEXTURE_BASE = 32'h0001_0000;
  localparam logic [31:0] MESH_BASE = 32'h0002_0000;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;

  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [39:0]  m_axi_araddr;
  logic [3:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata = 'x;
  logic [3:0]   m_axi_rid = 4'd0;
  logic [1:0]   m_axi_rresp = 2'd0;
  logic         m_axi_rlast = 1'b0;

  logic         pix_valid;
  logic         pix_ready = 1'b1;
  logic [29:0]  pix_data;
  logic         pix_sof;
  logic         pix_eol;

  logic         cfg_in_valid = 1'b0;
  logic [7:0]   cfg_in_data = 'x;
  logic         cfg_out_valid;
  logic [7:0]   cfg_out_data;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  ldc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_sof       (pix_sof),
    .pix_eol       (pix_eol),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  always begin
    #CORE_LOW_PS core_clk = 1'b1;
    #CORE_HIGH_PS core_clk = 1'b0;
  end

  initial begin
    #RING_PHASE_PS;
    forever begin
      ring_clk = 1'b1;
      #RING_HALF_PS ring_clk = 1'b0;
      #RING_HALF_PS;
    end
  end

  // Checks
  logic        checking = 1'b0;
  int unsigned core_cycle = 0;

  task automatic fail(input string what);
    $display("XSTATE FAIL %s at %0t ps (core cycle %0d)", what, $time, core_cycle);
    $fatal(1, "four-state check failed");
  endtask

  function automatic logic unknown(input logic reduced);
    return reduced !== 1'b0 && reduced !== 1'b1;
  endfunction

  task automatic check_core();
    if (core_rst_n !== 1'b1) begin
      if (m_axi_arvalid !== 1'b0) fail($sformatf("m_axi_arvalid is %b during reset", m_axi_arvalid));
      if (m_axi_rready !== 1'b0) fail($sformatf("m_axi_rready is %b during reset", m_axi_rready));
      if (pix_valid !== 1'b0) fail($sformatf("pix_valid is %b during reset", pix_valid));
    end else begin
      if (unknown(m_axi_arvalid)) fail($sformatf("m_axi_arvalid is %b", m_axi_arvalid));
      if (unknown(m_axi_rready)) fail($sformatf("m_axi_rready is %b", m_axi_rready));
      if (unknown(pix_valid)) fail($sformatf("pix_valid is %b", pix_valid));
      if (pix_valid === 1'b1) begin
        if (unknown(pix_sof)) fail($sformatf("pix_sof is %b with pix_valid", pix_sof));
        if (unknown(pix_eol)) fail($sformatf("pix_eol is %b with pix_valid", pix_eol));
      end
      if (m_axi_arvalid === 1'b1) begin
        if (unknown(^m_axi_araddr)) fail($sformatf("m_axi_araddr is %h with m_axi_arvalid", m_axi_araddr));
        if (unknown(^m_axi_arid)) fail($sformatf("m_axi_arid is %h with m_axi_arvalid", m_axi_arid));
        if (unknown(^m_axi_arlen)) fail($sformatf("m_axi_arlen is %h with m_axi_arvalid", m_axi_arlen));
        if (unknown(^m_axi_arsize)) fail($sformatf("m_axi_arsize is %h with m_axi_arvalid", m_axi_arsize));
        if (unknown(^m_axi_arburst)) fail($sformatf("m_axi_arburst is %h with m_axi_arvalid", m_axi_arburst));
        if (unknown(^m_axi_arcache)) fail($sformatf("m_axi_arcache is %h with m_axi_arvalid", m_axi_arcache));
        if (unknown(^m_axi_arprot)) fail($sformatf("m_axi_arprot is %h with m_axi_arvalid", m_axi_arprot));
      end
    end
  endtask

  task automatic check_ring();
    if (ring_rst_n !== 1'b1) begin
      if (cfg_out_valid !== 1'b0) fail($sformatf("cfg_out_valid is %b during reset", cfg_out_valid));
    end else begin
      if (unknown(cfg_out_valid)) fail($sformatf("cfg_out_valid is %b", cfg_out_valid));
      if (cfg_out_valid === 1'b1 && unknown(^cfg_out_data)) begin
        fail($sformatf("cfg_out_data is %h with cfg_out_valid", cfg_out_data));
      end
    end
  endtask

  // Handshakes between the units, because a unit that takes an unknown valid
  // under an if can swallow it and stall without showing it at a port
  task automatic expect_known(input string name, input logic reduced);
    if (unknown(reduced)) begin
      fail($sformatf("%s inside ldc is unknown", name));
    end
  endtask

  task automatic check_units();
    expect_known("root_enable", dut.root_enable);
    expect_known("copy_req", dut.copy_req);
    expect_known("copy_done", dut.copy_done);
    expect_known("frame_enable", dut.frame_enable);
    expect_known("frame_start", dut.frame_start);
    expect_known("tile_req_valid", dut.tile_req_valid);
    expect_known("tile_req_ready", dut.tile_req_ready);
    expect_known("mesh_req_valid", dut.mesh_req_valid);
    expect_known("mesh_req_ready", dut.mesh_req_ready);
    expect_known("mesh_beat_valid", dut.mesh_beat_valid);
    expect_known("mesh_beat_ready", dut.mesh_beat_ready);
    expect_known("dec_in_valid", ^dut.dec_in_valid);
    expect_known("dec_in_ready", ^dut.dec_in_ready);
    expect_known("walker_coord_valid", dut.walker_coord_valid);
    expect_known("walker_coord_ready", dut.walker_coord_ready);
    expect_known("lane_coord_valid", ^dut.lane_coord_valid);
    expect_known("lane_coord_ready", ^dut.lane_coord_ready);
    expect_known("fill_done_valid", ^dut.fill_done_valid);
    expect_known("dec_out_valid", ^dut.dec_out_valid);
    expect_known("dec_out_ready", ^dut.dec_out_ready);
    expect_known("fill_wr_valid", ^dut.fill_wr_valid);
    expect_known("fill_wr_ready", ^dut.fill_wr_ready);
    expect_known("fill_wr_urgent", ^dut.fill_wr_urgent);
    expect_known("sample_wr_valid", ^dut.sample_wr_valid);
    expect_known("blend_in_valid", dut.blend_in_valid);
    expect_known("blend_in_ready", dut.blend_in_ready);
    expect_known("blend_out_valid", dut.blend_out_valid);
    expect_known("blend_out_ready", dut.blend_out_ready);
    expect_known("walker_frame_done", dut.walker_frame_done);
    expect_known("lane_frame_done", ^dut.lane_frame_done);
    expect_known("axi_idle", dut.axi_idle);
    expect_known("mesh_idle", dut.mesh_idle);
    expect_known("walker_idle", dut.walker_idle);
    expect_known("decoder_idle", ^dut.decoder_idle);
    expect_known("fill_idle", dut.fill_idle);
    expect_known("lane_idle", ^dut.lane_idle);
    expect_known("sample_idle", dut.sample_idle);
    expect_known("blender_idle", dut.blender_idle);
    expect_known("pixel_idle", dut.pixel_idle);
  endtask

  always @(core_clk) begin
    if (checking) begin
      check_core();
      if (core_rst_n === 1'b1) begin
        check_units();
      end
    end
  end

  always @(ring_clk) begin
    if (checking) begin
      check_ring();
    end
  end

  // The fabric returns arlen + 1 zero beats for each burst after a fixed
  // latency and drops outstanding reads while core_rst_n is low, as ARESETn
  // requires. It refuses an address in every third cycle to exercise the AR
  // register slice.
  logic [7:0]  burst_len [QUEUE_SIZE];
  int unsigned burst_due [QUEUE_SIZE];
  int unsigned queue_head = 0;
  int unsigned queue_tail = 0;
  int unsigned beat = 0;
  int unsigned bursts = 0;
  int unsigned beats = 0;
  int unsigned pixels = 0;
  int unsigned frames = 0;
  int unsigned ring_bytes = 0;

  always @(posedge core_clk) begin
    core_cycle++;

    if (core_rst_n !== 1'b1) begin
      queue_head = 0;
      queue_tail = 0;
      beat = 0;
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
      m_axi_rdata <= 'x;
      m_axi_arready <= 1'b1;
    end else begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        if (queue_tail - queue_head == QUEUE_SIZE) begin
          fail("fabric queue overflow");
        end
        burst_len[queue_tail % QUEUE_SIZE] = m_axi_arlen;
        burst_due[queue_tail % QUEUE_SIZE] = core_cycle + READ_LATENCY;
        queue_tail++;
        bursts++;
      end

      if (m_axi_rvalid && m_axi_rready === 1'b1) begin
        beats++;
        if (beat == burst_len[queue_head % QUEUE_SIZE]) begin
          queue_head++;
          beat = 0;
        end else begin
          beat++;
        end
      end

      if (queue_head != queue_tail && burst_due[queue_head % QUEUE_SIZE] <= core_cycle) begin
        m_axi_rvalid <= 1'b1;
        m_axi_rlast <= (beat == burst_len[queue_head % QUEUE_SIZE]);
        m_axi_rdata <= '0;
      end else begin
        m_axi_rvalid <= 1'b0;
        m_axi_rlast <= 1'b0;
        m_axi_rdata <= 'x;
      end

      m_axi_arready <= core_cycle % 3 != 0;
    end

    if (pix_valid === 1'b1 && pix_ready) begin
      pixels++;
      if (pix_sof === 1'b1) begin
        frames++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (cfg_out_valid === 1'b1) begin
      ring_bytes++;
    end
  end

  // Ring controller, driving on the falling edge
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [47:0] packet;
    packet = {data, address, 8'h00};
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      cfg_in_valid = 1'b1;
      cfg_in_data = packet[8*i +: 8];
    end
    @(negedge ring_clk);
    cfg_in_valid = 1'b0;
    cfg_in_data = 'x;
  endtask

  // Sequence
  int unsigned run_cycles = 6000;

  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));

    #RESET_ASSERT_PS;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    checking = 1'b1;
    #1;
    check_core();
    check_ring();

    #(RING_RELEASE_PS - RESET_ASSERT_PS - 1);
    ring_rst_n = 1'b1;
    #(CORE_RELEASE_PS - RING_RELEASE_PS);
    core_rst_n = 1'b1;

    // Global set, four layers on one zero texture and mesh, then frames on
    repeat (3) @(negedge ring_clk);
    ring_write(8'h04, 32'h0010_0010);
    for (int l = 0; l < 4; l++) begin
      ring_write(8'h10 + 8'(16 * l), 32'd1);
      ring_write(8'h11 + 8'(16 * l), TEXTURE_BASE);
      ring_write(8'h13 + 8'(16 * l), 32'h0010_0010);
      ring_write(8'h14 + 8'(16 * l), MESH_BASE);
    end
    ring_write(8'h01, 32'h0000_001f);
    ring_write(8'h00, 32'd1);

    repeat (run_cycles) @(posedge core_clk);
    $display("bursts %0d, beats %0d, pixels %0d, frame starts %0d, ring bytes out %0d",
             bursts, beats, pixels, frames, ring_bytes);

    // A run in which no pixel came out has not reached the state it checks
    if (pixels == 0) begin
      fail("no pixel left the block");
    end
    $display("XSTATE PASS after %0d core cycles, no unknown control output", core_cycle);
    $finish;
  end

endmodule
