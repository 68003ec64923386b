// Mesh-row fetch and the three mesh interpolators. Rows are fetched one
// burst per layer into the lane's mesh SRAM, three rows deep, and a row's
// third is refilled once every interpolator has left the band that used it.
// Each interpolator reads the two rows of its band column by column, turns
// the points into a start value and step for every coordinate of each 32-pixel
// cell, and then steps pixel by pixel, which is exact in modular arithmetic.
// In the lane interpolators two cell entries wait behind the cell being
// stepped, so the first cell of a line is ready even when the line ends in a
// cell of a few pixels.
module ldc_mesh (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  frame_start,
  input  logic [11:0]           act_width,
  input  logic [11:0]           act_height,
  input  logic [3:0]            act_layer_enable,
  input  logic [3:0][39:0]      act_mesh_base,
  output logic                  mesh_req_valid,
  input  logic                  mesh_req_ready,
  output logic [39:0]           mesh_req_addr,
  output logic [7:0]            mesh_req_len,
  input  logic                  mesh_beat_valid,
  output logic                  mesh_beat_ready,
  input  logic [255:0]          mesh_beat_data,
  input  logic                  mesh_beat_err,
  input  logic                  mesh_beat_last,
  output logic                  walker_coord_valid,
  input  logic                  walker_coord_ready,
  output logic [3:0][17:0]      walker_coord_u,
  output logic [3:0][17:0]      walker_coord_v,
  output logic [1:0]            lane_coord_valid,
  input  logic [1:0]            lane_coord_ready,
  output logic [1:0][1:0][17:0] lane_coord_u,
  output logic [1:0][1:0][17:0] lane_coord_v,
  output logic                  idle
);

  // Interpolator 0 serves the walker (layers 0 to 3), interpolators 1 and 2
  // serve lanes 0 and 1 (layers 0 and 1, 2 and 3)
  localparam int INTERPOLATORS = 3;

  // Error beats arrive as zero data, and the mesh base is 512-byte aligned
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36:0] unused_bits;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_bits = {mesh_beat_err, act_mesh_base[3][8:0], act_mesh_base[2][8:0],
                        act_mesh_base[1][8:0], act_mesh_base[0][8:0]};

  // A word holds two neighbouring points of one layer, {column 2j + 1,
  // column 2j}, at {j, layer bit} within the row's third. Thirds start every
  // 85 words.
  function automatic logic [7:0] word_address(input logic [1:0] third, input logic [6:0] offset);
    logic [7:0] base;
    case (third)
      2'd1:    base = 8'd85;
      2'd2:    base = 8'd170;
      default: base = 8'd0;
    endcase
    word_address = base + {1'b0, offset};
  endfunction

  function automatic logic [1:0] next_third(input logic [1:0] third);
    next_third = (third == 2'd2) ? 2'd0 : third + 2'd1;
  endfunction

  // Lowest enabled layer above a given one, found flag in bit 2
  function automatic logic [2:0] next_layer(input logic [3:0] enables, input logic [1:0] layer);
    next_layer = 3'd0;
    for (int l = 3; l >= 0; l--) begin
      if (enables[l] && 2'(l) > layer) begin
        next_layer = {1'b1, 2'(l)};
      end
    end
  endfunction

  function automatic logic [1:0] first_layer(input logic [3:0] enables);
    first_layer = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (enables[l]) begin
        first_layer = 2'(l);
      end
    end
  endfunction

  // Kogge-Stone add with carry-in, used for every sum on a critical path so
  // that its depth does not depend on how synthesis maps adders
  function automatic logic [25:0] prefix_add(input logic [25:0] a, input logic [25:0] b, input logic carry_in);
    logic [25:0] half_sum;
    logic [25:0] generate_bits;
    logic [25:0] propagate_bits;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (half_sum[0] & carry_in);
    for (int span = 1; span < 26; span = span * 2) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & (propagate_bits << span);
    end
    prefix_add = half_sum ^ {generate_bits[24:0], carry_in};
  endfunction

  // One carry-save level: three rows in, sum and shifted carry out
  function automatic logic [41:0] compress(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    logic [20:0] sum;
    logic [20:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    compress = {carry, sum};
  endfunction

  // (P << 5) + fy * d as six rows, reduced to two by three carry-save levels
  function automatic logic [41:0] column_rows(input logic [15:0] point, input logic [15:0] difference,
                                              input logic [4:0] fraction);
    logic [5:0][20:0] rows;
    logic [3:0][20:0] level1;
    logic [2:0][20:0] level2;
    for (int b = 0; b < 5; b++) begin
      rows[b] = fraction[b] ? 21'(signed'(difference)) << b : 21'd0;
    end
    rows[5] = {point, 5'd0};
    level1[1:0] = compress(rows[0], rows[1], rows[2]);
    level1[3:2] = compress(rows[3], rows[4], rows[5]);
    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    column_rows = compress(level2[0], level2[1], level2[2]);
  endfunction

  // Frame parameters
  logic [11:0]      last_x;
  logic [11:0]      last_y;
  logic [6:0]       last_column;
  logic [6:0]       last_row;
  logic [3:0]       enabled;
  logic [3:0][30:0] mesh_row_base;
  logic [11:0]      width_less_one;
  logic [11:0]      height_less_one;
  logic             no_layers;

  assign width_less_one = act_width - 12'd1;
  assign height_less_one = act_height - 12'd1;
  assign no_layers = enabled == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 4'd0;
    end else if (frame_start) begin
      enabled <= act_layer_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      last_x <= width_less_one;
      last_y <= height_less_one;
      last_column <= width_less_one[11:5] + 7'd1;
      last_row <= height_less_one[11:5] + 7'd1;
      mesh_row_base[0] <= act_mesh_base[0][39:9];
      mesh_row_base[1] <= act_mesh_base[1][39:9];
      mesh_row_base[2] <= act_mesh_base[2][39:9];
      mesh_row_base[3] <= act_mesh_base[3][39:9];
    end
  end

  // Interpolator state seen by the fetch and the SRAM arbiters
  logic [INTERPOLATORS-1:0]      sequence_run;
  logic [INTERPOLATORS-1:0][6:0] sequence_band;
  logic [INTERPOLATORS-1:0]      stream_active;
  logic [INTERPOLATORS-1:0]      read_request;
  logic [INTERPOLATORS-1:0]      read_grant;
  logic [INTERPOLATORS-1:0][7:0] read_address;
  logic                          walker_macro;
  logic [1:0][63:0]              read_data;

  // Row fetch requests. Rows 0 to 2 go out at once. A later row waits until
  // every interpolator has left the band that used its third, and then goes
  // one burst at a time, because a beat holds the R channel for four SRAM
  // writes.
  logic [6:0]  fetch_row;
  logic [1:0]  fetch_layer;
  logic        fetch_active;
  logic [3:0]  bursts_open;
  logic        fetch_released;
  logic        fetch_issue;
  logic [2:0]  fetch_next;
  logic        burst_written;
  logic [30:0] fetch_address;
  logic        fetch_settled;

  always_comb begin
    fetch_released = bursts_open == 4'd0;
    for (int i = 0; i < INTERPOLATORS; i++) begin
      if (sequence_run[i] && {1'b0, fetch_row} > {1'b0, sequence_band[i]} + 8'd2) begin
        fetch_released = 1'b0;
      end
    end
  end

  assign fetch_issue = fetch_active & fetch_settled & ~mesh_req_valid & (fetch_row < 7'd3 | fetch_released);
  assign fetch_next = next_layer(enabled, fetch_layer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      mesh_req_valid <= 1'b0;
      bursts_open <= 4'd0;
    end else begin
      if (frame_start) begin
        fetch_active <= act_layer_enable != 4'd0;
        fetch_row <= 7'd0;
        fetch_layer <= first_layer(act_layer_enable);
      end else if (fetch_issue) begin
        if (fetch_next[2]) begin
          fetch_layer <= fetch_next[1:0];
        end else begin
          fetch_layer <= first_layer(enabled);
          fetch_row <= fetch_row + 7'd1;
          fetch_active <= fetch_row != last_row;
        end
      end

      if (fetch_issue) begin
        mesh_req_valid <= 1'b1;
      end else if (mesh_req_ready) begin
        mesh_req_valid <= 1'b0;
      end

      if (fetch_issue && !burst_written) begin
        bursts_open <= bursts_open + 4'd1;
      end else if (burst_written && !fetch_issue) begin
        bursts_open <= bursts_open - 4'd1;
      end
    end
  end

  // The address is formed a cycle ahead, so a request waits a cycle after
  // frame start and after the previous request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_settled <= 1'b0;
    end else begin
      fetch_settled <= ~frame_start & ~fetch_issue;
    end
  end

  always_ff @(posedge clk) begin
    fetch_address <= mesh_row_base[fetch_layer] + {24'd0, fetch_row};
    if (fetch_issue) begin
      mesh_req_addr <= {fetch_address, 9'd0};
      mesh_req_len <= {4'd0, last_column[6:3]};
    end
  end

  // Row writes, four words per beat, in the order of the requests
  logic [6:0] rows_written;
  logic [1:0] write_third;
  logic [1:0] write_layer;
  logic [3:0] write_beat;
  logic [1:0] write_word;
  logic [1:0] write_grant;
  logic       write_done;
  logic [2:0] write_next;
  logic [7:0] write_address;
  logic [1:0] write_lock;

  assign write_done = |write_grant;
  assign mesh_beat_ready = (|write_lock) & (write_word == 2'd3);
  assign burst_written = mesh_beat_ready & mesh_beat_last;
  assign write_next = next_layer(enabled, write_layer);
  assign write_address = word_address(write_third, {write_beat, write_word, write_layer[0]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_written <= 7'd0;
    end else if (frame_start) begin
      rows_written <= 7'd0;
      write_third <= 2'd0;
      write_layer <= first_layer(act_layer_enable);
      write_beat <= 4'd0;
      write_word <= 2'd0;
    end else if (write_done) begin
      write_word <= write_word + 2'd1;
      if (mesh_beat_ready) begin
        write_beat <= write_beat + 4'd1;
        if (mesh_beat_last) begin
          write_beat <= 4'd0;
          if (write_next[2]) begin
            write_layer <= write_next[1:0];
          end else begin
            write_layer <= first_layer(enabled);
            rows_written <= rows_written + 7'd1;
            write_third <= next_third(write_third);
          end
        end
      end
    end
  end

  // SRAM arbitration per macro: the lane first among readers, and readers and
  // the row writer take turns when both wait. Once the writer wins the first
  // word of a beat it keeps the macro for the other three, so that the beat's
  // ready comes from flip-flops.
  logic [1:0]       write_turn;
  logic [1:0]       macro_read;
  logic [1:0]       read_pending;
  logic [1:0]       ram_enable;
  logic [1:0][7:0]  ram_address;
  logic [1:0][63:0] ram_rdata;
  logic [63:0]      ram_wdata;
  logic [1:0]       lane_grant;
  logic [1:0]       walker_grant;

  assign ram_wdata = mesh_beat_data[64*write_word +: 64];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic write_request;
    logic walker_request;
    logic read_any;

    assign write_request = mesh_beat_valid & (write_layer[1] == 1'(m));
    assign walker_request = read_request[0] & (walker_macro == 1'(m));
    assign read_any = read_request[m+1] | walker_request;
    assign write_grant[m] = write_lock[m] | (write_request & (~read_any | write_turn[m]));
    assign lane_grant[m] = read_request[m+1] & ~write_grant[m];
    assign walker_grant[m] = walker_request & ~write_grant[m] & ~read_request[m+1];
    assign macro_read[m] = lane_grant[m] | walker_grant[m];
    assign ram_enable[m] = write_grant[m] | macro_read[m];

    always_comb begin
      if (write_grant[m]) begin
        ram_address[m] = write_address;
      end else if (read_request[m+1]) begin
        ram_address[m] = read_address[m+1];
      end else begin
        ram_address[m] = read_address[0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_turn[m] <= 1'b0;
        write_lock[m] <= 1'b0;
        read_pending[m] <= 1'b0;
      end else begin
        if (write_request && read_any && !write_lock[m]) begin
          write_turn[m] <= ~write_grant[m];
        end
        write_lock[m] <= write_grant[m] & (write_word != 2'd3);
        read_pending[m] <= macro_read[m];
      end
    end

    ldc_sram_256x64 u_rows (
      .clk   (clk),
      .ce    (ram_enable[m]),
      .we    (write_grant[m]),
      .addr  (ram_address[m]),
      .wdata (ram_wdata),
      .rdata (ram_rdata[m])
    );

    // Read data is registered before any selection
    always_ff @(posedge clk) begin
      if (read_pending[m]) begin
        read_data[m] <= ram_rdata[m];
      end
    end
  end

  assign read_grant[0] = walker_grant[walker_macro];
  assign read_grant[1] = lane_grant[0];
  assign read_grant[2] = lane_grant[1];

  // Interpolators
  for (genvar i = 0; i < INTERPOLATORS; i++) begin : g_interpolator
    localparam int LAYERS = (i == 0) ? 4 : 2;
    localparam int COORDS = 2 * LAYERS;
    localparam int STEP_BITS = $clog2(2 * LAYERS);
    localparam int COORD_BITS = $clog2(COORDS);
    localparam int FIRST_LAYER = (i == 0) ? 0 : 2 * (i - 1);

    // The walker takes a pixel a cycle against a lane's one in two, so a
    // single cell entry keeps it ahead of the lanes, and only the lane
    // interpolators carry a second one
    localparam int ENTRIES = (i == 0) ? 1 : 2;

    logic coord_ready;

    // Column sequencer: for each line and mesh column, read the top and
    // bottom word of every layer. A column other than the first claims a free
    // cell entry before its first read.
    logic [11:0]          sequence_line;
    logic [6:0]           sequence_column;
    logic [1:0]           third_top;
    logic [1:0]           third_bottom;
    logic [STEP_BITS-1:0] sequence_step;
    logic [1:0]           entries_claimed;
    logic                 entry_claim;
    logic                 entry_take;
    logic                 rows_ready;
    logic                 line_advanced;
    logic [STEP_BITS-2:0] step_layer;
    logic                 step_bottom;
    logic                 step_last;

    assign sequence_band[i] = sequence_line[11:5];
    assign step_layer = sequence_step[STEP_BITS-1:1];
    assign step_bottom = sequence_step[0];
    assign step_last = sequence_step == STEP_BITS'(2 * LAYERS - 1);

    // Claims never exceed ENTRIES, so one bit of the count tells whether an
    // entry is free, and the grant path sees no wider compare
    assign read_request[i] = sequence_run[i]
                             & (sequence_step != '0
                                | (rows_ready & ~line_advanced & (sequence_column == 7'd0 | ~entries_claimed[ENTRIES-1])));
    assign read_address[i] = word_address(step_bottom ? third_bottom : third_top,
                                          {sequence_column[6:1], step_layer[0]});

    // Rows r and r + 1 of the band are written. The flag is a cycle late, so
    // a new line waits a cycle for it, and it is cleared at frame start
    // because the row count restarts.
    always_ff @(posedge clk) begin
      if (!rst_n || frame_start) begin
        rows_ready <= 1'b0;
        line_advanced <= 1'b0;
      end else begin
        rows_ready <= no_layers | (rows_written > sequence_line[11:5] + 7'd1);
        line_advanced <= read_grant[i] & step_last & (sequence_column == last_column);
      end
    end

    if (i == 0) begin : g_walker_macro
      assign walker_macro = step_layer[1];
    end

    assign entry_claim = read_grant[i] & (sequence_step == '0) & (sequence_column != 7'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sequence_run[i] <= 1'b0;
        entries_claimed <= 2'd0;
      end else if (frame_start) begin
        sequence_run[i] <= 1'b1;
        entries_claimed <= 2'd0;
      end else begin
        if (entry_claim && !entry_take) begin
          entries_claimed <= entries_claimed + 2'd1;
        end else if (entry_take && !entry_claim) begin
          entries_claimed <= entries_claimed - 2'd1;
        end
        if (read_grant[i] && step_last && sequence_column == last_column && sequence_line == last_y) begin
          sequence_run[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (frame_start) begin
        sequence_line <= 12'd0;
        sequence_column <= 7'd0;
        sequence_step <= '0;
        third_top <= 2'd0;
        third_bottom <= 2'd1;
      end else if (read_grant[i]) begin
        sequence_step <= sequence_step + 1'b1;
        if (step_last) begin
          sequence_column <= sequence_column + 7'd1;
          if (sequence_column == last_column) begin
            sequence_column <= 7'd0;
            sequence_line <= sequence_line + 12'd1;
            if (sequence_line[4:0] == 5'd31) begin
              third_top <= third_bottom;
              third_bottom <= next_third(third_bottom);
            end
          end
        end
      end
    end

    // Read return, two cycles after the grant
    logic [1:0]                 return_valid;
    logic [1:0][STEP_BITS-1:0]  return_step;
    logic [1:0]                 return_half;
    logic [1:0]                 return_first;
    logic [1:0][4:0]            return_fraction;
    logic                       return_macro;
    logic [STEP_BITS-2:0]       return_layer;
    logic [63:0]                return_word;
    logic [31:0]                return_point;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_valid <= 2'b00;
      end else begin
        return_valid <= {return_valid[0], read_grant[i]};
      end
    end

    always_ff @(posedge clk) begin
      return_step[0] <= sequence_step;
      return_half[0] <= sequence_column[0];
      return_first[0] <= sequence_column == 7'd0;
      return_fraction[0] <= sequence_line[4:0];
      return_step[1] <= return_step[0];
      return_half[1] <= return_half[0];
      return_first[1] <= return_first[0];
      return_fraction[1] <= return_fraction[0];
    end

    assign return_layer = return_step[1][STEP_BITS-1:1];
    assign return_macro = (i == 0) ? return_layer[STEP_BITS-2] : 1'(i - 1);

    // A disabled layer's words are stale, so its points read as zero
    assign return_word = return_macro ? read_data[1] : read_data[0];
    assign return_point = ~enabled[FIRST_LAYER + int'(return_layer)] ? 32'd0
                          : return_half[1] ? return_word[63:32] : return_word[31:0];

    // Point pair of one layer and column, {v, u} each
    logic [31:0]           point_top;
    logic [31:0]           pair_top;
    logic [31:0]           pair_bottom;
    logic [1:0]            pair_valid;
    logic [STEP_BITS-2:0]  pair_layer;
    logic                  pair_first;
    logic [4:0]            pair_fraction;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid <= 2'b00;
      end else begin
        pair_valid <= {pair_valid[0], return_valid[1] & return_step[1][0]};
      end
    end

    always_ff @(posedge clk) begin
      if (return_valid[1] && !return_step[1][0]) begin
        point_top <= return_point;
      end
      if (return_valid[1] && return_step[1][0]) begin
        pair_top <= point_top;
        pair_bottom <= return_point;
        pair_layer <= return_layer;
        pair_first <= return_first[1];
        pair_fraction <= return_fraction[1];
      end else if (pair_valid[0]) begin
        pair_top[15:0] <= pair_top[31:16];
        pair_bottom[15:0] <= pair_bottom[31:16];
      end
    end

    // Column value K = (P << 5) + fy * d(P, P below), u in the first cycle
    // of a pair and v, shifted down, in the second
    logic                  difference_valid;
    logic [15:0]           difference_point;
    logic [15:0]           difference_value;
    logic [COORD_BITS-1:0] difference_coord;
    logic                  difference_first;
    logic [4:0]            difference_fraction;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        difference_valid <= 1'b0;
      end else begin
        difference_valid <= |pair_valid;
      end
    end

    always_ff @(posedge clk) begin
      difference_point <= pair_top[15:0];
      difference_value <= 16'(prefix_add(26'(pair_bottom[15:0]), ~26'(pair_top[15:0]), 1'b1));
      difference_coord <= {pair_layer, pair_valid[1]};
      difference_first <= pair_first;
      difference_fraction <= pair_fraction;
    end

    logic                  rows_valid;
    logic [41:0]           rows_value;
    logic [COORD_BITS-1:0] rows_coord;
    logic                  rows_first;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rows_valid <= 1'b0;
      end else begin
        rows_valid <= difference_valid;
      end
    end

    always_ff @(posedge clk) begin
      rows_value <= column_rows(difference_point, difference_value, difference_fraction);
      rows_coord <= difference_coord;
      rows_first <= difference_first;
    end

    logic [COORDS-1:0][20:0] column_value;
    logic                    value_valid;
    logic [20:0]             value_new;
    logic [20:0]             value_old;
    logic [COORD_BITS-1:0]   value_coord;
    logic                    value_first;
    logic [20:0]             value_delta;

    assign value_delta = 21'(prefix_add(26'(value_new), ~26'(value_old), 1'b1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value_valid <= 1'b0;
      end else begin
        value_valid <= rows_valid;
      end
    end

    always_ff @(posedge clk) begin
      value_new <= 21'(prefix_add(26'(rows_value[20:0]), 26'(rows_value[41:21]), 1'b0));
      value_old <= column_value[rows_coord];
      value_coord <= rows_coord;
      value_first <= rows_first;
    end

    // Cell entries: the left column value and the step to the right one.
    // Cells fill and leave the entries in turn.
    logic [COORDS-1:0][20:0] entry_start [ENTRIES];
    logic [COORDS-1:0][20:0] entry_step [ENTRIES];
    logic [ENTRIES-1:0]                   entry_full;
    logic                                 fill_slot;
    logic                                 take_slot;
    logic                                 cell_written;

    assign cell_written = value_valid & ~value_first & (value_coord == COORD_BITS'(COORDS - 1));

    always_ff @(posedge clk) begin
      if (value_valid) begin
        column_value[value_coord] <= value_new;
        if (!value_first) begin
          entry_start[fill_slot][value_coord] <= value_old;
          entry_step[fill_slot][value_coord] <= value_delta;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || frame_start) begin
        entry_full <= '0;
        fill_slot <= 1'b0;
        take_slot <= 1'b0;
      end else begin
        if (cell_written) begin
          entry_full[fill_slot] <= 1'b1;
          fill_slot <= (ENTRIES > 1) & ~fill_slot;
        end
        if (entry_take) begin
          entry_full[take_slot] <= 1'b0;
          take_slot <= (ENTRIES > 1) & ~take_slot;
        end
      end
    end

    // Pixel stepping: a cell starts at its left value, then adds the step.
    // The end-of-cell, end-of-line and last-line flags belong to the pixel on
    // the port.
    logic [11:0]             pixel_x;
    logic [11:0]             pixel_y;
    logic                    coord_valid;
    logic                    transfer;
    logic                    cell_end;
    logic                    line_end;
    logic                    last_line;
    logic                    frame_end;
    logic [COORDS-1:0][25:0] position;
    logic [COORDS-1:0][20:0] step;
    logic [11:0]             next_x;
    logic [11:0]             next_y;

    assign transfer = coord_valid & coord_ready;
    assign frame_end = line_end & last_line;
    assign entry_take = stream_active[i] & entry_full[take_slot] & (~coord_valid | (transfer & cell_end & ~frame_end));
    assign next_x = pixel_x + 12'd1;
    assign next_y = pixel_y + 12'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stream_active[i] <= 1'b0;
        coord_valid <= 1'b0;
      end else if (frame_start) begin
        stream_active[i] <= 1'b1;
        coord_valid <= 1'b0;
      end else begin
        if (transfer && frame_end) begin
          stream_active[i] <= 1'b0;
        end
        if (entry_take) begin
          coord_valid <= 1'b1;
        end else if (transfer && cell_end) begin
          coord_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (frame_start) begin
        pixel_x <= 12'd0;
        pixel_y <= 12'd0;
        line_end <= width_less_one == 12'd0;
        cell_end <= width_less_one == 12'd0;
        last_line <= height_less_one == 12'd0;
      end else if (transfer) begin
        if (line_end) begin
          pixel_x <= 12'd0;
          pixel_y <= next_y;
          line_end <= last_x == 12'd0;
          cell_end <= last_x == 12'd0;
          last_line <= next_y == last_y;
        end else begin
          pixel_x <= next_x;
          line_end <= next_x == last_x;
          cell_end <= (pixel_x[4:0] == 5'd30) | (next_x == last_x);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int c = 0; c < COORDS; c++) begin
        if (entry_take) begin
          position[c] <= {entry_start[take_slot][c], 5'd0};
          step[c] <= entry_step[take_slot][c];
        end else if (transfer) begin
          position[c] <= prefix_add(position[c], 26'(signed'(step[c])), 1'b0);
        end
      end
    end

    // Outputs
    if (i == 0) begin : g_walker_port
      assign walker_coord_valid = coord_valid;
      assign coord_ready = walker_coord_ready;
      for (genvar l = 0; l < 4; l++) begin : g_layer
        assign walker_coord_u[l] = position[2*l][25:8];
        assign walker_coord_v[l] = position[2*l+1][25:8];
      end
    end else begin : g_lane_port
      assign lane_coord_valid[i-1] = coord_valid;
      assign coord_ready = lane_coord_ready[i-1];
      for (genvar l = 0; l < 2; l++) begin : g_layer
        assign lane_coord_u[i-1][l] = position[2*l][25:8];
        assign lane_coord_v[i-1][l] = position[2*l+1][25:8];
      end
    end
  end

  assign idle = ~fetch_active & ~mesh_req_valid & (bursts_open == 4'd0) & ~|stream_active;

endmodule
