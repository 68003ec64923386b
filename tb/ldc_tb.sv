// Self-checking top-level testbench of ldc
module ldc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MEMORY_ENTRIES = 4096;
  localparam int RING_ENTRIES = 1024;
  localparam int IMAGE_ENTRIES = 64;
  localparam int PIXEL_ENTRIES = 131072;
  localparam int MAX_OUTSTANDING = 40;

  // Ring operations written by tests/gen_cases.py
  localparam logic [7:0] OP_WRITE = 8'd0;
  localparam logic [7:0] OP_READ = 8'd1;
  localparam logic [7:0] OP_TAKEN = 8'd2;
  localparam logic [7:0] OP_REPEAT = 8'd3;

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_COMMIT = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ACTIVE_SIZE = 8'h04;
  localparam logic [7:0] REG_TAKEN_GLOBAL = 8'h08;
  // TEX_SIZE of layer 3, never committed in reset_ring
  localparam logic [7:0] RELEASE_PROBE = 8'h43;

  // Display timing in core cycles
  localparam int LINE_CYCLES = 4500;
  localparam int ACTIVE_CYCLES = 4320;

  // Hit rate: window length in pixels, the limit in cycles, and the time
  // allowed after the last beat of tile rows 0 and 1 for decode, fill and a
  // hit to reach the pixel port
  localparam int HIT_WINDOW = 1000;
  localparam int HIT_LIMIT = 2000;
  localparam int HIT_SETTLE_CYCLES = 64;

  // Frames this narrow have their line rate reported instead of windows
  localparam int NARROW_WIDTH = 12;
  localparam int NARROW_LINES = 16;

  // Fast frame of stalls, from its CTRL write to its last pixel
  localparam int FAST_FRAME_LIMIT = 30000;

  localparam int DISPLAY_ALWAYS = 0;
  localparam int DISPLAY_RASTER = 1;
  localparam int DISPLAY_RANDOM = 2;

  // Device under test
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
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
  logic [255:0] m_axi_rdata = '0;
  logic [3:0]   m_axi_rid = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         pix_valid;
  logic         pix_ready = 1'b0;
  logic [29:0]  pix_data;
  logic         pix_sof;
  logic         pix_eol;
  logic         cfg_in_valid = 1'b0;
  logic [7:0]   cfg_in_data = '0;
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

  // Failure and figures
  bit finished = 1'b0;

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (at %0d ns)", reason, longint'($realtime));
      $finish;
    end
  endfunction

  function automatic void figure(string name, longint value);
    if (!finished) begin
      $display("FIGURE %s %0d", name, value);
    end
  endfunction

  // Clocks
  real core_period_ns = 0.833;
  real core_high_ns = 0.416;
  real core_low_ns = 0.417;
  longint cycle = 0;
  longint ring_cycle = 0;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.833;
    end
    // Whole picoseconds for each phase, so the period is exact.
    period_ps = int'(core_period_ns * 1000.0);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // The ring clock runs at 10 ns with a phase unrelated to the core clock.
  initial begin
    #3.7;
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Bench pseudo-random streams (xorshift), one per use so that they stay independent
  logic [31:0] ar_random = 32'h1357_9bdf;
  logic [31:0] r_random = 32'h2468_ace0;
  logic [31:0] display_random = 32'h0f1e_2d3c;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Case data from tests/cases/NAME
  string test_name = "";
  logic [303:0] memory_file [MEMORY_ENTRIES + 1];
  logic [87:0]  ring_file [RING_ENTRIES + 1];
  logic [63:0]  image_file [IMAGE_ENTRIES + 1];
  logic [31:0]  pixel_file [PIXEL_ENTRIES + 1];
  int memory_count = 0;
  int ring_count = 0;
  int image_count = 0;
  int pixel_count = 0;
  int error_entries = 0;
  logic [255:0] overlay_data [logic [39:0]];
  logic [1:0]   overlay_resp [logic [39:0]];

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", test_name, "/"};
    memory_file[0] = '1;
    ring_file[0] = '1;
    image_file[0] = '1;
    pixel_file[0] = '1;
    $readmemh({folder, "memory.hex"}, memory_file);
    $readmemh({folder, "ring.hex"}, ring_file);
    $readmemh({folder, "images.hex"}, image_file);
    $readmemh({folder, "pixels.hex"}, pixel_file);
    memory_count = int'(memory_file[0][31:0]);
    ring_count = int'(ring_file[0][31:0]);
    image_count = int'(image_file[0][31:0]);
    pixel_count = int'(pixel_file[0][31:0]);
    if (memory_count > MEMORY_ENTRIES || ring_count > RING_ENTRIES
        || image_count > IMAGE_ENTRIES || pixel_count > PIXEL_ENTRIES || pixel_count < 0
        || memory_file[0][303:32] != '0 || ring_file[0][87:32] != '0
        || image_file[0][63:32] != '0) begin
      fail({"case data missing or too large in ", folder});
    end
    for (int k = 1; k <= memory_count; k++) begin
      overlay_data[memory_file[k][295:256]] = memory_file[k][255:0];
      overlay_resp[memory_file[k][295:256]] = memory_file[k][297:296];
      if (memory_file[k][297:296] != 2'd0) begin
        error_entries++;
      end
    end
    collect_regions();
    $display("case %s: %0d memory beats, %0d ring entries, %0d images, %0d pixels",
             test_name, memory_count, ring_count, image_count, pixel_count);
  endtask

  // Textures, meshes and widths that the case ever writes, replayed from the
  // ring steps, so that every read can be traced to a tile or a mesh row
  logic [39:0] texture_base [$];
  int texture_tiles [$];
  int texture_columns [$];
  logic [39:0] mesh_bases [$];
  int mesh_beats [$];

  function automatic void collect_regions();
    logic [31:0] layer_regs [4][6];
    logic [7:0] addr;
    logic [31:0] data;
    int layer;
    int offset;
    int width;

    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 6; k++) begin
        layer_regs[l][k] = '0;
      end
    end
    for (int k = 1; k <= ring_count; k++) begin
      if (ring_file[k][79:72] == OP_READ || ring_file[k][79:72] == OP_TAKEN) begin
        continue;
      end
      addr = ring_file[k][71:64];
      data = ring_file[k][63:32];
      if (addr == REG_ACTIVE_SIZE) begin
        width = int'(data[11:0]);
        mesh_beats.push_back(((width - 1) / 32 + 2 + 7) / 8);
      end
      if (addr < 8'h10 || addr >= 8'h50 || addr[3:0] > 4'd5) begin
        continue;
      end
      layer = int'(addr[7:4]) - 1;
      offset = int'(addr[3:0]);
      layer_regs[layer][offset] = data;
      if (offset >= 1 && offset <= 3) begin
        texture_base.push_back({layer_regs[layer][2][7:0], layer_regs[layer][1][31:5], 5'd0});
        texture_tiles.push_back((int'(layer_regs[layer][3][11:0]) + 7) / 8
                                * ((int'(layer_regs[layer][3][27:16]) + 7) / 8));
        texture_columns.push_back((int'(layer_regs[layer][3][11:0]) + 7) / 8);
      end
      if (offset >= 4) begin
        mesh_bases.push_back({layer_regs[layer][5][7:0], layer_regs[layer][4][31:9], 9'd0});
      end
    end
  endfunction

  // A read is a whole tile, one side of a tile split at a 4 KB boundary, or a
  // mesh row of ceil(points / 8) beats.
  function automatic bit known_read(logic [39:0] addr, int beats);
    longint offset;
    int first_beat;
    for (int k = 0; k < texture_base.size(); k++) begin
      offset = longint'(addr) - longint'(texture_base[k]);
      if (offset >= 0 && offset < longint'(texture_tiles[k]) * 320) begin
        first_beat = int'(offset % 320) / 32;
        if (first_beat + beats <= 10 && (first_beat == 0 || addr[11:0] == 12'd0)
            && (first_beat + beats == 10 || ((addr + 40'(32 * beats)) & 40'hfff) == 40'd0)) begin
          return 1'b1;
        end
      end
    end
    for (int k = 0; k < mesh_bases.size(); k++) begin
      offset = longint'(addr) - longint'(mesh_bases[k]);
      if (offset >= 0 && offset < 512 * 70 && offset % 512 == 0) begin
        for (int w = 0; w < mesh_beats.size(); w++) begin
          if (beats == mesh_beats[w]) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // Tile row of a texture read, or -1 for a mesh row
  function automatic int tile_row(logic [39:0] addr);
    longint offset;
    for (int k = 0; k < texture_base.size(); k++) begin
      offset = longint'(addr) - longint'(texture_base[k]);
      if (texture_tiles[k] > 0 && offset >= 0 && offset < longint'(texture_tiles[k]) * 320) begin
        return int'(offset / 320) / texture_columns[k];
      end
    end
    return -1;
  endfunction

  // Fabric memory: a hash of the address, with the case's overlays and error beats
  function automatic logic [31:0] word32(logic [39:0] addr);
    logic [31:0] x;
    x = addr[31:0] ^ (32'(addr[39:32]) * 32'h9E37_79B9);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] hashed_beat(logic [39:0] addr);
    logic [255:0] beat;
    for (int k = 0; k < 8; k++) begin
      beat[32 * k +: 32] = word32(addr + 40'(4 * k));
    end
    return beat;
  endfunction

  function automatic logic [1:0] beat_resp(logic [39:0] addr);
    if (overlay_resp.exists(addr)) begin
      return overlay_resp[addr];
    end
    return 2'd0;
  endfunction

  // An error beat carries the inverted hash, so data that the block fails to zero shows up.
  function automatic logic [255:0] beat_data(logic [39:0] addr);
    if (beat_resp(addr) != 2'd0) begin
      return ~hashed_beat(addr);
    end
    if (overlay_data.exists(addr)) begin
      return overlay_data[addr];
    end
    return hashed_beat(addr);
  endfunction

  // Fabric: in-order bursts, a fixed latency from the address handshake to the
  // first beat, optional stalls on arready and rvalid, and everything dropped
  // with core_rst_n (the port's ARESETn).
  int fabric_latency = 300;
  int ar_stall_percent = 0;
  int r_stall_percent = 0;
  logic [39:0] burst_addr [$];
  int burst_beats [$];
  int burst_row [$];
  longint burst_due [$];
  longint top_rows_done [$];
  longint reads_done [$];
  int beat_count = 0;
  int outstanding_peak = 0;
  longint bursts_total = 0;
  longint beats_total = 0;
  longint error_beats_sent = 0;
  longint split_bursts = 0;
  longint last_activity_cycle = 0;
  longint first_read_cycle = -1;
  bit ar_waiting = 1'b0;
  logic [39:0] held_araddr = '0;
  logic [7:0] held_arlen = '0;
  logic [15:0] held_arfields = '0;
  bit quiet = 1'b0;
  bit silent = 1'b0;

  always @(posedge core_clk) begin : fabric
    logic [39:0] addr;
    logic stall;
    int start;

    if (!core_rst_n) begin
      burst_addr.delete();
      burst_beats.delete();
      burst_row.delete();
      burst_due.delete();
      beat_count = 0;
      ar_waiting = 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
      m_axi_arready <= 1'b1;
      if (m_axi_arvalid || m_axi_rready || pix_valid) begin
        fail("a core handshake output is high during core reset");
      end
    end else begin
      // address channel rules
      if (ar_waiting && !(m_axi_arvalid && m_axi_araddr == held_araddr && m_axi_arlen == held_arlen
                          && {m_axi_arid, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot}
                             == held_arfields)) begin
        fail($sformatf("AR withdrawn or changed before arready (address %h)", held_araddr));
      end
      if (m_axi_arvalid) begin
        start = int'(m_axi_araddr[11:0]);
        if (m_axi_arid != 4'd0 || m_axi_arsize != 3'd5 || m_axi_arburst != 2'b01
            || m_axi_arcache != 4'b0011 || m_axi_arprot != 3'b000) begin
          fail($sformatf("AR fields id %0d size %0d burst %0d cache %b prot %b", m_axi_arid,
                         m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot));
        end
        if (m_axi_araddr[4:0] != 5'd0 || m_axi_arlen > 8'd9) begin
          fail($sformatf("AR address %h length %0d", m_axi_araddr, m_axi_arlen + 1));
        end
        if (start + 32 * (int'(m_axi_arlen) + 1) > 4096) begin
          fail($sformatf("burst at %h of %0d beats crosses 4 KB", m_axi_araddr, m_axi_arlen + 1));
        end
        if (m_axi_arready && !known_read(m_axi_araddr, int'(m_axi_arlen) + 1)) begin
          fail($sformatf("burst at %h of %0d beats is neither a tile nor a mesh row", m_axi_araddr,
                         m_axi_arlen + 1));
        end
      end
      if (quiet && (m_axi_arvalid || m_axi_rready || pix_valid)) begin
        fail($sformatf("handshake outputs in standby: arvalid %b rready %b pix_valid %b",
                       m_axi_arvalid, m_axi_rready, pix_valid));
      end
      if (silent && (m_axi_arvalid || pix_valid)) begin
        fail($sformatf("read or pixel with no frame enabled: arvalid %b pix_valid %b",
                       m_axi_arvalid, pix_valid));
      end
      ar_waiting = m_axi_arvalid && !m_axi_arready;
      held_araddr = m_axi_araddr;
      held_arlen = m_axi_arlen;
      held_arfields = {m_axi_arid, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot};

      // data channel: the beat in flight is taken
      if (m_axi_rvalid && m_axi_rready) begin
        beat_count++;
        beats_total++;
        last_activity_cycle = cycle;
        if (m_axi_rresp != 2'd0) begin
          error_beats_sent++;
        end
        if (beat_count == burst_beats[0]) begin
          if (burst_row[0] == 0 || burst_row[0] == 1) begin
            top_rows_done.push_back(cycle);
          end
          reads_done.push_back(cycle);
          burst_addr.pop_front();
          burst_beats.pop_front();
          burst_row.pop_front();
          burst_due.pop_front();
          beat_count = 0;
        end
      end

      // address taken
      if (m_axi_arvalid && m_axi_arready) begin
        burst_addr.push_back(m_axi_araddr);
        burst_beats.push_back(int'(m_axi_arlen) + 1);
        burst_row.push_back(tile_row(m_axi_araddr));
        burst_due.push_back(cycle + longint'(fabric_latency));
        bursts_total++;
        last_activity_cycle = cycle;
        if (first_read_cycle < 0) begin
          first_read_cycle = cycle;
        end
        if (m_axi_arlen < 8'd9 && start + 32 * (int'(m_axi_arlen) + 1) == 4096) begin
          split_bursts++;
        end
        if (burst_addr.size() > MAX_OUTSTANDING) begin
          fail($sformatf("%0d bursts outstanding", burst_addr.size()));
        end
        if (burst_addr.size() > outstanding_peak) begin
          outstanding_peak = burst_addr.size();
        end
      end

      // next beat, held until taken
      if (!(m_axi_rvalid && !m_axi_rready)) begin
        r_random <= next_random(r_random);
        stall = (r_random % 100) < 32'(r_stall_percent);
        if (burst_addr.size() > 0 && burst_due[0] <= cycle + 1 && !stall) begin
          addr = burst_addr[0] + 40'(32 * beat_count);
          m_axi_rvalid <= 1'b1;
          m_axi_rdata <= beat_data(addr);
          m_axi_rresp <= beat_resp(addr);
          m_axi_rid <= 4'd0;
          m_axi_rlast <= beat_count == burst_beats[0] - 1;
        end else begin
          m_axi_rvalid <= 1'b0;
          m_axi_rlast <= 1'b0;
        end
      end

      ar_random <= next_random(ar_random);
      m_axi_arready <= (ar_random % 100) >= 32'(ar_stall_percent);
    end

    if (core_rst_n && $isunknown({m_axi_arvalid, m_axi_rready, pix_valid})) begin
      fail("a core handshake output is unknown");
    end
  end

  // Display: always ready, a raster of 2250 pixel periods a line with 2160
  // active at one pixel every two cycles, or random
  int display_mode = DISPLAY_ALWAYS;
  int display_percent = 100;
  longint raster_start = 0;
  int blank_lines = 0;
  bit display_active = 1'b0;
  int underflow_pixels = 0;
  longint underflow_cycles = 0;
  longint active_start_cycle = -1;
  realtime active_start_time = 0.0;

  always @(posedge core_clk) begin : display
    longint position;
    longint line;
    longint column;
    bit active;

    active = 1'b0;
    display_random <= next_random(display_random);
    if (display_mode == DISPLAY_RASTER) begin
      position = cycle + 1 - raster_start;
      line = position / longint'(LINE_CYCLES) - longint'(blank_lines);
      column = position % longint'(LINE_CYCLES);
      active = position >= 0 && line >= 0 && column < longint'(ACTIVE_CYCLES);
      pix_ready <= active && column % 2 == 0;
      if (active && active_start_cycle < 0) begin
        active_start_cycle = cycle + 1;
        active_start_time = $realtime;
      end
    end else if (display_mode == DISPLAY_RANDOM) begin
      pix_ready <= (display_random % 100) < 32'(display_percent);
    end else begin
      pix_ready <= 1'b1;
    end
    display_active <= active;
  end

  // Pixel port: every accepted pixel is logged, and the port rules are checked
  logic [31:0] pixel_log [$];
  longint pixel_time [$];
  int frame_first [$];
  int frame_number_base = 0;
  bit pix_waiting = 1'b0;
  logic [31:0] held_pixel = '0;
  longint last_pixel_cycle = 0;
  longint max_pixel_gap = 0;

  always @(posedge core_clk) begin : pixel_monitor
    if (core_rst_n) begin
      if (pix_waiting && !(pix_valid && {pix_sof, pix_eol, pix_data} == held_pixel)) begin
        fail("pix_valid withdrawn or pixel changed before pix_ready");
      end
      if (pix_valid && pix_ready) begin
        if (pix_sof) begin
          frame_first.push_back(pixel_log.size());
        end else if (frame_first.size() == 0) begin
          fail("first pixel without pix_sof");
        end
        if (frame_first.size() > 0 && pixel_log.size() > frame_first[0]
            && cycle - last_pixel_cycle > max_pixel_gap) begin
          max_pixel_gap = cycle - last_pixel_cycle;
        end
        pixel_log.push_back({pix_sof, pix_eol, pix_data});
        pixel_time.push_back(cycle);
        last_pixel_cycle = cycle;
        last_activity_cycle = cycle;
      end
      if (display_active && pix_ready && !pix_valid && pixel_log.size() < underflow_pixels) begin
        underflow_cycles++;
      end
    end
    pix_waiting = core_rst_n && pix_valid && !pix_ready;
    held_pixel = {pix_sof, pix_eol, pix_data};
  end

  // Expected images: frame f (counted from 1 over the run) shows the image of
  // the last epoch that starts at or before it.
  int epoch_frame [$];
  int epoch_image [$];

  function automatic void add_epoch(int first_frame, int image);
    epoch_frame.push_back(first_frame);
    epoch_image.push_back(image);
  endfunction

  function automatic int image_of(int frame);
    int image;
    image = -1;
    for (int k = 0; k < epoch_frame.size(); k++) begin
      if (epoch_frame[k] <= frame) begin
        image = epoch_image[k];
      end
    end
    return image;
  endfunction

  function automatic int image_width(int image);
    return int'(image_file[image + 1][63:48]);
  endfunction

  function automatic int image_pixels(int image);
    return int'(image_file[image + 1][63:48]) * int'(image_file[image + 1][47:32]);
  endfunction

  function automatic int frame_end(int index);
    return index + 1 < frame_first.size() ? frame_first[index + 1] : pixel_log.size();
  endfunction

  // Frames whose pixels are all in
  function automatic int frames_complete();
    int count;
    int image;
    count = 0;
    for (int f = 0; f < frame_first.size(); f++) begin
      image = image_of(f + 1);
      if (image >= 0 && frame_end(f) - frame_first[f] >= image_pixels(image)) begin
        count = f + 1;
      end
    end
    return count;
  endfunction

  function automatic void check_frames(int expected_frames);
    int image;
    int width;
    int offset;
    int first;
    int count;
    int mismatches;
    logic [31:0] entry;
    logic [29:0] expected;

    if (expected_frames >= 0 && frame_first.size() != expected_frames) begin
      fail($sformatf("%0d frames delivered, %0d expected", frame_first.size(), expected_frames));
    end
    mismatches = 0;
    for (int f = 0; f < frame_first.size(); f++) begin
      image = image_of(f + 1);
      if (image < 0 || image >= image_count) begin
        fail($sformatf("frame %0d has no expected image", f + 1));
        return;
      end
      width = image_width(image);
      offset = int'(image_file[image + 1][31:0]);
      first = frame_first[f];
      count = frame_end(f) - first;
      if (count != image_pixels(image)) begin
        fail($sformatf("frame %0d has %0d pixels, image %0d has %0d", f + 1, count, image,
                       image_pixels(image)));
        return;
      end
      for (int k = 0; k < count; k++) begin
        entry = pixel_log[first + k];
        expected = pixel_file[offset + k + 1][29:0];
        if (entry[29:0] != expected || entry[31] != (k == 0) || entry[30] != (k % width == width - 1)) begin
          if (mismatches < 8) begin
            $display("frame %0d pixel (%0d, %0d): data %h sof %b eol %b, expected %h", f + 1,
                     k % width, k / width, entry[29:0], entry[31], entry[30], expected);
          end
          mismatches++;
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d pixels differ from the model", mismatches));
    end
    $display("checked %0d frames, %0d pixels", frame_first.size(), pixel_log.size());
  endfunction

  // A core reset drops the frame in progress, and frame numbers count from one again.
  function automatic void drop_open_frame();
    int index;
    int image;
    index = frame_first.size() - 1;
    if (index >= 0) begin
      image = image_of(index + 1);
      if (image < 0 || pixel_log.size() - frame_first[index] < image_pixels(image)) begin
        while (pixel_log.size() > frame_first[index]) begin
          void'(pixel_log.pop_back());
          void'(pixel_time.pop_back());
        end
        void'(frame_first.pop_back());
      end
    end
    frame_number_base = frame_first.size();
  endfunction

  // Ring controller
  bit ring_raw = 1'b0;
  logic [47:0] raw_packets [$];
  longint raw_start [$];
  int ring_fragments = 0;
  bit expect_read [$];
  logic [7:0] expect_addr [$];
  logic [31:0] expect_data [$];
  longint expect_start [$];
  logic [31:0] read_results [$];
  longint ring_delay = -1;
  logic [7:0] out_bytes [6];
  int out_position = 0;
  longint out_start = 0;

  // One process owns the ring input pins. It takes a byte (or an idle cycle)
  // from the queue at each falling edge, clear of the node's sampling edge.
  logic [8:0] ring_queue [$];

  always @(negedge ring_clk) begin : ring_driver
    logic [8:0] entry;
    entry = 9'h000;
    if (ring_queue.size() > 0) begin
      entry = ring_queue.pop_front();
    end
    cfg_in_valid <= entry[8];
    cfg_in_data <= entry[7:0];
  end

  task automatic ring_packet(input logic [7:0] header, input logic [7:0] addr,
                             input logic [31:0] data, input int length = 6);
    logic [7:0] packet [6];
    packet[0] = header;
    packet[1] = addr;
    for (int k = 0; k < 4; k++) begin
      packet[2 + k] = data[8 * k +: 8];
    end
    for (int k = 0; k < length; k++) begin
      ring_queue.push_back({1'b1, packet[k]});
    end
  endtask

  task automatic ring_idle(input int count);
    repeat (count) ring_queue.push_back(9'h000);
  endtask

  // Waits until every queued byte has been sampled by the node.
  task automatic ring_drain();
    while (ring_queue.size() > 0) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] data);
    expect_read.push_back(1'b0);
    expect_addr.push_back(addr);
    expect_data.push_back(data);
    ring_packet(8'h00, addr, data);
  endtask

  task automatic ring_flush();
    int open;
    longint start;
    open = expect_addr.size();
    start = ring_cycle;
    while (expect_addr.size() > 0) begin
      @(posedge ring_clk);
      if (expect_addr.size() != open) begin
        open = expect_addr.size();
        start = ring_cycle;
      end
      if (ring_cycle - start > 100) begin
        fail("ring reply missing");
      end
    end
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [31:0] data);
    expect_read.push_back(1'b1);
    expect_addr.push_back(addr);
    expect_data.push_back('0);
    ring_packet(8'h40, addr, 32'h0);
    ring_flush();
    data = read_results.pop_front();
  endtask

  function automatic void ring_forget();
    expect_read.delete();
    expect_addr.delete();
    expect_data.delete();
    expect_start.delete();
    read_results.delete();
    raw_packets.delete();
    raw_start.delete();
  endfunction

  bit verbose = 1'b0;

  function automatic void ring_reply(logic [47:0] packet, longint start);
    logic [7:0] header;
    logic [7:0] addr;
    logic [31:0] data;
    longint delay;
    header = packet[7:0];
    addr = packet[15:8];
    data = packet[47:16];
    if (verbose) begin
      $display("%0t ring reply %h, %0d requests open", $realtime, packet, expect_addr.size());
    end
    if (expect_addr.size() == 0) begin
      fail($sformatf("ring packet %h without a request", packet));
      return;
    end
    if (header != {1'b1, expect_read[0], 6'd0} || addr != expect_addr[0]
        || (!expect_read[0] && data != expect_data[0])) begin
      fail($sformatf("ring reply %h to %s of %h (data %h)", packet,
                     expect_read[0] ? "a read" : "a write", expect_addr[0], expect_data[0]));
    end
    delay = start - expect_start[0];
    if (ring_delay < 0) begin
      ring_delay = delay;
    end else if (delay != ring_delay) begin
      fail($sformatf("ring delay %0d cycles, earlier %0d", delay, ring_delay));
    end
    if (expect_read[0]) begin
      read_results.push_back(data);
    end
    void'(expect_read.pop_front());
    void'(expect_addr.pop_front());
    void'(expect_data.pop_front());
    void'(expect_start.pop_front());
  endfunction

  // Input packets are framed as the node frames them, for the delay check.
  int in_position = 0;
  longint in_start = 0;
  event packet_framed;

  always @(posedge ring_clk) begin : ring_input_monitor
    if (!ring_rst_n || !cfg_in_valid) begin
      in_position = 0;
    end else begin
      if (verbose) begin
        $display("%0t ring in %h", $realtime, cfg_in_data);
      end
      if (in_position == 0) begin
        in_start = ring_cycle;
      end
      in_position++;
      if (in_position == 6) begin
        in_position = 0;
        -> packet_framed;
        if (!ring_raw) begin
          expect_start.push_back(in_start);
        end
      end
    end
  end

  always @(posedge ring_clk) begin : ring_monitor
    if (!ring_rst_n) begin
      if (cfg_out_valid) begin
        fail("cfg_out_valid high during ring reset");
      end
      out_position = 0;
    end else if (cfg_out_valid) begin
      if (verbose) begin
        $display("%0t ring out %h", $realtime, cfg_out_data);
      end
      if (out_position == 0) begin
        out_start = ring_cycle;
      end
      out_bytes[out_position] = cfg_out_data;
      out_position++;
      if (out_position == 6) begin
        out_position = 0;
        if (ring_raw) begin
          raw_packets.push_back({out_bytes[5], out_bytes[4], out_bytes[3], out_bytes[2],
                                 out_bytes[1], out_bytes[0]});
          raw_start.push_back(out_start);
        end else begin
          ring_reply({out_bytes[5], out_bytes[4], out_bytes[3], out_bytes[2], out_bytes[1],
                      out_bytes[0]}, out_start);
        end
      end
    end else if (out_position != 0) begin
      ring_fragments++;
      out_position = 0;
    end
  end

  // Waiting
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_frames(input int count, input longint limit = 400000);
    longint start;
    start = cycle;
    while (frame_first.size() < count) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("frame %0d never started at the pixel port", count));
      end
    end
  endtask

  task automatic wait_pixels(input int count, input longint limit = 400000);
    longint start;
    start = cycle;
    while (pixel_log.size() < count) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("pixel %0d never came", count));
      end
    end
  endtask

  // Waits until no pixel, address or beat has moved for a while and no read is open.
  task automatic wait_idle(input int quiet_cycles = 2000, input longint limit = 600000);
    longint start;
    start = cycle;
    while (cycle - last_activity_cycle < longint'(quiet_cycles) || burst_addr.size() > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail("the block never went idle");
      end
    end
  endtask

  task automatic enable_frames(input bit enable);
    ring_write(REG_CTRL, {31'd0, enable});
    ring_flush();
  endtask

  // Ring steps of the case
  int copy_open_reads = 0;
  int step_masks [int];
  int step_frames [int];

  task automatic apply_step(input int step, input int image = -1, input bit repeat_writes = 1'b1);
    logic [87:0] entry;
    logic [7:0] op;
    logic [7:0] addr;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    logic [7:0] watch_addr;
    logic [31:0] watch_old;
    logic [7:0] repeat_addr;
    logic [31:0] repeat_data;
    bit watching;
    bit repeating;
    longint start;
    int taken;

    watching = 1'b0;
    repeating = 1'b0;
    status = '0;
    watch_addr = '0;
    watch_old = '0;
    repeat_addr = '0;
    repeat_data = '0;
    step_masks[step] = 0;
    for (int k = 1; k <= ring_count; k++) begin
      entry = ring_file[k];
      if (int'(entry[87:80]) != step) begin
        continue;
      end
      op = entry[79:72];
      addr = entry[71:64];
      data = entry[63:32];
      case (op)
        OP_WRITE, OP_REPEAT: begin
          ring_write(addr, data);
          if (addr == REG_COMMIT) begin
            step_masks[step] = step_masks[step] | int'(data[4:0]);
          end
          if (op == OP_REPEAT) begin
            repeating = 1'b1;
            repeat_addr = addr;
            repeat_data = data;
          end
        end
        OP_READ: begin
          ring_read(addr, value);
          if (value != entry[31:0]) begin
            fail($sformatf("register %h reads %h, expected %h", addr, value, entry[31:0]));
          end
        end
        OP_TAKEN: begin
          watching = 1'b1;
          watch_addr = addr;
          ring_read(REG_STATUS, status);
          ring_read(addr, watch_old);
        end
        default: fail($sformatf("unknown ring operation %0d", op));
      endcase
    end
    ring_flush();

    // Poll until the frame that took the step shows up in TAKEN, writing the
    // pending set again meanwhile so that some writes meet a copy.
    if (watching) begin
      start = cycle;
      value = watch_old;
      while (value == watch_old) begin
        if (repeating && repeat_writes) begin
          ring_write(repeat_addr, repeat_data);
        end
        ring_read(REG_STATUS, data);
        if (data[17]) begin
          copy_open_reads++;
        end
        ring_read(watch_addr, value);
        if (cycle - start > 200000) begin
          fail($sformatf("step %0d was never taken", step));
        end
      end
      taken = int'(value[15:0]);
      // STATUS reads zero after a ring reset until the next copy.
      if (taken <= int'(status[15:0]) || (status[15:0] != 16'd0 && taken > int'(status[15:0]) + 3)) begin
        fail($sformatf("step %0d taken by frame %0d, status read %0d before the commit", step,
                       taken, status[15:0]));
      end
      step_frames[step] = taken;
      add_epoch(frame_number_base + taken, image < 0 ? step : image);
      $display("step %0d taken by frame %0d", step, taken);
    end
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] mask,
                             input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(addr, value);
    if ((value & mask) != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, value,
                     expected, mask));
    end
  endtask

  // Runs

  // Line rate of a narrow frame in cycles per 100 lines. Each line is timed
  // from the last pixel of the line before it, and timing starts with the
  // first such pixel that leaves HIT_SETTLE_CYCLES after the last beat of the
  // frame's reads, tiles and mesh rows alike.
  task automatic narrow_rate(input int frame, output longint rate, output int from_line,
                             output longint longest, output longint frame_longest);
    int first;
    int last;
    int width;
    int start;
    int lines;
    longint previous_end;
    longint settle;
    longint span;

    first = frame_first[frame];
    last = frame_end(frame) - 1;
    width = image_width(image_of(frame + 1));
    previous_end = frame > 0 ? pixel_time[first - 1] : 0;
    settle = -1;
    foreach (reads_done[k]) begin
      if (reads_done[k] > previous_end && reads_done[k] <= pixel_time[last]
          && reads_done[k] > settle) begin
        settle = reads_done[k];
      end
    end
    start = first + width;
    while (start <= last && pixel_time[start - 1] <= settle + longint'(HIT_SETTLE_CYCLES)) begin
      start += width;
    end
    lines = (last + 1 - start) / width;
    from_line = (start - first) / width;
    rate = 0;
    longest = 0;
    frame_longest = 0;
    if (lines < NARROW_LINES) begin
      fail($sformatf("frame %0d has %0d lines after its last read, too few to measure", frame + 1,
                     lines));
      return;
    end

    for (int k = first + 2 * width - 1; k <= last; k += width) begin
      span = pixel_time[k] - pixel_time[k - width];
      if (span > frame_longest) begin
        frame_longest = span;
      end
      if (k >= start && span > longest) begin
        longest = span;
      end
    end
    span = pixel_time[last] - pixel_time[start - 1];
    rate = (span * 100 + longint'(lines / 2)) / longint'(lines);
  endtask

  // One frame a step, each at its own fabric latency. Every 1,000-pixel
  // window within a frame is timed, from the first pixel that leaves
  // HIT_SETTLE_CYCLES after the last beat of tile rows 0 and 1. Narrow
  // frames get their line rate instead, which is reported and not judged.
  task automatic run_hits();
    int latency [7] = '{300, 20, 160, 300, 60, 240, 100};
    int first;
    int last;
    int start;
    int windows;
    int frame_worst_pixel;
    longint previous_end;
    longint settle;
    longint span;
    longint frame_worst;
    longint worst;
    int worst_frame;
    int worst_pixel;
    int measured;
    int width;
    longint rate;
    longint longest;
    longint frame_longest;
    longint narrow_worst;
    int from_line;

    for (int step = 0; step < image_count; step++) begin
      fabric_latency = latency[step % 7];
      apply_step(step);
      add_epoch(frame_first.size() + 1, step);
      enable_frames(1'b1);
      wait_frames(frame_first.size() + 1);
      enable_frames(1'b0);
      wait_idle();
    end
    check_frames(image_count);

    worst = 0;
    worst_frame = 0;
    worst_pixel = 0;
    windows = 0;
    measured = 0;
    narrow_worst = 0;
    for (int f = 0; f < frame_first.size(); f++) begin
      width = image_width(image_of(f + 1));
      if (width <= NARROW_WIDTH) begin
        narrow_rate(f, rate, from_line, longest, frame_longest);
        $display("narrow frame %0d: width %0d, latency %0d, %s", f + 1, width, latency[f % 7],
                 $sformatf("from line %0d, %0d cycles per 100 lines, longest line %0d, %0d in the frame",
                           from_line, rate, longest, frame_longest));
        figure($sformatf("narrow_cycles_per_100_lines_w%0d", width), rate);
        if (rate > narrow_worst) begin
          narrow_worst = rate;
        end
        continue;
      end
      first = frame_first[f];
      last = frame_end(f) - 1;
      previous_end = f > 0 ? pixel_time[first - 1] : 0;
      settle = -1;
      foreach (top_rows_done[k]) begin
        if (top_rows_done[k] > previous_end && top_rows_done[k] <= pixel_time[last]
            && top_rows_done[k] > settle) begin
          settle = top_rows_done[k];
        end
      end
      start = first;
      if (settle >= 0) begin
        while (start <= last && pixel_time[start] <= settle + longint'(HIT_SETTLE_CYCLES)) begin
          start++;
        end
      end
      if (last - start < HIT_WINDOW) begin
        fail($sformatf("frame %0d has %0d pixels after its first two tile rows, too few to measure",
                       f + 1, last - start));
      end
      frame_worst = 0;
      frame_worst_pixel = 0;
      for (int k = start; k + HIT_WINDOW <= last; k++) begin
        span = pixel_time[k + HIT_WINDOW] - pixel_time[k];
        if (span > frame_worst) begin
          frame_worst = span;
          frame_worst_pixel = k - first;
        end
        windows++;
      end
      measured += last - start + 1;
      $display("hit frame %0d: width %0d, latency %0d, from pixel %0d, worst %0d at pixel %0d",
               f + 1, width, latency[f % 7], start - first, frame_worst,
               frame_worst_pixel);
      if (frame_worst > worst) begin
        worst = frame_worst;
        worst_frame = f + 1;
        worst_pixel = frame_worst_pixel;
      end
    end
    figure("hit_pixels_measured", measured);
    figure("hit_windows", windows);
    figure("hit_worst_frame", worst_frame);
    figure("hit_worst_pixel", worst_pixel);
    figure("hit_cycles_per_kpixel", worst);
    figure("narrow_worst_cycles_per_100_lines", narrow_worst);
    if (worst > HIT_LIMIT) begin
      fail($sformatf("%0d cycles for 1,000 pixels on hits, frame %0d from pixel %0d", worst,
                     worst_frame, worst_pixel));
    end
  endtask

  task automatic run_workload();
    fabric_latency = 300;
    apply_step(0);
    add_epoch(1, 0);
    underflow_pixels = image_pixels(0);
    blank_lines = 2;
    enable_frames(1'b1);
    raster_start = cycle;
    display_mode = DISPLAY_RASTER;
    wait_frames(1);
    enable_frames(1'b0);
    wait_pixels(image_pixels(0), 800000);
    figure("active_start_ns", longint'(active_start_time));
    figure("active_end_ns", longint'($realtime));
    wait_idle();
    check_frames(1);
    figure(test_name == "workload" ? "underflow_cycles" : "offset_underflow_cycles",
           underflow_cycles);
  endtask

  // Rate of one frame of a layer turned by 90 degrees, from the frame's first
  // read to its last pixel. It is a limit of the cache geometry, so it is
  // reported and not judged.
  task automatic run_rotated();
    longint frame_cycles;
    int pixels;
    fabric_latency = 300;
    apply_step(0);
    add_epoch(1, 0);
    enable_frames(1'b1);
    wait_frames(1);
    enable_frames(1'b0);
    wait_idle();
    check_frames(1);

    pixels = image_pixels(0);
    frame_cycles = pixel_time[frame_first[0] + pixels - 1] - first_read_cycle;
    figure("rotated_frame_cycles", frame_cycles);
    figure("rotated_cycles_per_pixel", (frame_cycles + longint'(pixels / 2)) / longint'(pixels));
  endtask

  task automatic standby_stretch(input int cycles, input bit report);
    if (m_axi_arvalid || m_axi_rready || pix_valid) begin
      fail($sformatf("handshake outputs at the drain point: arvalid %b rready %b pix_valid %b",
                     m_axi_arvalid, m_axi_rready, pix_valid));
    end
    if (report) begin
      figure("standby_start_ns", longint'($realtime));
    end
    quiet = 1'b1;
    core_cycles(cycles);
    quiet = 1'b0;
    if (report) begin
      figure("standby_end_ns", longint'($realtime));
    end
  endtask

  task automatic run_standby();
    fabric_latency = 300;
    apply_step(0);
    add_epoch(1, 0);
    enable_frames(1'b1);
    wait_frames(1);
    enable_frames(1'b0);
    wait_idle();
    if (frames_complete() != 1 || frame_first.size() != 1) begin
      fail("the frame before standby did not arrive whole");
    end
    standby_stretch(12000, 1'b1);

    // a ring write alone wakes the block
    enable_frames(1'b1);
    wait_frames(2);
    enable_frames(1'b0);
    wait_idle();
    if (frames_complete() != 2 || frame_first.size() != 2) begin
      fail("the frame after standby did not arrive whole");
    end
    standby_stretch(2000, 1'b0);

    // a set committed in standby is taken by the frame that the wake starts
    apply_step(1);
    add_epoch(3, 1);
    enable_frames(1'b1);
    wait_frames(3);
    enable_frames(1'b0);
    wait_idle();
    check_frames(3);
  endtask

  task automatic run_reset_core();
    longint release_cycle;
    logic [31:0] status;
    fabric_latency = 300;
    display_mode = DISPLAY_RANDOM;
    display_percent = 60;
    apply_step(0);
    add_epoch(1, 0);
    enable_frames(1'b1);

    // reads outstanding and a pixel waiting at the port
    wait_pixels(1500);
    while (!(burst_addr.size() > 0 && pix_valid && !pix_ready)) begin
      @(posedge core_clk);
    end
    figure("reset_outstanding_reads", burst_addr.size());
    #(core_high_ns / 2.0);
    core_rst_n = 1'b0;
    #0.001;
    if (m_axi_arvalid || m_axi_rready || pix_valid) begin
      fail("a core handshake output stays high once core_rst_n is asserted");
    end
    drop_open_frame();

    // the ring side keeps its registers through a core reset
    ring_read(REG_STATUS, status);
    if (status[15:0] == 16'd0) begin
      fail("status lost its frame number in core reset");
    end
    read_expect(REG_TAKEN_GLOBAL + 8'd1, 32'hffff_ffff, 32'd1, "taken in core reset");
    core_cycles(600);
    read_expect(REG_STATUS, 32'hffff_ffff, status, "status held in core reset");

    // release mid ring cycle with a CTRL write in the same cycle
    @(posedge ring_clk);
    #1.0;
    core_rst_n = 1'b1;
    release_cycle = cycle;
    first_read_cycle = -1;
    add_epoch(frame_number_base + 1, 0);
    enable_frames(1'b1);
    wait_frames(frame_number_base + 2);
    figure("first_read_after_reset_cycles", first_read_cycle - release_cycle);
    enable_frames(1'b0);
    wait_idle();
    check_frames(frame_number_base + 2);
    for (int k = 0; k < 5; k++) begin
      read_expect(REG_TAKEN_GLOBAL + 8'(k), 32'hffff_ffff, 32'd1, "taken after core reset");
    end
    read_expect(REG_STATUS, 32'h0000_ffff, 32'd2, "status after core reset");

    run_test_mode(1);
  endtask

  // Test mode bypasses both reset synchronizers, so each domain leaves reset
  // at the first edge of its clock with the pin high. Both resets are pulsed
  // with scan_mode raised while they are low, and the node must answer a read
  // whose first byte it samples at the first ring edge after the release.
  task automatic run_test_mode(input int step);
    @(posedge core_clk);
    #(core_high_ns / 2.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    drop_open_frame();
    core_cycles(24);
    scan_mode = 1'b1;
    core_cycles(24);

    #(core_high_ns / 2.0);
    core_rst_n = 1'b1;
    ring_raw = 1'b1;
    release_with_packet(1, 8'h40, REG_STATUS, 32'h0);
    if (raw_packets.size() != 1 || raw_packets[0] != {32'h0, REG_STATUS, 8'hc0}) begin
      fail($sformatf("%0d ring packets for a read started at the first ring edge in test mode",
                     raw_packets.size()));
    end
    ring_forget();
    ring_raw = 1'b0;

    // every set written again, and the first frame numbered one
    apply_step(step);
    add_epoch(frame_number_base + 1, step);
    enable_frames(1'b1);
    wait_frames(frame_number_base + 1);
    enable_frames(1'b0);
    wait_idle();
    check_frames(frame_number_base + 1);
    for (int k = 0; k < 5; k++) begin
      read_expect(REG_TAKEN_GLOBAL + 8'(k), 32'hffff_ffff, 32'd1, "taken in test mode");
    end
    read_expect(REG_STATUS, 32'hffff_ffff, 32'd1, "status in test mode");
  endtask

  // Raises ring_rst_n 1 ns after a ring edge and sends a packet whose first
  // byte the node samples at the given edge after the release.
  task automatic release_with_packet(input int edge_number, input logic [7:0] header,
                                     input logic [7:0] addr, input logic [31:0] data);
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    ring_idle(edge_number - 1);
    ring_packet(header, addr, data);
    ring_idle(1);
    ring_drain();
    ring_cycles(20);
  endtask

  task automatic ring_reset_pulse();
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    ring_cycles(3);
  endtask

  task automatic run_reset_ring();
    int frames_at_reset;
    longint gap_before;
    longint start;
    fabric_latency = 300;
    apply_step(0);
    add_epoch(1, 0);
    enable_frames(1'b1);
    wait_frames(3);
    gap_before = max_pixel_gap;

    // the reset cuts a read packet in half
    ring_raw = 1'b1;
    ring_packet(8'h40, REG_STATUS, 32'h0);
    ring_cycles(3);
    #2.0;
    ring_rst_n = 1'b0;
    ring_drain();
    ring_forget();
    frames_at_reset = frame_first.size();
    max_pixel_gap = 0;

    // bytes sent during the reset are dropped: frames keep running
    ring_packet(8'h00, REG_CTRL, 32'h0);
    ring_drain();
    start = cycle;
    while (frame_first.size() < frames_at_reset + 3) begin
      @(posedge core_clk);
      if (cycle - start > 100000) begin
        fail("frames stopped during the ring reset");
      end
    end
    figure("frames_in_ring_reset", frame_first.size() - frames_at_reset);
    figure("pixel_gap_before_ring_reset", gap_before);
    figure("pixel_gap_in_ring_reset", max_pixel_gap);
    if (max_pixel_gap > gap_before + gap_before / 4 + 100) begin
      fail($sformatf("pixel port stalled %0d cycles in ring reset, %0d before", max_pixel_gap,
                     gap_before));
    end

    // The node takes bytes from the third ring edge after the release. Packets
    // that start at the first and second edges are dropped whole, the write
    // among them included, and one that starts at the third is answered.
    release_with_packet(1, 8'h40, REG_CTRL, 32'h0);
    if (raw_packets.size() != 0) begin
      fail("a read started at the first ring edge after release was answered");
    end
    ring_reset_pulse();
    release_with_packet(2, 8'h00, RELEASE_PROBE, 32'h0456_0123);
    if (raw_packets.size() != 0) begin
      fail("a write started at the second ring edge after release was answered");
    end
    ring_reset_pulse();
    release_with_packet(3, 8'h40, REG_CTRL, 32'h0);
    if (raw_packets.size() != 1 || raw_packets[0] != {32'h0, REG_CTRL, 8'hc0}) begin
      fail($sformatf("%0d ring packets for a read started at the third ring edge after release",
                     raw_packets.size()));
    end
    ring_forget();
    ring_raw = 1'b0;
    read_expect(RELEASE_PROBE, 32'hffff_ffff, 32'h0, "register after a write at the second edge");

    // only the set committed after the reset is taken
    apply_step(1, 1);
    wait_frames(frame_number_base + step_frames[1] + 1);
    enable_frames(1'b0);
    wait_idle();
    read_expect(REG_TAKEN_GLOBAL, 32'hffff_ffff, 32'd0, "global set after ring reset");
    for (int k = 0; k < 4; k++) begin
      if (k != 1) begin
        read_expect(REG_TAKEN_GLOBAL + 8'(k + 1), 32'hffff_ffff, 32'd0, "layer set after ring reset");
      end
    end
    check_frames(-1);
  endtask

  task automatic silent_stretch(input int cycles);
    silent = 1'b1;
    core_cycles(cycles);
    silent = 1'b0;
  endtask

  // Writes CTRL to one and asserts core_rst_n in the middle of the given core
  // cycle after the ring edge that samples the write's byte 5.
  task automatic ctrl_with_core_reset(input int delay, input int hold);
    ring_write(REG_CTRL, 32'd1);
    @(packet_framed);
    core_cycles(delay);
    #(core_high_ns / 2.0);
    core_rst_n = 1'b0;
    drop_open_frame();
    core_cycles(hold);
    #(core_high_ns / 2.0);
    core_rst_n = 1'b1;
    ring_flush();
  endtask

  // After a core reset every set is committed again and CTRL written to one.
  // The first two frames must show the new sets, with every set taken by frame 1.
  task automatic restart_after_core_reset(input int step);
    apply_step(step);
    add_epoch(frame_number_base + 1, step);
    enable_frames(1'b1);
    wait_frames(frame_number_base + 2, 40000);
    enable_frames(1'b0);
    wait_idle();
    read_expect(REG_STATUS, 32'h0000_ffff, 32'(frame_first.size() - frame_number_base),
                "status after the restart");
    for (int k = 0; k < 5; k++) begin
      read_expect(REG_TAKEN_GLOBAL + 8'(k), 32'hffff_ffff, 32'd1, "taken after the restart");
    end
  endtask

  task automatic run_reset_ctrl();
    int holds [6] = '{10, 100, 37, 64, 20, 85};
    int step;
    logic [31:0] status;
    logic [31:0] status_after;
    fabric_latency = 200;
    step = 0;
    apply_step(step);
    add_epoch(1, step);
    enable_frames(1'b1);
    wait_frames(1);
    enable_frames(1'b0);
    wait_idle();

    // From standby, the reset comes once the write has reached the core. The
    // write is lost, and STATUS keeps its frame number.
    for (int delay = 28; delay <= 34; delay++) begin
      ring_read(REG_STATUS, status);
      ctrl_with_core_reset(delay, 10);
      silent_stretch(5000);
      read_expect(REG_STATUS, 32'h0000_ffff, 32'(status[15:0]), "status after a lost CTRL write");
      step = 1 - step;
      restart_after_core_reset(step);
    end

    // From standby, core resets of one to eight core cycles at instants swept
    // over a ring cycle, from two ring cycles after the ring edge that takes
    // byte 5, once the write's transfer has started. Each write is lost,
    // whether the pulse ends before the next ring edge or after it. Late in
    // the sweep the core has asked for the copy of frame 1 before the reset,
    // so STATUS keeps its frame number or reads 1.
    ring_read(REG_STATUS, status);
    for (int delay = 25; delay <= 37; delay++) begin
      for (int hold = 1; hold <= 8; hold++) begin
        ctrl_with_core_reset(delay, hold);
        silent_stretch(1500);
        ring_read(REG_STATUS, status_after);
        if (status_after[15:0] != status[15:0] && status_after[15:0] != 16'd1) begin
          fail($sformatf("status after a core reset of %0d cycles %0d cycles after CTRL: %h",
                         hold, delay, status_after));
        end
      end
    end
    step = 1 - step;
    restart_after_core_reset(step);

    // With frames running, a ring reset clears the ring side and CTRL is
    // written to one again just before the core reset. Whether or not the
    // write takes effect, no frame may start on the zero sets.
    for (int k = 0; k < 6; k++) begin
      enable_frames(1'b1);
      wait_frames(frame_first.size() + 2);
      ring_reset_pulse();
      @(posedge ring_clk);
      #1.0;
      ring_rst_n = 1'b1;
      ring_forget();
      ring_idle(2);
      ctrl_with_core_reset(10 + 4 * k, holds[k]);
      silent_stretch(5000);
      step = 1 - step;
      restart_after_core_reset(step);
    end
    check_frames(-1);
  endtask

  // A ring reset just after the first CTRL write that follows a core reset.
  // Step 0 is 8 by 2 pixels and step 1, committed after the ring reset,
  // 16 by 4, so frames are told apart by their pixel count.
  task automatic run_reset_copy();
    int ring_delays [5] = '{24, 33, 42, 51, 60};
    int ring_holds [5] = '{1, 5, 2, 4, 3};
    int core_holds [5] = '{10, 100, 55, 30, 75};
    int taken_frame;
    longint start;
    bit seen;
    fabric_latency = 150;
    for (int k = 0; k < 5; k++) begin
      @(posedge core_clk);
      #(core_high_ns / 2.0);
      core_rst_n = 1'b0;
      drop_open_frame();
      core_cycles(core_holds[k]);
      #(core_high_ns / 2.0);
      core_rst_n = 1'b1;
      ring_cycles(2);

      apply_step(0);
      add_epoch(frame_number_base + 1, 0);
      ring_write(REG_CTRL, 32'd1);
      @(packet_framed);
      core_cycles(ring_delays[k]);
      #(core_high_ns / 2.0);
      ring_rst_n = 1'b0;
      ring_forget();
      ring_cycles(ring_holds[k]);
      #1.0;
      ring_rst_n = 1'b1;
      ring_idle(2);
      apply_step(1);

      // frames of step 0 may come first, if its copy ended before the ring reset
      start = cycle;
      seen = 1'b0;
      while (!seen) begin
        @(posedge core_clk);
        for (int f = frame_number_base; f < frame_first.size(); f++) begin
          if (frame_end(f) - frame_first[f] >= image_pixels(1)) begin
            seen = 1'b1;
          end
        end
        if (cycle - start > 30000) begin
          fail($sformatf("no frame of the sets committed after a ring reset %0d cycles after CTRL",
                         ring_delays[k]));
        end
      end
      enable_frames(1'b0);
      wait_idle();

      taken_frame = 0;
      for (int f = frame_number_base; f < frame_first.size() && taken_frame == 0; f++) begin
        if (frame_end(f) - frame_first[f] != image_pixels(0)) begin
          taken_frame = f + 1 - frame_number_base;
        end
      end
      add_epoch(frame_number_base + taken_frame, 1);
      $display("ring reset %0d cycles after CTRL: step 1 taken by frame %0d", ring_delays[k],
               taken_frame);
      read_expect(REG_TAKEN_GLOBAL, 32'hffff_ffff, 32'(taken_frame), "taken after the ring reset");
      read_expect(REG_STATUS, 32'h0000_ffff, 32'(frame_first.size() - frame_number_base),
                  "status after the ring reset");
    end
    check_frames(-1);
  endtask

  task automatic run_errors();
    fabric_latency = 120;
    read_expect(REG_STATUS, 32'h0001_0000, 32'h0, "axi_error before errors");
    apply_step(0);
    add_epoch(1, 0);
    enable_frames(1'b1);
    wait_frames(1);
    enable_frames(1'b0);
    wait_idle();
    check_frames(1);
    read_expect(REG_STATUS, 32'h0001_0000, 32'h0001_0000, "axi_error after errors");
    figure("error_beats_sent", error_beats_sent);
    figure("split_bursts", split_bursts);
    if (error_beats_sent < longint'(error_entries) || split_bursts < 3) begin
      fail($sformatf("%0d error beats of %0d and %0d 4 KB splits sent", error_beats_sent,
                     error_entries, split_bursts));
    end
  endtask

  task automatic run_single_frame();
    fabric_latency = 300;
    apply_step(0);
    add_epoch(1, 0);
    enable_frames(1'b1);
    wait_frames(1);
    enable_frames(1'b0);
    wait_idle();
    check_frames(1);
  endtask

  task automatic run_frames();
    int last;
    int masks;
    int expected;
    logic [31:0] value;
    fabric_latency = 100;
    apply_step(0);
    add_epoch(1, 0);
    step_frames[0] = 1;
    enable_frames(1'b1);
    for (int step = 1; step < image_count; step++) begin
      apply_step(step);
      if (step_frames[step] <= step_frames[step - 1]) begin
        fail("two steps taken by one frame");
      end
    end
    last = step_frames[image_count - 1];
    wait_frames(last + 1);
    enable_frames(1'b0);
    wait_idle();
    check_frames(-1);

    // every TAKEN register names the frame of the last step that committed its set
    for (int k = 0; k < 5; k++) begin
      expected = 0;
      for (int step = 0; step < image_count; step++) begin
        masks = step_masks[step];
        if (masks[k]) begin
          expected = step_frames[step];
        end
      end
      ring_read(REG_TAKEN_GLOBAL + 8'(k), value);
      if (value != 32'(expected)) begin
        fail($sformatf("TAKEN %0d reads %0d, expected %0d", k, value, expected));
      end
    end
    read_expect(REG_STATUS, 32'h0000_ffff, 32'(frame_first.size()), "status after frames");
    figure("copy_open_reads", copy_open_reads);
  endtask

  // Raw packets out of the node, compared with the list that the run expects
  logic [47:0] expected_out [$];

  function automatic void expect_out(logic [7:0] header, logic [7:0] addr, logic [31:0] data);
    expected_out.push_back({data, addr, header});
  endfunction

  task automatic compare_out();
    ring_drain();
    ring_cycles(16);
    if (raw_packets.size() != expected_out.size()) begin
      fail($sformatf("%0d packets out of the node, %0d expected", raw_packets.size(),
                     expected_out.size()));
    end
    for (int k = 0; k < expected_out.size(); k++) begin
      if (raw_packets[k] != expected_out[k]) begin
        fail($sformatf("node sent %h, expected %h", raw_packets[k], expected_out[k]));
      end
      if (k > 0 && raw_start[k] - raw_start[k - 1] < 6) begin
        fail("packets overlap at the node output");
      end
    end
    raw_packets.delete();
    raw_start.delete();
    expected_out.delete();
  endtask

  task automatic run_ring();
    logic [31:0] original;
    int fragments;

    // registers at hop 0
    apply_step(0);
    figure("ring_delay_cycles", ring_delay);
    ring_read(8'h13, original);
    ring_raw = 1'b1;

    // requests for later nodes go on with the hop count decremented
    ring_packet(8'h01, 8'h13, 32'hdead_beef);
    ring_packet(8'h7f, 8'h02, 32'h0102_0304);
    ring_packet(8'h45, 8'h04, 32'hffff_ffff);
    expect_out(8'h00, 8'h13, 32'hdead_beef);
    expect_out(8'h7e, 8'h02, 32'h0102_0304);
    expect_out(8'h44, 8'h04, 32'hffff_ffff);
    compare_out();

    // replies pass unchanged whatever their hop count
    ring_packet(8'h80, 8'h13, 32'h1111_2222);
    ring_packet(8'hc0, 8'h02, 32'h3333_4444);
    ring_packet(8'hbf, 8'h00, 32'h5555_6666);
    ring_packet(8'hc5, 8'h10, 32'h7777_8888);
    expect_out(8'h80, 8'h13, 32'h1111_2222);
    expect_out(8'hc0, 8'h02, 32'h3333_4444);
    expect_out(8'hbf, 8'h00, 32'h5555_6666);
    expect_out(8'hc5, 8'h10, 32'h7777_8888);
    compare_out();

    // an idle cycle inside a packet discards it
    fragments = ring_fragments;
    ring_packet(8'h00, 8'h13, 32'h0abc_0def, 3);
    ring_idle(1);
    ring_packet(8'h00, 8'h13, 32'h0abc_0def, 5);
    ring_idle(1);
    ring_packet(8'h40, 8'h13, 32'h0);
    expect_out(8'hc0, 8'h13, original);
    compare_out();
    figure("ring_fragments", longint'(ring_fragments - fragments));

    // back to back, without idle cycles
    ring_packet(8'h00, 8'h10, 32'h0000_0001);
    ring_packet(8'h40, 8'h10, 32'h0);
    ring_packet(8'h02, 8'h10, 32'h0000_0000);
    ring_packet(8'h00, 8'h10, 32'h0000_0000);
    ring_packet(8'h40, 8'h10, 32'h0);
    expect_out(8'h80, 8'h10, 32'h0000_0001);
    expect_out(8'hc0, 8'h10, 32'h0000_0001);
    expect_out(8'h01, 8'h10, 32'h0000_0000);
    expect_out(8'h80, 8'h10, 32'h0000_0000);
    expect_out(8'hc0, 8'h10, 32'h0000_0000);
    compare_out();
    ring_raw = 1'b0;

    // nothing forwarded or cut changed a register
    read_expect(8'h13, 32'hffff_ffff, original, "register after forwarded packets");
    read_expect(REG_STATUS, 32'hffff_ffff, 32'h0, "status after forwarded packets");
  endtask

  task automatic run_skew();
    fabric_latency = 300;
    r_stall_percent = 40;
    for (int step = 0; step < image_count; step++) begin
      // The walker only reaches the edge of its lead when the lanes are held back.
      if (step >= 2) begin
        display_mode = DISPLAY_RANDOM;
        display_percent = 20;
      end
      apply_step(step);
      add_epoch(frame_first.size() + 1, step);
      enable_frames(1'b1);
      wait_frames(frame_first.size() + 1);
      enable_frames(1'b0);
      wait_idle();
    end
    check_frames(image_count);
  endtask

  // With one-pixel frames running back to back, copies are frequent enough
  // for STATUS reads to catch one open. Frame numbers must never go back.
  task automatic watch_copies(input int reads);
    logic [31:0] status;
    logic [15:0] previous;
    previous = '0;
    for (int k = 0; k < reads; k++) begin
      ring_read(REG_STATUS, status);
      if (status[17]) begin
        copy_open_reads++;
      end
      if (status[15:0] < previous) begin
        fail($sformatf("STATUS frame number went from %0d to %0d", previous, status[15:0]));
      end
      previous = status[15:0];
    end
  endtask

  task automatic run_stalls();
    longint start;
    longint fast_cycles;
    int last_pixel;

    fabric_latency = 60;
    ar_stall_percent = 30;
    r_stall_percent = 30;
    display_mode = DISPLAY_RANDOM;
    display_percent = 50;
    fast_cycles = 0;
    for (int step = 0; step < image_count; step++) begin
      apply_step(step);
      add_epoch(frame_first.size() + 1, step);
      start = cycle;
      enable_frames(1'b1);
      wait_frames(frame_first.size() + 1);
      if (step == 0) begin
        watch_copies(150);
      end
      enable_frames(1'b0);

      // Fast layers, the last frame. A slot held back past its lane's reach
      // stops the walker for good, so the frame gets a time limit.
      if (step == image_count - 1) begin
        last_pixel = frame_first[frame_first.size() - 1] + image_pixels(step);
        while (pixel_log.size() < last_pixel) begin
          @(posedge core_clk);
          if (cycle - start > FAST_FRAME_LIMIT) begin
            fail($sformatf("fast frame not delivered within %0d cycles, %0d of %0d pixels",
                           FAST_FRAME_LIMIT, pixel_log.size() - frame_first[frame_first.size() - 1],
                           image_pixels(step)));
          end
        end
        fast_cycles = pixel_time[last_pixel - 1] - start;
      end
      wait_idle();
    end
    check_frames(-1);
    figure("frames", frame_first.size());
    figure("fast_frame_cycles", fast_cycles);
    figure("copy_open_reads", copy_open_reads);
    if (copy_open_reads == 0) begin
      fail("STATUS never showed a copy open");
    end
  endtask

  // Run selection
  initial begin
    longint watchdog_ns;

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "hits";
    end
    load_case();
    case (test_name)
      "workload", "workload_offset": watchdog_ns = 200000;
      "hits", "reset_copy": watchdog_ns = 300000;
      "reset_ctrl": watchdog_ns = 500000;
      default: watchdog_ns = 100000;
    endcase
    fork
      begin
        #(real'(watchdog_ns));
        fail($sformatf("watchdog at %0d ns", watchdog_ns));
      end
    join_none

    // both resets from time zero, with the clocks running
    #200.0;
    ring_rst_n = 1'b1;
    #37.0;
    core_rst_n = 1'b1;
    ring_cycles(4);

    case (test_name)
      "hits": run_hits();
      "workload", "workload_offset": run_workload();
      "rotated": run_rotated();
      "standby": run_standby();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_ctrl": run_reset_ctrl();
      "reset_copy": run_reset_copy();
      "errors": run_errors();
      "edges": run_single_frame();
      "frames": run_frames();
      "ring": run_ring();
      "skew": run_skew();
      "stalls": run_stalls();
      default: fail({"unknown test ", test_name});
    endcase

    figure("cycles", cycle);
    figure("bursts", bursts_total);
    figure("beats", beats_total);
    figure("outstanding_peak", outstanding_peak);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
