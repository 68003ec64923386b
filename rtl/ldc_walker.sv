// Footprint walker. It takes one pixel of walker coordinates per cycle, finds
// the tiles under each layer's nonzero-weight taps, and passes the tiles the
// previous pixel did not use to the slot tags as lookups. Misses leave as tile
// requests with their byte address, and layers of at most 32 tile columns also
// prefetch whole tile rows so that their tiles are read once a frame.
module ldc_walker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_start,
  input  logic [11:0]      act_width,
  input  logic [11:0]      act_height,
  input  logic [3:0]       act_layer_enable,
  input  logic [3:0][39:0] act_tex_base,
  input  logic [3:0][11:0] act_tex_width,
  input  logic [3:0][11:0] act_tex_height,
  input  logic             coord_valid,
  output logic             coord_ready,
  input  logic [3:0][17:0] coord_u,
  input  logic [3:0][17:0] coord_v,
  output logic             tile_req_valid,
  input  logic             tile_req_ready,
  output logic [39:0]      tile_req_addr,
  output logic [1:0]       tile_req_layer,
  output logic [5:0]       tile_req_slot,
  input  logic [1:0]       fill_done_valid,
  input  logic [1:0][1:0]  fill_done_layer,
  input  logic [1:0][5:0]  fill_done_slot,
  input  logic [1:0][22:0] lane_progress,
  output logic [22:0]      walker_progress,
  output logic [3:0][63:0] slot_valid,
  output logic             frame_done,
  output logic             idle
);

  localparam logic [5:0] PREFETCH_IN_FLIGHT = 6'd3;

  // Tile columns of one axis for a sample point: {in_range, two, low}. The taps
  // lie in tile low, and also in low + 1 when two is set. A tap of zero
  // weight, or one clamped onto its neighbour, adds no tile.
  function automatic logic [10:0] axis_tiles(input logic [17:0] coord, input logic [11:0] size,
                                             input logic [11:0] size_last);
    logic [11:0] texel;
    logic [8:0]  tile;
    logic        tile_left;
    logic        in_range;
    logic        two;
    logic [8:0]  low;
    texel = coord[17:6];
    tile = texel[11:3];
    in_range = texel < size;
    tile_left = (texel[2:0] == 3'd0) & (texel != 12'd0);
    if (!coord[5]) begin
      two = tile_left;
      low = tile_left ? tile - 9'd1 : tile;
    end else begin
      two = (coord[4:0] != 5'd0) & (texel[2:0] == 3'd7) & (texel != size_last);
      low = tile;
    end
    return {in_range, two, low};
  endfunction

  // Frame state, loaded at frame start
  logic [11:0]      width_last_q;
  logic [11:0]      height_last_q;
  logic [3:0]       enable_q;
  logic [3:0][34:0] base_q;
  logic [3:0][11:0] tex_width_q;
  logic [3:0][11:0] tex_height_q;
  logic [3:0][11:0] tex_width_last_q;
  logic [3:0][11:0] tex_height_last_q;
  logic [3:0][8:0]  columns_q;
  logic [3:0][4:0]  columns_last_q;
  logic [3:0][8:0]  rows_q;
  logic [3:0]       narrow_q;

  // No prefetch before the first frame start loads the layers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      narrow_q <= '0;
    end else if (frame_start) begin
      for (int l = 0; l < 4; l++) begin
        narrow_q[l] <= act_layer_enable[l] & (act_tex_width[l] <= 12'd256);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      width_last_q <= act_width - 12'd1;
      height_last_q <= act_height - 12'd1;
      enable_q <= act_layer_enable;
      for (int l = 0; l < 4; l++) begin
        base_q[l] <= 35'(act_tex_base[l] >> 5);
        tex_width_q[l] <= act_tex_width[l];
        tex_height_q[l] <= act_tex_height[l];
        tex_width_last_q[l] <= act_tex_width[l] - 12'd1;
        tex_height_last_q[l] <= act_tex_height[l] - 12'd1;
        columns_q[l] <= 9'((act_tex_width[l] + 12'd7) >> 3);
        columns_last_q[l] <= 5'(((act_tex_width[l] + 12'd7) >> 3) - 12'd1);
        rows_q[l] <= 9'((act_tex_height[l] + 12'd7) >> 3);
      end
    end
  end

  // Frame sequencing; a frame runs while frame_done is low
  logic        frame_done_q;
  logic        taken_all_q;
  logic [11:0] x_q;
  logic [11:0] y_q;
  logic        drained;
  logic        take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done_q <= 1'b1;
    end else if (frame_start) begin
      frame_done_q <= 1'b0;
    end else if (drained) begin
      frame_done_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      taken_all_q <= 1'b0;
      x_q <= '0;
      y_q <= '0;
    end else if (take) begin
      if (x_q == width_last_q) begin
        x_q <= '0;
        y_q <= y_q + 12'd1;
        if (y_q == height_last_q) begin
          taken_all_q <= 1'b1;
        end
      end else begin
        x_q <= x_q + 12'd1;
      end
    end
  end

  assign frame_done = frame_done_q;
  assign idle = frame_done_q;

  // Front end: coordinate register, then the tiles of each layer
  logic             f0_valid_q;
  logic [3:0][17:0] f0_u_q;
  logic [3:0][17:0] f0_v_q;
  logic             f1_valid_q;
  logic [3:0]       f1_covered_q;
  logic [3:0][8:0]  f1_x_low_q;
  logic [3:0]       f1_x_two_q;
  logic [3:0][8:0]  f1_y_low_q;
  logic [3:0]       f1_y_two_q;
  logic [3:0][1:0]  queue_count_q;
  logic             stall;
  logic             push;

  assign stall = f1_valid_q & ((queue_count_q[0] == 2'd2) | (queue_count_q[1] == 2'd2)
                             | (queue_count_q[2] == 2'd2) | (queue_count_q[3] == 2'd2));
  assign coord_ready = ~frame_done_q & ~taken_all_q & ~stall;
  assign take = coord_valid & coord_ready;
  assign push = f1_valid_q & ~stall;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      f0_valid_q <= 1'b0;
      f1_valid_q <= 1'b0;
    end else if (!stall) begin
      f0_valid_q <= take;
      f1_valid_q <= f0_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      f0_u_q <= coord_u;
      f0_v_q <= coord_v;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int l = 0; l < 4; l++) begin
        logic [10:0] x_tiles;
        logic [10:0] y_tiles;
        x_tiles = axis_tiles(f0_u_q[l], tex_width_q[l], tex_width_last_q[l]);
        y_tiles = axis_tiles(f0_v_q[l], tex_height_q[l], tex_height_last_q[l]);
        f1_covered_q[l] <= enable_q[l] & x_tiles[10] & y_tiles[10];
        f1_x_two_q[l] <= x_tiles[9];
        f1_x_low_q[l] <= x_tiles[8:0];
        f1_y_two_q[l] <= y_tiles[9];
        f1_y_low_q[l] <= y_tiles[8:0];
      end
    end
  end

  // Slot tags
  logic [3:0]      op_valid;
  logic [3:0]      op_ready;
  logic [3:0]      op_lookup;
  logic [3:0]      op_prefetch;
  logic [3:0]      op_last;
  logic [3:0][8:0] op_tile_x;
  logic [3:0][8:0] op_tile_y;
  logic [3:0][8:0] op_set;
  logic [3:0]      pixel_done;
  logic [3:0]      prefetch_done;
  logic [3:0]      alloc_valid;
  logic [3:0][8:0] alloc_tile_x;
  logic [3:0][8:0] alloc_tile_y;
  logic [3:0]      alloc_room;
  logic [3:0][1:0] row_passed;
  logic            any_pending;
  logic            tags_empty;

  ldc_tile_tags u_tags (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .lane_progress   (lane_progress),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_lookup       (op_lookup),
    .op_prefetch     (op_prefetch),
    .op_last         (op_last),
    .op_tile_x       (op_tile_x),
    .op_tile_y       (op_tile_y),
    .op_set          (op_set),
    .pixel_done      (pixel_done),
    .prefetch_done   (prefetch_done),
    .alloc_valid     (alloc_valid),
    .alloc_tile_x    (alloc_tile_x),
    .alloc_tile_y    (alloc_tile_y),
    .alloc_room      (alloc_room),
    .fill_done_valid (fill_done_valid),
    .fill_done_layer (fill_done_layer),
    .fill_done_slot  (fill_done_slot),
    .slot_valid      (slot_valid),
    .row_passed      (row_passed),
    .any_pending     (any_pending),
    .empty           (tags_empty)
  );

  // Per layer: pixel queue, lookup sequencer, row prefetch and request queue
  logic [3:0]      queue_empty;
  logic [3:0]      request_waiting;
  logic [3:0][8:0] request_x;
  logic [3:0][8:0] request_y;
  logic [3:0]      request_pop;

  for (genvar l = 0; l < 4; l++) begin : g_layer

    // New tiles: those the previous pixel of the layer did not use
    logic       previous_covered_q;
    logic [8:0] previous_x_low_q;
    logic       previous_x_two_q;
    logic [8:0] previous_y_low_q;
    logic       previous_y_two_q;
    logic [8:0] walker_row_q;
    logic [8:0] x_high;
    logic [8:0] y_high;
    logic [8:0] previous_x_high;
    logic [8:0] previous_y_high;
    logic       x_low_known;
    logic       x_high_known;
    logic       y_low_known;
    logic       y_high_known;
    logic [3:0] needed;
    logic [3:0] known;
    logic [3:0] fresh;

    assign x_high = f1_x_low_q[l] + 9'd1;
    assign y_high = f1_y_low_q[l] + 9'd1;
    assign previous_x_high = previous_x_low_q + 9'd1;
    assign previous_y_high = previous_y_low_q + 9'd1;
    assign x_low_known = (f1_x_low_q[l] == previous_x_low_q) | (previous_x_two_q & (f1_x_low_q[l] == previous_x_high));
    assign x_high_known = (x_high == previous_x_low_q) | (previous_x_two_q & (x_high == previous_x_high));
    assign y_low_known = (f1_y_low_q[l] == previous_y_low_q) | (previous_y_two_q & (f1_y_low_q[l] == previous_y_high));
    assign y_high_known = (y_high == previous_y_low_q) | (previous_y_two_q & (y_high == previous_y_high));
    assign needed = f1_covered_q[l] ? {f1_x_two_q[l] & f1_y_two_q[l], f1_y_two_q[l], f1_x_two_q[l], 1'b1} : 4'b0000;
    assign known = previous_covered_q ? {x_high_known & y_high_known, x_low_known & y_high_known,
                                         x_high_known & y_low_known, x_low_known & y_low_known} : 4'b0000;
    assign fresh = needed & ~known;

    always_ff @(posedge clk) begin
      if (!rst_n || frame_start) begin
        previous_covered_q <= 1'b0;
        walker_row_q <= '0;
      end else if (push) begin
        previous_covered_q <= f1_covered_q[l];
        if (f1_covered_q[l]) begin
          walker_row_q <= f1_y_low_q[l];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        previous_x_low_q <= f1_x_low_q[l];
        previous_x_two_q <= f1_x_two_q[l];
        previous_y_low_q <= f1_y_low_q[l];
        previous_y_two_q <= f1_y_two_q[l];
      end
    end

    // Pixel queue, two entries of {covered, two_y, y, two_x, x, fresh}. The
    // tail moves up on a pop, so the sequencer reads its head from flops.
    logic [24:0] head_q;
    logic [24:0] tail_q;
    logic [24:0] entry;
    logic        pop;
    logic [24:0] head;
    logic        head_valid;

    assign entry = {f1_covered_q[l], f1_y_two_q[l], f1_y_low_q[l], f1_x_two_q[l], f1_x_low_q[l], fresh};
    assign head = head_q;
    assign head_valid = queue_count_q[l] != 2'd0;
    assign queue_empty[l] = ~head_valid;

    always_ff @(posedge clk) begin
      if (!rst_n || frame_start) begin
        queue_count_q[l] <= '0;
      end else begin
        queue_count_q[l] <= queue_count_q[l] + {1'b0, push} - {1'b0, pop};
      end
    end

    always_ff @(posedge clk) begin
      if (pop && queue_count_q[l] == 2'd2) begin
        head_q <= tail_q;
      end else if (push && (queue_count_q[l] == 2'd0 || (pop && queue_count_q[l] == 2'd1))) begin
        head_q <= entry;
      end
      if (push && !pop && queue_count_q[l] == 2'd1) begin
        tail_q <= entry;
      end
    end

    // Lookup sequencer: one op per cycle, the pixel's last op carries its tile set
    logic       head_covered;
    logic       head_y_two;
    logic [8:0] head_y_low;
    logic       head_x_two;
    logic [8:0] head_x_low;
    logic [3:0] head_fresh;
    logic [3:0] issued_q;
    logic [3:0] todo;
    logic [3:0] pick;
    logic       last;
    logic [8:0] head_set;
    logic [8:0] last_set_q;
    logic       issue;

    assign {head_covered, head_y_two, head_y_low, head_x_two, head_x_low, head_fresh} = head;
    assign todo = head_fresh & ~issued_q;
    assign pick = todo & (~todo + 4'd1);
    assign last = (todo & ~pick) == 4'd0;
    assign head_set = {head_y_two, head_y_low[0], head_x_two, head_x_low[4:0], head_covered};

    // Row prefetch of a narrow layer
    logic       prefetch_active_q;
    logic       prefetch_inflight_q;
    logic       prefetch_trigger_q;
    logic [8:0] prefetch_row_q;
    logic [4:0] prefetch_column_q;
    logic       prefetch_request;

    // Prefetch only while the layer has few tiles in flight. Reads return in
    // order, so a burst of row prefetches would otherwise sit ahead of the
    // demand fetches of layer 0 and starve the lanes for hundreds of cycles.
    logic [5:0] pending_count_q;
    logic [1:0] fills_here;

    assign fills_here = {1'b0, fill_done_valid[0] & (fill_done_layer[0] == 2'(l))}
                      + {1'b0, fill_done_valid[1] & (fill_done_layer[1] == 2'(l))};

    always_ff @(posedge clk) begin
      if (!rst_n || frame_start) begin
        pending_count_q <= '0;
      end else if (pending_count_q + {5'd0, alloc_valid[l]} >= {4'd0, fills_here}) begin
        pending_count_q <= pending_count_q + {5'd0, alloc_valid[l]} - {4'd0, fills_here};
      end else begin
        pending_count_q <= '0;
      end
    end

    assign prefetch_request = prefetch_active_q & ~prefetch_inflight_q & ~taken_all_q
                            & (pending_count_q < PREFETCH_IN_FLIGHT);

    assign op_valid[l] = head_valid | prefetch_request;
    assign op_lookup[l] = ~head_valid | (todo != 4'd0);
    assign op_prefetch[l] = ~head_valid;
    assign op_last[l] = head_valid & last;
    assign op_tile_x[l] = ~head_valid ? {4'd0, prefetch_column_q} : (pick[1] | pick[3]) ? head_x_low + 9'd1 : head_x_low;
    assign op_tile_y[l] = ~head_valid ? prefetch_row_q : (pick[2] | pick[3]) ? head_y_low + 9'd1 : head_y_low;
    assign op_set[l] = head_valid ? head_set : last_set_q;
    assign issue = op_valid[l] & op_ready[l];
    assign pop = issue & head_valid & last;

    always_ff @(posedge clk) begin
      if (!rst_n || frame_start) begin
        issued_q <= '0;
        last_set_q <= '0;
      end else if (pop) begin
        issued_q <= '0;
        last_set_q <= head_set;
      end else if (issue && head_valid) begin
        issued_q <= issued_q | pick;
      end
    end

    // Rows 0 and 1 are fetched at frame start. Row ty + 2 follows once the
    // walker is in row ty + 1 and the owning lane has passed every use of
    // the slot row that it replaces.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prefetch_active_q <= 1'b0;
        prefetch_inflight_q <= 1'b0;
        prefetch_trigger_q <= 1'b0;
        prefetch_row_q <= '0;
        prefetch_column_q <= '0;
      end else if (frame_start) begin
        prefetch_active_q <= act_layer_enable[l] & (act_tex_width[l] <= 12'd256);
        prefetch_inflight_q <= 1'b0;
        prefetch_trigger_q <= 1'b0;
        prefetch_row_q <= '0;
        prefetch_column_q <= '0;
      end else begin
        prefetch_trigger_q <= narrow_q[l] & ~prefetch_active_q
                              & (prefetch_row_q < rows_q[l]) & (walker_row_q + 9'd1 >= prefetch_row_q)
                              & row_passed[l][prefetch_row_q[0]];
        if (issue && !head_valid) begin
          prefetch_inflight_q <= 1'b1;
        end else if (prefetch_done[l]) begin
          prefetch_inflight_q <= 1'b0;
        end
        if (prefetch_done[l]) begin
          if (prefetch_column_q == columns_last_q[l]) begin
            prefetch_column_q <= '0;
            prefetch_row_q <= prefetch_row_q + 9'd1;
            if (prefetch_row_q != 9'd0 || rows_q[l] < 9'd2) begin
              prefetch_active_q <= 1'b0;
            end
          end else begin
            prefetch_column_q <= prefetch_column_q + 5'd1;
          end
        end else if (prefetch_trigger_q && !prefetch_active_q) begin
          prefetch_active_q <= 1'b1;
        end
      end
    end

    // Request queue, two entries of tile x and y
    logic [1:0][17:0] request_q;
    logic [1:0]       request_count_q;
    logic             request_write_q;
    logic             request_read_q;

    assign alloc_room[l] = request_count_q != 2'd2;
    assign request_waiting[l] = request_count_q != 2'd0;
    assign {request_y[l], request_x[l]} = request_q[request_read_q];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_count_q <= '0;
        request_write_q <= 1'b0;
        request_read_q <= 1'b0;
      end else begin
        request_count_q <= request_count_q + {1'b0, alloc_valid[l]} - {1'b0, request_pop[l]};
        if (alloc_valid[l]) begin
          request_write_q <= ~request_write_q;
        end
        if (request_pop[l]) begin
          request_read_q <= ~request_read_q;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_valid[l]) begin
        request_q[request_write_q] <= {alloc_tile_y[l], alloc_tile_x[l]};
      end
    end
  end

  // Walker progress: a pixel counts once every layer has completed it
  logic [3:0][2:0] ahead_q;
  logic [22:0]     walker_progress_q;
  logic            step;

  assign step = (ahead_q[0] != 3'd0) & (ahead_q[1] != 3'd0) & (ahead_q[2] != 3'd0) & (ahead_q[3] != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      ahead_q <= '0;
      walker_progress_q <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        ahead_q[l] <= ahead_q[l] + {2'd0, pixel_done[l]} - {2'd0, step};
      end
      if (step) begin
        walker_progress_q <= walker_progress_q + 23'd1;
      end
    end
  end

  assign walker_progress = walker_progress_q;

  assign drained = taken_all_q & ~f0_valid_q & ~f1_valid_q & (&queue_empty) & tags_empty & ~any_pending;

  // Request arbiter, round robin over the layers
  logic       request_advance;
  logic [1:0] round_robin_q;
  logic       grant_valid;
  logic [1:0] grant;

  always_comb begin
    grant_valid = 1'b0;
    grant = round_robin_q;
    for (int i = 3; i >= 0; i--) begin
      if (request_waiting[2'(round_robin_q + 2'(i))]) begin
        grant_valid = 1'b1;
        grant = 2'(round_robin_q + 2'(i));
      end
    end
  end

  always_comb begin
    request_pop = '0;
    request_pop[grant] = grant_valid & request_advance;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin_q <= '0;
    end else if (grant_valid && request_advance) begin
      round_robin_q <= grant + 2'd1;
    end
  end

  // Tile address, (ty * columns + tx) * 320 + base, in 32-byte units over
  // five stages: three partial products, two partial sums, index, times 10
  logic [5:0]       pipe_valid_q;
  logic [5:0][1:0]  pipe_layer_q;
  logic [5:0][5:0]  pipe_slot_q;
  logic [8:0]       s1_x_q;
  logic [8:0]       s1_y_q;
  logic [8:0]       s2_x_q;
  logic [2:0][11:0] s2_product_q;
  logic [14:0]      s3_low_q;
  logic [17:0]      s3_high_q;
  logic [17:0]      s4_index_q;
  logic [21:0]      s5_offset_q;
  logic [34:0]      s5_base_q;
  logic [34:0]      out_address_q;

  assign request_advance = ~pipe_valid_q[5] | tile_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
    end else if (request_advance) begin
      pipe_valid_q <= {pipe_valid_q[4:0], grant_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (request_advance) begin
      pipe_layer_q <= {pipe_layer_q[4:0], grant};
      pipe_slot_q <= {pipe_slot_q[4:0], {1'(request_y[grant]), 5'(request_x[grant])}};

      s1_x_q <= request_x[grant];
      s1_y_q <= request_y[grant];

      s2_x_q <= s1_x_q;
      for (int i = 0; i < 3; i++) begin
        s2_product_q[i] <= 12'(columns_q[pipe_layer_q[0]] * s1_y_q[3*i +: 3]);
      end

      s3_low_q <= 15'(s2_product_q[0]) + (15'(s2_product_q[1]) << 3);
      s3_high_q <= (18'(s2_product_q[2]) << 6) + 18'(s2_x_q);

      s4_index_q <= 18'(s3_low_q) + s3_high_q;

      s5_offset_q <= (22'(s4_index_q) << 3) + (22'(s4_index_q) << 1);
      s5_base_q <= base_q[pipe_layer_q[3]];

      out_address_q <= s5_base_q + 35'(s5_offset_q);
    end
  end

  assign tile_req_valid = pipe_valid_q[5];
  assign tile_req_addr = {out_address_q, 5'd0};
  assign tile_req_layer = pipe_layer_q[5];
  assign tile_req_slot = pipe_slot_q[5];

endmodule
