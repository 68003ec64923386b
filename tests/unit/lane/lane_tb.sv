// Unit testbench for the two filter lanes and the sample file
module lane_tb;

  parameter int PIXEL_SLOTS = 8;
  localparam int SLOT_BITS = $clog2(PIXEL_SLOTS);
  localparam int MAX_PIXELS = 1200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Stimulus state
  logic                   frame_start;
  logic [11:0]            act_width;
  logic [11:0]            act_height;
  logic [3:0]             act_layer_enable;
  logic [3:0][11:0]       act_tex_width;
  logic [3:0][11:0]       act_tex_height;
  logic [1:0]             coord_valid;
  logic [1:0]             coord_ready;
  logic [1:0][1:0][17:0]  coord_u;
  logic [1:0][1:0][17:0]  coord_v;
  logic [3:0][63:0]       slot_valid;
  logic [22:0]            walker_progress;
  logic [1:0][22:0]       lane_progress;
  logic [1:0]             frame_done;
  logic [1:0]             fill_valid;
  logic [1:0]             fill_ready;
  logic [1:0]             fill_urgent;
  logic [1:0]             fill_column;
  logic [1:0][7:0]        fill_addr;
  logic [1:0][255:0]      fill_top;
  logic [1:0][255:0]      fill_bottom;
  logic [1:0]             fill_written;
  logic [1:0]                 sample_valid;
  logic [1:0][SLOT_BITS-1:0]  sample_slot;
  logic [1:0][1:0]            sample_mask;
  logic [1:0]                 sample_select;
  logic [1:0][39:0]           sample_data;
  logic [1:0][1:0]            sample_flags;
  logic [PIXEL_SLOTS-1:0][3:0] occupied;
  logic                   rd_valid;
  logic                   rd_ready;
  logic [159:0]           rd_data;
  logic [1:0]             rd_flags;
  logic [1:0]             lane_idle;
  logic                   file_idle;

  for (genvar k = 0; k < 2; k++) begin : g_lane
    ldc_lane #(
      .LANE        (k),
      .PIXEL_SLOTS (PIXEL_SLOTS)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .frame_start      (frame_start),
      .act_width        (act_width),
      .act_height       (act_height),
      .act_layer_enable (act_layer_enable[2*k +: 2]),
      .act_tex_width    (act_tex_width[2*k +: 2]),
      .act_tex_height   (act_tex_height[2*k +: 2]),
      .coord_valid      (coord_valid[k]),
      .coord_ready      (coord_ready[k]),
      .coord_u          (coord_u[k]),
      .coord_v          (coord_v[k]),
      .slot_valid       (slot_valid[2*k +: 2]),
      .walker_progress  (walker_progress),
      .lane_progress    (lane_progress[k]),
      .frame_done       (frame_done[k]),
      .fill_valid       (fill_valid[k]),
      .fill_ready       (fill_ready[k]),
      .fill_urgent      (fill_urgent[k]),
      .fill_column      (fill_column[k]),
      .fill_addr        (fill_addr[k]),
      .fill_top         (fill_top[k]),
      .fill_bottom      (fill_bottom[k]),
      .fill_written     (fill_written[k]),
      .sample_valid     (sample_valid[k]),
      .sample_slot      (sample_slot[k]),
      .sample_mask      (sample_mask[k]),
      .sample_select    (sample_select[k]),
      .sample_data      (sample_data[k]),
      .sample_flags     (sample_flags[k]),
      .sample_occupied  (occupied),
      .idle             (lane_idle[k])
    );
  end

  ldc_sample_file #(
    .PIXEL_SLOTS (PIXEL_SLOTS)
  ) u_sample_file (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_valid  (sample_valid),
    .wr_slot   (sample_slot),
    .wr_mask   (sample_mask),
    .wr_select (sample_select),
    .wr_data   (sample_data),
    .wr_flags  (sample_flags[0]),
    .occupied  (occupied),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_data   (rd_data),
    .rd_flags  (rd_flags),
    .idle      (file_idle)
  );

  // Textures: 256 x 16 texels per layer fill the 64 slots exactly once
  logic [31:0] texel [4][16][256];
  bit          needed [4][64];
  bit          resident [4][64];
  int          errors = 0;
  int          cycle = 0;
  string       mode;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int clamp(input int value, input int high);
    if (value < 0) begin
      return 0;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // The sampling arithmetic, written from the interface specification
  function automatic logic [39:0] reference(input int layer, input int u, input int v);
    int w;
    int h;
    int p;
    int q;
    int x0;
    int y0;
    int wx;
    int wy;
    int xa;
    int xb;
    int ya;
    int yb;
    int top;
    int bottom;
    logic [39:0] result;
    logic [3:0][9:0] t;
    w = int'(act_tex_width[layer]);
    h = int'(act_tex_height[layer]);
    if (!act_layer_enable[layer] || (u >> 6) >= w || (v >> 6) >= h) begin
      return 40'd0;
    end
    p = u - 32;
    q = v - 32;
    x0 = p >>> 6;
    y0 = q >>> 6;
    wx = p & 63;
    wy = q & 63;
    xa = clamp(x0, w - 1);
    xb = clamp(x0 + 1, w - 1);
    ya = clamp(y0, h - 1);
    yb = clamp(y0 + 1, h - 1);
    needed[layer][(ya / 8 % 2) * 32 + xa / 8 % 32] = 1'b1;
    if (wx != 0) begin
      needed[layer][(ya / 8 % 2) * 32 + xb / 8 % 32] = 1'b1;
    end
    if (wy != 0) begin
      needed[layer][(yb / 8 % 2) * 32 + xa / 8 % 32] = 1'b1;
    end
    if (wx != 0 && wy != 0) begin
      needed[layer][(yb / 8 % 2) * 32 + xb / 8 % 32] = 1'b1;
    end
    for (int c = 0; c < 4; c++) begin
      t[0] = {texel[layer][ya][xa][8*c +: 8], texel[layer][ya][xa][8*c+6 +: 2]};
      t[1] = {texel[layer][ya][xb][8*c +: 8], texel[layer][ya][xb][8*c+6 +: 2]};
      t[2] = {texel[layer][yb][xa][8*c +: 8], texel[layer][yb][xa][8*c+6 +: 2]};
      t[3] = {texel[layer][yb][xb][8*c +: 8], texel[layer][yb][xb][8*c+6 +: 2]};
      top = int'(t[0]) * (64 - wx) + int'(t[1]) * wx;
      bottom = int'(t[2]) * (64 - wx) + int'(t[3]) * wx;
      result[10*c +: 10] = 10'((top * (64 - wy) + bottom * wy + 2048) >> 12);
    end
    return result;
  endfunction

  // Frame contents
  int          frame_pixels;
  int          frame_count;
  int          frame_width;
  logic [17:0] pixel_u [MAX_PIXELS][4];
  logic [17:0] pixel_v [MAX_PIXELS][4];
  logic [159:0] expect_data [$];
  logic [1:0]   expect_flags [$];

  // Fill driver: one queue of subblock writes per lane
  typedef struct {
    logic         column;
    logic [7:0]   addr;
    logic [255:0] top;
    logic [255:0] bottom;
    int           layer;
    int           slot;
    bit           tile_last;
  } fill_t;

  fill_t fill_queue [2][$];
  fill_t column_queue [2][$];
  int    block_writes [2][128];
  int    tile_reported [2] = '{-1, -1};
  int    fill_accepted [2];
  int    fill_urgent_percent = 0;
  int    fill_gap_percent = 0;
  int    slot_rise [4][64];

  function automatic fill_t make_fill(input int layer, input int slot, input int sx, input int sy, input bit garbage);
    fill_t f;
    int tx;
    int ty;
    tx = slot % 32;
    ty = slot / 32;
    f.column = sx[0];
    f.addr = {layer[0], slot[5:0], sy[0]};
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 4; i++) begin
        f.top[32*(4*j+i) +: 32] = texel[layer][8*ty+4*sy+j][8*tx+4*sx+i] ^ {32{garbage}};
        f.bottom[32*(4*j+i) +: 32] = texel[layer][8*ty+4*sy+2+j][8*tx+4*sx+i] ^ {32{garbage}};
      end
    end
    f.layer = layer;
    f.slot = slot;
    f.tile_last = sx == 1 && sy == 1;
    return f;
  endfunction

  task automatic queue_tile(input int layer, input int slot, input bit garbage);
    for (int sy = 0; sy < 2; sy++) begin
      for (int sx = 0; sx < 2; sx++) begin
        fill_queue[layer / 2].push_back(make_fill(layer, slot, sx, sy, garbage));
      end
    end
  endtask

  for (genvar k = 0; k < 2; k++) begin : g_fill_driver
    always @(posedge clk) begin
      if (!rst_n) begin
        fill_valid[k] <= 1'b0;
        fill_urgent[k] <= 1'b0;
        for (int t = 0; t < 128; t++) begin
          block_writes[k][t] = 0;
        end
        tile_reported[k] = -1;
      end else begin
        // A tile's last subblock goes to the column 1 slot. Its written
        // pulse comes a cycle before the last block write, and by then all
        // eight of the tile's block writes must be done. A rewrite queued
        // right behind the same tile may start early, so its writes carry
        // over. fill_done follows the written pulse by a cycle, and
        // slot_valid by another.
        for (int b = 0; b < 4; b++) begin
          if (g_lane[k].u_lane.fill_write[b]) begin
            block_writes[k][g_lane[k].u_lane.fill_addr_held[b % 2][7:1]]++;
          end
        end
        if (tile_reported[k] >= 0) begin
          if (block_writes[k][tile_reported[k]] < 8) begin
            $display("ERROR cycle %0d lane %0d: tile %0d reported after %0d block writes", cycle, k,
                     tile_reported[k], block_writes[k][tile_reported[k]]);
            errors++;
          end
          block_writes[k][tile_reported[k]] -= 8;
          tile_reported[k] = -1;
        end
        // a subblock may be taken and finished in the same cycle
        if (fill_valid[k] && fill_ready[k]) begin
          fill_t taken;
          taken = fill_queue[k].pop_front();
          fill_accepted[k]++;
          if (taken.column) begin
            column_queue[k].push_back(taken);
          end
        end
        if (fill_written[k]) begin
          fill_t done_write;
          if (column_queue[k].size() == 0) begin
            $display("ERROR cycle %0d lane %0d: written with nothing taken", cycle, k);
            errors++;
          end
          done_write = column_queue[k].pop_front();
          if (done_write.tile_last) begin
            tile_reported[k] = 64 * (done_write.layer % 2) + done_write.slot;
            slot_rise[done_write.layer][done_write.slot] = 2;
          end
        end
        if ((!fill_valid[k] || fill_ready[k]) && fill_queue[k].size() > 0
            && ($urandom % 100) >= fill_gap_percent) begin
          fill_valid[k] <= 1'b1;
          fill_column[k] <= fill_queue[k][0].column;
          fill_addr[k] <= fill_queue[k][0].addr;
          fill_top[k] <= fill_queue[k][0].top;
          fill_bottom[k] <= fill_queue[k][0].bottom;
          fill_urgent[k] <= ($urandom % 100) < fill_urgent_percent;
        end else if (!fill_valid[k] || fill_ready[k]) begin
          fill_valid[k] <= 1'b0;
          fill_urgent[k] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 64; s++) begin
        if (slot_rise[l][s] == 1) begin
          slot_valid[l][s] <= 1'b1;
          resident[l][s] = 1'b1;
        end
        if (slot_rise[l][s] > 0) begin
          slot_rise[l][s]--;
        end
      end
    end
  end

  // Coordinate drivers
  int coord_index [2];
  int coord_gap_percent = 0;
  int coord_interval = 0;
  int coord_cycle [2][MAX_PIXELS];
  bit frame_running = 1'b0;

  for (genvar k = 0; k < 2; k++) begin : g_coord_driver
    always @(posedge clk) begin
      if (!rst_n || frame_start) begin
        coord_valid[k] <= 1'b0;
        coord_index[k] = 0;
      end else begin
        if (coord_valid[k] && coord_ready[k]) begin
          coord_cycle[k][coord_index[k]] = cycle;
          coord_index[k]++;
        end
        if (!coord_valid[k] || coord_ready[k]) begin
          if (frame_running && coord_index[k] < frame_pixels && ($urandom % 100) >= coord_gap_percent
              && (coord_interval == 0 || cycle % coord_interval == 0)) begin
            coord_valid[k] <= 1'b1;
            for (int i = 0; i < 2; i++) begin
              coord_u[k][i] <= pixel_u[coord_index[k]][2*k+i];
              coord_v[k][i] <= pixel_v[coord_index[k]][2*k+i];
            end
          end else begin
            coord_valid[k] <= 1'b0;
          end
        end
      end
    end
  end

  // Walker model: progress runs ahead at a random pace
  int walker_percent = 100;

  always @(posedge clk) begin
    if (!rst_n || frame_start) begin
      walker_progress <= '0;
    end else if (frame_running && int'(walker_progress) < frame_pixels && ($urandom % 100) < walker_percent) begin
      walker_progress <= walker_progress + 23'd1;
    end
  end

  // Blender model and checks on the sample file output
  int ready_percent = 100;
  int pixels_read = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_ready <= 1'b0;
    end else begin
      rd_ready <= ($urandom % 100) < ready_percent;
      if (rd_valid && rd_ready) begin
        if (expect_data.size() == 0) begin
          $display("ERROR cycle %0d: sample file delivered an unexpected pixel", cycle);
          errors++;
        end else begin
          logic [159:0] want;
          logic [1:0] want_flags;
          want = expect_data.pop_front();
          want_flags = expect_flags.pop_front();
          if (rd_data !== want || rd_flags !== want_flags) begin
            if (errors < 20) begin
              $display("ERROR cycle %0d pixel %0d: got %h flags %b, expected %h flags %b",
                       cycle, pixels_read, rd_data, rd_flags, want, want_flags);
            end
            errors++;
          end
        end
        pixels_read++;
      end
    end
  end

  // Lane-side checks: writes hit free entries of the right slot, the bank
  // port never carries a read and a fill at once, progress stays behind the
  // walker, and the first write of each pixel gives its latency.
  int write_pixel [2];
  logic [1:0] write_mask [2];
  int write_slot [2];
  int write_target [2];
  int write_first [2];
  int write_last [2];
  int latency_low = 1000;
  int latency_high = 0;

  for (genvar k = 0; k < 2; k++) begin : g_lane_check
    always @(posedge clk) begin
      if (!rst_n) begin
        write_slot[k] = 0;
      end else begin
        if (frame_start) begin
          write_pixel[k] = 0;
          write_mask[k] = 2'b00;
          write_target[k] = frame_pixels;
        end
        if (sample_valid[k]) begin
          if ((occupied[sample_slot[k]][2*k +: 2] & sample_mask[k]) != 2'b00
              || int'(sample_slot[k]) != write_slot[k] || (write_mask[k] & sample_mask[k]) != 2'b00) begin
            $display("ERROR cycle %0d lane %0d: bad write slot %0d mask %b", cycle, k, sample_slot[k], sample_mask[k]);
            errors++;
          end
          if (write_mask[k] == 2'b00 && coord_interval != 0) begin
            int latency;
            latency = cycle - coord_cycle[k][write_pixel[k]];
            latency_low = latency < latency_low ? latency : latency_low;
            latency_high = latency > latency_high ? latency : latency_high;
          end
          write_mask[k] = write_mask[k] | sample_mask[k];
          if (write_mask[k] == 2'b11) begin
            if (write_pixel[k] == 0) begin
              write_first[k] = cycle;
            end
            write_last[k] = cycle;
            write_mask[k] = 2'b00;
            write_pixel[k]++;
            write_slot[k] = write_slot[k] == PIXEL_SLOTS - 1 ? 0 : write_slot[k] + 1;
          end
        end
        if (lane_progress[k] > walker_progress) begin
          $display("ERROR cycle %0d lane %0d: progress %0d ahead of walker %0d", cycle, k, lane_progress[k], walker_progress);
          errors++;
        end
        if (frame_done[k] && !frame_start && write_pixel[k] != write_target[k]) begin
          $display("ERROR cycle %0d lane %0d: frame_done after %0d of %0d pixels", cycle, k, write_pixel[k], frame_pixels);
          errors++;
        end
      end
    end
  end

  // An urgent fill gets its cycle within three
  int urgent_wait [2];

  for (genvar k = 0; k < 2; k++) begin : g_urgent_check
    always @(posedge clk) begin
      if (!rst_n || !fill_valid[k] || !fill_urgent[k] || fill_ready[k]) begin
        urgent_wait[k] = 0;
      end else begin
        urgent_wait[k]++;
        if (urgent_wait[k] > 2) begin
          $display("ERROR cycle %0d lane %0d: urgent fill refused three times", cycle, k);
          errors++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if ((|(g_lane[0].u_lane.fill_write & g_lane[0].u_lane.bank_read) && !g_lane[0].u_lane.stall)
          || (|(g_lane[1].u_lane.fill_write & g_lane[1].u_lane.bank_read) && !g_lane[1].u_lane.stall)) begin
        $display("ERROR cycle %0d: fill write and read on one bank", cycle);
        errors++;
      end
    end
  end

  // Frame generation
  task automatic random_coordinate(input int layer, output logic [17:0] u, output logic [17:0] v);
    int w;
    int h;
    int pick;
    w = int'(act_tex_width[layer]);
    h = int'(act_tex_height[layer]);
    pick = $urandom % 100;
    if (pick < 70) begin
      u = 18'($urandom % (w * 64));
      v = 18'($urandom % (h * 64));
    end else if (pick < 85) begin
      u = ($urandom % 2) ? 18'($urandom % 64) : 18'((w - 1) * 64 + $urandom % 64);
      v = ($urandom % 2) ? 18'($urandom % 64) : 18'((h - 1) * 64 + $urandom % 64);
    end else begin
      u = 18'($urandom);
      v = 18'($urandom);
    end
    // Texel centres on the last column or row of a tile: a zero-weight
    // neighbour lies in the next tile
    if ($urandom % 8 == 0) begin
      u = 18'(((8 * ($urandom % 32) + 7) % w) * 64 + 32);
    end
    if ($urandom % 8 == 0) begin
      v = 18'(((8 * ($urandom % 2) + 7) % h) * 64 + 32);
    end
    if ($urandom % 4 == 0) begin
      u[5:0] = ($urandom % 2) ? 6'd32 : 6'($urandom % 2 ? 33 : 31);
    end
    if ($urandom % 4 == 0) begin
      v[5:0] = ($urandom % 2) ? 6'd32 : 6'($urandom % 2 ? 0 : 63);
    end
  endtask

  bit column_frame = 1'b0;

  task automatic setup_frame(input int width, input int height, input logic [3:0] enable, input bit warp);
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 64; s++) begin
        needed[l][s] = 1'b0;
      end
    end
    frame_width = width;
    frame_pixels = width * height;
    act_width <= 12'(width);
    act_height <= 12'(height);
    act_layer_enable <= enable;
    @(posedge clk);
    for (int n = 0; n < frame_pixels; n++) begin
      logic [159:0] data;
      int x;
      int y;
      x = n % width;
      y = n / width;
      for (int l = 0; l < 4; l++) begin
        if (column_frame) begin
          // Texels 1 and 2 or 6 and 7 of rows 1 and 2, which read the two
          // banks of column 0 or of column 1, changing every four pixels
          pixel_u[n][l] = (n / 4) % 2 == 0 ? 18'(104) : 18'(424);
          pixel_v[n][l] = 18'(104);
        end else if (warp) begin
          pixel_u[n][l] = 18'(x * 80 + 16 * l + 5);
          pixel_v[n][l] = 18'(y * 32 + 8 * l + 40);
        end else begin
          random_coordinate(l, pixel_u[n][l], pixel_v[n][l]);
        end
        data[40*l +: 40] = reference(l, int'(pixel_u[n][l]), int'(pixel_v[n][l]));
      end
      expect_data.push_back(data);
      expect_flags.push_back({x == width - 1, n == 0});
    end
  endtask

  task automatic run_frame(output int cycles);
    int start;
    int limit;
    start = cycle;
    frame_start <= 1'b1;
    @(posedge clk);
    frame_start <= 1'b0;
    frame_running = 1'b1;
    limit = 200 + frame_pixels * 60;
    while (!(&frame_done) && cycle - start < limit) begin
      @(posedge clk);
    end
    cycles = cycle - start;
    if (!(&frame_done)) begin
      $display("ERROR: frame %0d timed out, lanes wrote %0d and %0d of %0d pixels",
               frame_count, write_pixel[0], write_pixel[1], frame_pixels);
      errors++;
    end
    while (expect_data.size() > 0 && cycle - start < limit + 1000) begin
      @(posedge clk);
    end
    frame_running = 1'b0;
    frame_count++;
  endtask

  initial begin
    int seed;
    int cycles;
    int frames;
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "random";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    frames = 12;
    void'($value$plusargs("frames=%d", frames));

    frame_start = 1'b0;
    slot_valid = '1;
    for (int l = 0; l < 4; l++) begin
      for (int y = 0; y < 16; y++) begin
        for (int x = 0; x < 256; x++) begin
          texel[l][y][x] = $urandom;
        end
      end
      for (int s = 0; s < 64; s++) begin
        slot_rise[l][s] = 0;
        resident[l][s] = 1'b1;
      end
    end
    fill_accepted = '{0, 0};
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Preload every tile. In random mode layers 1 and 2 start with inverted
    // data and their slots invalid; the correct tiles arrive during frame 0.
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 64; s++) begin
        queue_tile(l, s, mode == "random" && (l == 1 || l == 2));
      end
    end
    fill_gap_percent = 0;
    while (fill_queue[0].size() + fill_queue[1].size() > 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);

    if (mode == "perf") begin
      // Throughput: 40 x 25 pixels, four layers covered, 1.25 texels per pixel
      act_tex_width <= {4{12'd256}};
      act_tex_height <= {4{12'd16}};
      setup_frame(40, 25, 4'b1111, 1'b1);
      run_frame(cycles);
      $display("FIGURE frame_cycles_1000_pixels %0d", cycles);
      $display("FIGURE steady_cycles_per_1000_pixels %0d",
               (write_last[0] > write_last[1] ? write_last[0] : write_last[1]) - write_first[0] + 2);
      if (cycles > 2000 + 20) begin
        $display("ERROR: %0d cycles for 1000 pixels", cycles);
        errors++;
      end
      // Latency: one pixel every 24 cycles into an empty pipeline
      coord_interval = 24;
      setup_frame(40, 2, 4'b1111, 1'b1);
      run_frame(cycles);
      $display("FIGURE hit_latency_cycles %0d to %0d", latency_low, latency_high);
    end else begin
      slot_valid[1] = '0;
      slot_valid[2] = '0;
      for (int s = 0; s < 64; s++) begin
        resident[1][s] = 1'b0;
        resident[2][s] = 1'b0;
      end
      for (int s = 0; s < 64; s++) begin
        queue_tile(1, s, 1'b0);
        queue_tile(2, s, 1'b0);
      end
      for (int f = 0; f < frames; f++) begin
        int width;
        int height;
        width = 1 + $urandom % 40;
        height = 1 + $urandom % 12;
        for (int l = 0; l < 4; l++) begin
          act_tex_width[l] <= 12'(1 + $urandom % 256);
          act_tex_height[l] <= 12'(1 + $urandom % 16);
        end
        fill_gap_percent = $urandom % 60;
        fill_urgent_percent = $urandom % 40;
        coord_gap_percent = $urandom % 50;
        walker_percent = 30 + $urandom % 71;
        ready_percent = (f % 3 == 2) ? 15 : 40 + $urandom % 61;
        // Rewrites of unchanged tiles keep the fill port busy
        if (f > 0) begin
          for (int r = 0; r < 40; r++) begin
            queue_tile($urandom % 4, $urandom % 64, 1'b0);
          end
        end
        setup_frame(width, height, 4'($urandom % 16 | (f == 0 ? 6 : 0)), 1'b0);
        // Odd frames: only the slots of nonzero-weight taps are valid
        if (f > 0) begin
          for (int l = 0; l < 4; l++) begin
            for (int s = 0; s < 64; s++) begin
              slot_valid[l][s] = resident[l][s] && (f % 2 == 0 || needed[l][s]);
            end
          end
        end
        run_frame(cycles);
      end

      // Every pass reads the two banks of one column while unchanged tiles
      // are rewritten, so a tile's third subblock can wait in its slot while
      // the fourth finds its own banks free. The fourth must still wait for
      // the third.
      for (int l = 0; l < 4; l++) begin
        act_tex_width[l] <= 12'd256;
        act_tex_height[l] <= 12'd16;
        for (int s = 0; s < 64; s++) begin
          slot_valid[l][s] = resident[l][s];
        end
      end
      fill_gap_percent = 0;
      fill_urgent_percent = 0;
      coord_gap_percent = 0;
      walker_percent = 100;
      ready_percent = 100;
      column_frame = 1'b1;
      setup_frame(40, 12, 4'b1111, 1'b0);
      column_frame = 1'b0;
      fork
        run_frame(cycles);
        begin
          repeat (100) @(posedge clk);
          for (int r = 0; r < 24; r++) begin
            queue_tile($urandom % 4, 1 + $urandom % 63, 1'b0);
          end
        end
      join
    end

    while (fill_queue[0].size() + fill_queue[1].size() > 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (!(&lane_idle) || !file_idle) begin
      $display("ERROR: not idle at the end: lanes %b, sample file %b", lane_idle, file_idle);
      errors++;
    end
    $display("pixels read %0d, frames %0d, fill writes %0d and %0d", pixels_read, frame_count,
             fill_accepted[0], fill_accepted[1]);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
