// Unit testbench of ldc_walker with a fake fill and two fake lanes
module walker_tb;

  localparam int WIDTH = 320;
  localparam int HEIGHT = 24;
  localparam int PIXELS = WIDTH * HEIGHT;
  localparam int FRAMES = 3;
  localparam int FILL_LATENCY = 60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Ports
  logic             frame_start;
  logic [11:0]      act_width;
  logic [11:0]      act_height;
  logic [3:0]       act_layer_enable;
  logic [3:0][39:0] act_tex_base;
  logic [3:0][11:0] act_tex_width;
  logic [3:0][11:0] act_tex_height;
  logic             coord_valid;
  logic             coord_ready;
  logic [3:0][17:0] coord_u;
  logic [3:0][17:0] coord_v;
  logic             tile_req_valid;
  logic             tile_req_ready;
  logic [39:0]      tile_req_addr;
  logic [1:0]       tile_req_layer;
  logic [5:0]       tile_req_slot;
  logic [1:0]       fill_done_valid;
  logic [1:0][1:0]  fill_done_layer;
  logic [1:0][5:0]  fill_done_slot;
  logic [1:0][22:0] lane_progress;
  logic [22:0]      walker_progress;
  logic [3:0][63:0] slot_valid;
  logic             frame_done;
  logic             idle;

  ldc_walker dut (.*);

  // Test mode: 0 mixed layers, 1 one resident tile per layer (walker rate),
  // 2 a narrow layer stepping back a tile row during its row prefetch
  int mode;
  int seed;

  // Layer geometry: u = u0 + x * dudx + y * dudy, v alike, in 1/64 texel
  int u0 [4];
  int dudx [4];
  int dudy [4];
  int v0 [4];
  int dvdx [4];
  int dvdy [4];

  function automatic int wrap18(input int value);
    return value & 32'h3ffff;
  endfunction

  // Mode 2 keeps a narrow layer in one tile column per line and steps it back
  // one tile row every other 4 pixels, so the walker returns to a slot row
  // while the next row is prefetched into it.
  function automatic int coordinate_u(input int layer, input int pixel);
    if (mode == 2) begin
      return wrap18(32 + 512 * ((pixel / WIDTH) % 16) + 64 * (((pixel % WIDTH) / 2) % 8));
    end
    return wrap18(u0[layer] + (pixel % WIDTH) * dudx[layer] + (pixel / WIDTH) * dudy[layer]);
  endfunction

  function automatic int coordinate_v(input int layer, input int pixel);
    if (mode == 2) begin
      return wrap18(32 + 512 * (1 + (pixel / WIDTH) / 2) - 512 * (((pixel % WIDTH) / 4) % 2));
    end
    return wrap18(v0[layer] + (pixel % WIDTH) * dvdx[layer] + (pixel / WIDTH) * dvdy[layer]);
  endfunction

  function automatic int clamp(input int value, input int size);
    if (value < 0) begin
      return 0;
    end
    if (value > size - 1) begin
      return size - 1;
    end
    return value;
  endfunction

  // Tiles of the nonzero-weight taps of one axis, as in the sampling rules
  function automatic void axis_tiles(input int coord, input int size, output int first, output int second, output bit two);
    int p;
    int x0;
    int weight;
    int a;
    int b;
    p = coord - 32;
    x0 = p >>> 6;
    weight = p & 63;
    a = clamp(x0, size);
    b = clamp(x0 + 1, size);
    first = a >> 3;
    second = b >> 3;
    two = (weight != 0) && (second != first);
  endfunction

  // Needed tiles of one layer at one pixel: count, and tiles as x + 1024 y
  function automatic int needed_tiles(input int layer, input int pixel, output int tiles [4]);
    int u;
    int v;
    int x_first;
    int x_second;
    int y_first;
    int y_second;
    bit x_two;
    bit y_two;
    int count;
    u = coordinate_u(layer, pixel);
    v = coordinate_v(layer, pixel);
    if (!act_layer_enable[layer] || (u >> 6) >= act_tex_width[layer] || (v >> 6) >= act_tex_height[layer]) begin
      return 0;
    end
    axis_tiles(u, act_tex_width[layer], x_first, x_second, x_two);
    axis_tiles(v, act_tex_height[layer], y_first, y_second, y_two);
    count = 0;
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 2; i++) begin
        if ((i == 0 || x_two) && (j == 0 || y_two)) begin
          tiles[count] = (i ? x_second : x_first) + 1024 * (j ? y_second : y_first);
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int slot_of(input int tile);
    return (((tile / 1024) & 1) << 5) | ((tile % 1024) & 31);
  endfunction

  // Failure reporting
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Frame configuration
  task automatic configure(input int frame);
    act_width = 12'(WIDTH);
    act_height = 12'(HEIGHT);
    if (mode == 1) begin
      act_layer_enable = 4'b1111;
      for (int l = 0; l < 4; l++) begin
        act_tex_base[l] = 40'h10_0000_0000 + 40'(l) * 40'h100_0000;
        act_tex_width[l] = 12'd8;
        act_tex_height[l] = 12'd8;
        u0[l] = 0;
        dudx[l] = 1;
        dudy[l] = 0;
        v0[l] = 64 + 32 * l;
        dvdx[l] = 0;
        dvdy[l] = 1;
      end
      return;
    end
    if (mode == 2) begin
      act_layer_enable = 4'b0010;
      act_tex_base[1] = 40'h00_0200_0000;
      act_tex_width[1] = 12'd128;
      act_tex_height[1] = 12'd64;
      return;
    end
    act_layer_enable = 4'b1111;

    // Full-width layer at one texel per pixel, 40 tile columns
    act_tex_base[0] = 40'h80_0000_0000;
    act_tex_width[0] = 12'd640;
    act_tex_height[0] = 12'd64;
    u0[0] = 32;
    dudx[0] = 64;
    dudy[0] = 0;
    v0[0] = 32 + 64 * 3 + 16 * frame;
    dvdx[0] = 0;
    dvdy[0] = 64;

    // Quad at 1.25 texels per pixel, base moved every frame
    act_tex_base[1] = 40'h12_3456_7000 + 40'(frame) * 40'h1_0000;
    act_tex_width[1] = 12'd120;
    act_tex_height[1] = 12'd90;
    u0[1] = -40 * 80 + 21;
    dudx[1] = 80;
    dudy[1] = 0;
    v0[1] = 300;
    dvdx[1] = 0;
    dvdy[1] = 80;

    // Rotated quad: tile rows change along a line
    act_tex_base[2] = 40'h00_0010_0020;
    act_tex_width[2] = 12'd200;
    act_tex_height[2] = 12'd200;
    u0[2] = 700;
    dudx[2] = 58;
    dudy[2] = 19;
    v0[2] = 64 * 40;
    dvdx[2] = -19;
    dvdy[2] = 58;

    // Small texture, magnified, clamped at its edges
    act_tex_base[3] = 40'hff_ffff_0000;
    act_tex_width[3] = 12'd13;
    act_tex_height[3] = 12'd11;
    u0[3] = 5;
    dudx[3] = 3;
    dudy[3] = 1;
    v0[3] = 0;
    dvdx[3] = 1;
    dvdy[3] = 29;
  endtask

  // Coordinate source, with gaps
  int next_pixel;

  always @(posedge clk) begin
    if (!rst_n || frame_start) begin
      coord_valid <= 1'b0;
      next_pixel <= 0;
    end else if (!coord_valid || coord_ready) begin
      if (next_pixel < PIXELS && (mode == 1 || $urandom_range(0, 9) >= (mode == 2 ? 9 : 1))) begin
        coord_valid <= 1'b1;
        for (int l = 0; l < 4; l++) begin
          coord_u[l] <= 18'(coordinate_u(l, next_pixel));
          coord_v[l] <= 18'(coordinate_v(l, next_pixel));
        end
        next_pixel <= next_pixel + 1;
      end else begin
        coord_valid <= 1'b0;
      end
    end
  end

  // Tile requests: decode, check and schedule the fill
  int slot_tile [4][64];
  bit slot_requested [4][64];
  int fill_due [$];
  int fill_layer [$];
  int fill_slot [$];
  int requests;
  int cycle;
  logic        held_valid;
  logic [39:0] held_addr;
  logic [1:0]  held_layer;
  logic [5:0]  held_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      tile_req_ready <= 1'b0;
    end else begin
      tile_req_ready <= mode == 1 || $urandom_range(0, 3) != 0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= tile_req_valid & ~tile_req_ready;
      held_addr <= tile_req_addr;
      held_layer <= tile_req_layer;
      held_slot <= tile_req_slot;
      if (held_valid && (!tile_req_valid || tile_req_addr != held_addr || tile_req_layer != held_layer
                         || tile_req_slot != held_slot)) begin
        fail("tile request changed while waiting");
      end
      if (tile_req_valid && tile_req_ready) begin
        int layer;
        longint offset;
        int index;
        int columns;
        int tile;
        layer = tile_req_layer;
        offset = longint'(tile_req_addr) - longint'(act_tex_base[layer]);
        columns = (act_tex_width[layer] + 7) / 8;
        index = int'(offset / 320);
        tile = (index % columns) + 1024 * (index / columns);
        if (offset < 0 || offset % 320 != 0 || index / columns >= (act_tex_height[layer] + 7) / 8) begin
          fail($sformatf("tile address %h outside layer %0d", tile_req_addr, layer));
        end else if (slot_of(tile) != tile_req_slot) begin
          fail($sformatf("tile %0d,%0d sent to slot %0d", tile % 1024, tile / 1024, tile_req_slot));
        end else if (slot_requested[layer][tile_req_slot] && slot_tile[layer][tile_req_slot] == tile) begin
          fail($sformatf("tile %0d,%0d of layer %0d fetched twice while resident", tile % 1024, tile / 1024, layer));
        end
        slot_tile[layer][tile_req_slot] = tile;
        slot_requested[layer][tile_req_slot] = 1'b1;
        fill_due.push_back(cycle + FILL_LATENCY + (mode == 1 ? 0 : $urandom_range(0, 40)));
        fill_layer.push_back(layer);
        fill_slot.push_back(int'(tile_req_slot));
        requests++;
      end
    end
  end

  // Fills complete in request order, one per lane port and cycle
  always @(posedge clk) begin
    fill_done_valid <= '0;
    if (rst_n && fill_due.size() > 0 && fill_due[0] <= cycle) begin
      fill_done_valid[fill_layer[0] / 2] <= 1'b1;
      fill_done_layer[fill_layer[0] / 2] <= 2'(fill_layer[0]);
      fill_done_slot[fill_layer[0] / 2] <= 6'(fill_slot[0]);
      void'(fill_due.pop_front());
      void'(fill_layer.pop_front());
      void'(fill_slot.pop_front());
    end
  end

  // Lanes: pass a pixel once the walker has and its slots are valid. Every
  // slot a passed pixel needs is protected from reuse until the lane passes.
  int protect [4][64];
  int lane_stalls [2];

  always @(posedge clk) begin
    if (!rst_n || frame_start) begin
      lane_progress <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        int m;
        bit ready;
        m = int'(lane_progress[k]);
        if (m < int'(walker_progress) && (mode != 0 || $urandom_range(0, 2) != 0)) begin
          ready = 1'b1;
          for (int l = 2 * k; l < 2 * k + 2; l++) begin
            int tiles [4];
            int count;
            count = needed_tiles(l, m, tiles);
            for (int t = 0; t < count; t++) begin
              if (!slot_valid[l][slot_of(tiles[t])]) begin
                ready = 1'b0;
              end
            end
          end
          if (ready) begin
            for (int l = 2 * k; l < 2 * k + 2; l++) begin
              int tiles [4];
              int count;
              count = needed_tiles(l, m, tiles);
              for (int t = 0; t < count; t++) begin
                if (slot_tile[l][slot_of(tiles[t])] != tiles[t]) begin
                  fail($sformatf("lane %0d pixel %0d layer %0d: slot holds the wrong tile", k, m, l));
                end
              end
            end
            lane_progress[k] <= 23'(m + 1);
          end else begin
            lane_stalls[k]++;
          end
        end
      end
    end
  end

  // Walker progress: every tile of a passed pixel is requested or present
  int walker_seen;
  logic [3:0][63:0] slot_valid_q;

  always @(posedge clk) begin
    slot_valid_q <= slot_valid;
    if (!rst_n || frame_start) begin
      walker_seen <= 0;
      for (int l = 0; l < 4; l++) begin
        for (int s = 0; s < 64; s++) begin
          protect[l][s] = -1;
        end
      end
    end else begin
      if (int'(walker_progress) > walker_seen) begin
        for (int m = walker_seen; m < int'(walker_progress); m++) begin
          for (int l = 0; l < 4; l++) begin
            int tiles [4];
            int count;
            count = needed_tiles(l, m, tiles);
            for (int t = 0; t < count; t++) begin
              protect[l][slot_of(tiles[t])] = m;
            end
          end
        end
        walker_seen <= int'(walker_progress);
      end
      for (int l = 0; l < 4; l++) begin
        for (int s = 0; s < 64; s++) begin
          if (slot_valid_q[l][s] && !slot_valid[l][s] && protect[l][s] >= int'(lane_progress[l / 2])) begin
            fail($sformatf("layer %0d slot %0d reallocated before lane %0d passed pixel %0d", l, s, l / 2, protect[l][s]));
          end
        end
      end
    end
  end

  // Pipeline events, to show the hazards are reached
  int holds;
  int drops;
  int prefetches;
  int bypasses;
  int snoops;
  int in_use_drops;

  for (genvar l = 0; l < 4; l++) begin : g_events
    always @(posedge clk) begin
      if (rst_n) begin
        if (dut.u_tags.g_layer[l].hold) begin
          holds++;
        end
        if (dut.u_tags.g_layer[l].c_valid_q && dut.u_tags.g_layer[l].c_prefetch_q && !dut.u_tags.g_layer[l].hold
            && !dut.u_tags.g_layer[l].c_hit_q && !dut.u_tags.g_layer[l].alloc) begin
          drops++;
        end
        if (dut.u_tags.g_layer[l].alloc && dut.u_tags.g_layer[l].c_prefetch_q) begin
          prefetches++;
        end
        if (dut.u_tags.g_layer[l].c_valid_q && dut.u_tags.g_layer[l].c_prefetch_q && dut.u_tags.g_layer[l].c_in_use_q
            && !dut.u_tags.g_layer[l].c_hit_q && !dut.u_tags.g_layer[l].hold) begin
          in_use_drops++;
        end
        if ((dut.u_tags.g_layer[l].a_valid_q && dut.u_tags.g_layer[l].a_lookup_q
             && (dut.u_tags.g_layer[l].a_bypass_alloc || dut.u_tags.g_layer[l].a_bypass_end))
            || (dut.u_tags.g_layer[l].b_valid_q && dut.u_tags.g_layer[l].b_lookup_q
                && (dut.u_tags.g_layer[l].b_bypass_alloc || dut.u_tags.g_layer[l].b_bypass_end))) begin
          bypasses++;
        end
        if ((dut.u_tags.g_layer[l].a_valid_q && dut.u_tags.g_layer[l].a_lookup_q && dut.u_tags.g_layer[l].a_fill)
            || (dut.u_tags.g_layer[l].b_valid_q && dut.u_tags.g_layer[l].b_lookup_q && dut.u_tags.g_layer[l].b_fill)
            || (dut.u_tags.g_layer[l].c_valid_q && dut.u_tags.g_layer[l].hold && dut.u_tags.g_layer[l].c_fill)) begin
          snoops++;
        end
      end
    end
  end

  // Frame control
  int frame;
  int frame_begin;
  int accepted;
  int refused;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (coord_valid && coord_ready) begin
      accepted++;
    end
    if (coord_valid && !coord_ready) begin
      refused++;
    end
    if (rst_n && frame_done && !frame_start && fill_due.size() > 0) begin
      fail("frame_done while fills are outstanding");
    end
    if (rst_n && idle != frame_done) begin
      fail("idle differs from frame_done");
    end
  end

  initial begin
    holds = 0;
    drops = 0;
    prefetches = 0;
    bypasses = 0;
    snoops = 0;
    in_use_drops = 0;
    if (!$value$plusargs("mode=%d", mode)) begin
      mode = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    cycle = 0;
    requests = 0;
    accepted = 0;
    refused = 0;
    frame_start = 1'b0;
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 64; s++) begin
        slot_requested[l][s] = 1'b0;
        slot_tile[l][s] = -1;
      end
    end
    configure(0);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    if (!frame_done || !idle) begin
      fail("walker not done and idle after reset");
    end

    for (frame = 0; frame < FRAMES; frame++) begin
      int start_requests;
      int start_accepted;
      int start_refused;
      configure(frame);
      for (int l = 0; l < 4; l++) begin
        for (int s = 0; s < 64; s++) begin
          slot_requested[l][s] = 1'b0;
        end
      end
      start_requests = requests;
      start_accepted = accepted;
      start_refused = refused;
      frame_begin = cycle;
      frame_start <= 1'b1;
      @(posedge clk);
      frame_start <= 1'b0;
      @(posedge clk);
      if (frame_done) begin
        fail("frame_done still high after frame_start");
      end
      while (!(frame_done && lane_progress[0] == 23'(PIXELS) && lane_progress[1] == 23'(PIXELS))) begin
        @(posedge clk);
        if (cycle - frame_begin > 40 * PIXELS) begin
          fail($sformatf("frame %0d does not end: walker %0d lanes %0d %0d", frame, walker_progress,
                         lane_progress[0], lane_progress[1]));
          break;
        end
      end
      if (walker_progress != 23'(PIXELS)) begin
        fail("walker_progress short of the frame at frame end");
      end
      $display("FIGURE walker_frame%0d_cycles %0d", frame, cycle - frame_begin);
      $display("FIGURE walker_frame%0d_requests %0d", frame, requests - start_requests);
      $display("FIGURE walker_frame%0d_coord_accept_ratio %0.3f", frame,
               real'(accepted - start_accepted) / real'(accepted - start_accepted + refused - start_refused));
    end

    $display("FIGURE lane_stall_cycles %0d %0d", lane_stalls[0], lane_stalls[1]);
    $display("FIGURE events holds %0d drops %0d in_use_drops %0d prefetches %0d bypasses %0d snoops %0d", holds,
             drops, in_use_drops, prefetches, bypasses, snoops);
    if (errors == 0) begin
      $display("WALKER TEST PASS");
    end else begin
      $display("WALKER TEST FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
