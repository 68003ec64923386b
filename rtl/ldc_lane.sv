// Filter lane for two layers. A pixel's coordinates become one pass per
// covered layer, or one empty pass when none covers it. Each pass checks its
// tile slots, reads at most one word from each of the four banks and runs
// through a fixed bilinear pipeline into the sample file. The stages from the
// bank command on hold together on one registered stall, the skid entry of
// the output queue, so a held bank output keeps its data. Fill writes wait in
// one slot per bank column and use the bank cycles that the passes leave free.
module ldc_lane #(
  parameter int LANE = 0,
  parameter int PIXEL_SLOTS = 8,
  localparam int SLOT_BITS = $clog2(PIXEL_SLOTS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        frame_start,
  input  logic [11:0]                 act_width,
  input  logic [11:0]                 act_height,
  input  logic [1:0]                  act_layer_enable,
  input  logic [1:0][11:0]            act_tex_width,
  input  logic [1:0][11:0]            act_tex_height,
  input  logic                        coord_valid,
  output logic                        coord_ready,
  input  logic [1:0][17:0]            coord_u,
  input  logic [1:0][17:0]            coord_v,
  input  logic [1:0][63:0]            slot_valid,
  input  logic [22:0]                 walker_progress,
  output logic [22:0]                 lane_progress,
  output logic                        frame_done,
  input  logic                        fill_valid,
  output logic                        fill_ready,
  input  logic                        fill_urgent,
  input  logic                        fill_column,
  input  logic [7:0]                  fill_addr,
  input  logic [255:0]                fill_top,
  input  logic [255:0]                fill_bottom,
  output logic                        fill_written,
  output logic                        sample_valid,
  output logic [SLOT_BITS-1:0]        sample_slot,
  output logic [1:0]                  sample_mask,
  output logic                        sample_select,
  output logic [39:0]                 sample_data,
  output logic [1:0]                  sample_flags,
  input  logic [PIXEL_SLOTS-1:0][3:0] sample_occupied,
  output logic                        idle
);

  typedef struct packed {
    logic [22:0]          pixel;
    logic [SLOT_BITS-1:0] slot;
    logic [1:0]           flags;
    logic                 frame_end;
  } pixel_t;

  typedef struct packed {
    logic [5:0] wx;
    logic [5:0] wy;
    logic [7:0] xa;
    logic [7:0] xb;
    logic [3:0] ya;
    logic [3:0] yb;
  } footprint_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [1:0]           mask;
    logic                 select;
    logic [1:0]           flags;
    logic                 frame_last;
  } write_info_t;

  typedef struct packed {
    logic        empty;
    logic [22:0] pixel;
    logic [23:0] tap_slot;
  } check_t;

  // Taps in the order (xa,ya), (xb,ya), (xa,yb), (xb,yb), packed from bit 0
  typedef struct packed {
    check_t      check;
    logic [3:0]  bank_read;
    logic [31:0] bank_addr;
    logic [11:0] tap_texel;
    logic [7:0]  tap_bank;
    logic [5:0]  wx;
    logic [5:0]  wy;
    logic        pixel_last;
    write_info_t info;
  } pass_t;

  typedef struct packed {
    logic        empty;
    logic [11:0] tap_texel;
    logic [7:0]  tap_bank;
    logic [5:0]  wx;
    logic [5:0]  wy;
    write_info_t info;
  } read_t;

  // Footprint of one layer, with the taps and 6-bit weights of the interface
  // specification. A tap of zero weight is moved onto its partner, so it
  // costs no read and no slot check.
  function automatic footprint_t make_footprint(
    input logic [17:0] u,
    input logic [17:0] v,
    input logic [11:0] width_last,
    input logic [11:0] height_last
  );
    footprint_t f;
    logic [11:0] ku;
    logic [11:0] kv;
    ku = u[17:6];
    kv = v[17:6];

    // With p = u - 32, p mod 64 is u with bit 5 flipped, and x0 = p >> 6 is
    // ku - 1 in the left half of a texel and ku in the right half
    f.wx = {~u[5], u[4:0]};
    f.wy = {~v[5], v[4:0]};
    if (u[5]) begin
      f.xa = ku[7:0];
    end else if (ku == 12'd0) begin
      f.xa = 8'd0;
    end else begin
      f.xa = ku[7:0] - 8'd1;
    end
    if (!u[5] || u[4:0] == 5'd0 || ku == width_last) begin
      f.xb = ku[7:0];
    end else begin
      f.xb = ku[7:0] + 8'd1;
    end
    if (v[5]) begin
      f.ya = kv[3:0];
    end else if (kv == 12'd0) begin
      f.ya = 4'd0;
    end else begin
      f.ya = kv[3:0] - 4'd1;
    end
    if (!v[5] || v[4:0] == 5'd0 || kv == height_last) begin
      f.yb = kv[3:0];
    end else begin
      f.yb = kv[3:0] + 4'd1;
    end
    return f;
  endfunction

  // Bank {y[1], x[2]} holds the texel at address {layer, y[3], x[7:3], y[2]},
  // as texel {y[0], x[1:0]} of the word. Both taps of a bank share its word.
  function automatic logic [3:0] bank_read_of(
    input logic [1:0] x_bank,
    input logic [1:0] y_bank,
    input logic       empty
  );
    logic [1:0] column_hit;
    logic [1:0] row_hit;
    column_hit = {|x_bank, ~&x_bank};
    row_hit = {|y_bank, ~&y_bank};
    return empty ? 4'b0000 : {row_hit[1] && column_hit[1], row_hit[1] && column_hit[0],
                              row_hit[0] && column_hit[1], row_hit[0] && column_hit[0]};
  endfunction

  // A bank reads for tap xa when xa lies in its column, else for xb, and
  // likewise for rows
  function automatic logic [7:0] bank_addr_of(
    input logic [7:2] xa,
    input logic [7:3] xb,
    input logic [3:1] ya,
    input logic [3:2] yb,
    input logic       layer,
    input logic       row,
    input logic       column
  );
    logic [7:3] x;
    logic [3:2] y;
    x = xa[2] == column ? xa[7:3] : xb;
    y = ya[1] == row ? ya[3:2] : yb;
    return {layer, y[3], x, y[2]};
  endfunction

  function automatic pass_t make_pass(
    input footprint_t  f,
    input logic        layer,
    input logic        empty,
    input logic [22:0] pixel,
    input logic        pixel_last,
    input write_info_t info
  );
    pass_t p;
    p.check.empty = empty;
    p.check.pixel = pixel;
    p.check.tap_slot = {f.yb[3], f.xb[7:3], f.yb[3], f.xa[7:3], f.ya[3], f.xb[7:3], f.ya[3], f.xa[7:3]};
    p.bank_read = bank_read_of({f.xb[2], f.xa[2]}, {f.yb[1], f.ya[1]}, empty);
    p.bank_addr = {bank_addr_of(f.xa[7:2], f.xb[7:3], f.ya[3:1], f.yb[3:2], layer, 1'b1, 1'b1),
                   bank_addr_of(f.xa[7:2], f.xb[7:3], f.ya[3:1], f.yb[3:2], layer, 1'b1, 1'b0),
                   bank_addr_of(f.xa[7:2], f.xb[7:3], f.ya[3:1], f.yb[3:2], layer, 1'b0, 1'b1),
                   bank_addr_of(f.xa[7:2], f.xb[7:3], f.ya[3:1], f.yb[3:2], layer, 1'b0, 1'b0)};
    p.tap_texel = {f.yb[0], f.xb[1:0], f.yb[0], f.xa[1:0], f.ya[0], f.xb[1:0], f.ya[0], f.xa[1:0]};
    p.tap_bank = {f.yb[1], f.xb[2], f.yb[1], f.xa[2], f.ya[1], f.xb[2], f.ya[1], f.xa[2]};
    p.wx = f.wx;
    p.wy = f.wy;
    p.pixel_last = pixel_last;
    p.info = info;
    return p;
  endfunction

  function automatic logic tag_check(
    input check_t      c,
    input logic [63:0] slots,
    input logic [22:0] progress
  );
    return c.pixel < progress && (c.empty || (slots[c.tap_slot[5:0]] && slots[c.tap_slot[11:6]]
                                              && slots[c.tap_slot[17:12]] && slots[c.tap_slot[23:18]]));
  endfunction

  function automatic logic [43:0] compress(
    input logic [21:0] first,
    input logic [21:0] second,
    input logic [21:0] third
  );
    logic [21:0] sum;
    logic [21:0] carry;
    sum = first ^ second ^ third;
    carry = {(first[20:0] & second[20:0]) | (first[20:0] & third[20:0]) | (second[20:0] & third[20:0]), 1'b0};
    return {sum, carry};
  endfunction

  // Frame state
  logic [11:0] width_last;
  logic [1:0]  layer_enable;
  logic [11:0] tex_width_last [2];
  logic [11:0] tex_height_last [2];

  always_ff @(posedge clk) begin
    if (frame_start) begin
      width_last <= act_width - 12'd1;
      layer_enable <= act_layer_enable;
      tex_width_last[0] <= act_tex_width[0] - 12'd1;
      tex_width_last[1] <= act_tex_width[1] - 12'd1;
      tex_height_last[0] <= act_tex_height[0] - 12'd1;
      tex_height_last[1] <= act_tex_height[1] - 12'd1;
    end
  end

  // Pipeline control, in stage order
  logic coord_take;
  logic coord_pop;
  logic foot_load;
  logic issue_load;
  logic issue;
  logic stall;
  logic head_valid;
  logic head_fire;
  logic skid_valid;
  logic skid_valid_next;

  // Pixel number, frame flags and sample-file slot, counted as coordinates
  // are taken so that the late pipeline loads drive no counter
  logic [22:0]          pixel_count;
  logic [14:0]          pixel_high_next;
  logic [11:0]          columns_left;
  logic [11:0]          rows_left;
  logic                 line_end;
  logic                 last_row;
  logic                 frame_first;
  logic [SLOT_BITS-1:0] write_slot;
  pixel_t               pixel_new;

  always_comb begin
    pixel_new.pixel = pixel_count;
    pixel_new.slot = write_slot;
    pixel_new.flags = {line_end, frame_first};
    pixel_new.frame_end = line_end && last_row;
  end

  // The upper 15 bits take a registered successor, which has 256 pixels to
  // settle, to keep a 23-bit carry chain out of one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_count <= '0;
      frame_first <= 1'b0;
    end else if (frame_start) begin
      pixel_count <= '0;
      frame_first <= 1'b1;
    end else if (coord_take) begin
      pixel_count[7:0] <= pixel_count[7:0] + 8'd1;
      if (&pixel_count[7:0]) begin
        pixel_count[22:8] <= pixel_high_next;
      end
      frame_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    pixel_high_next <= pixel_count[22:8] + 15'd1;
  end

  // Line and frame ends count down, with their end flags in registers
  always_ff @(posedge clk) begin
    if (frame_start) begin
      columns_left <= act_width - 12'd1;
      rows_left <= act_height - 12'd1;
      line_end <= act_width == 12'd1;
      last_row <= act_height == 12'd1;
    end else if (coord_take) begin
      if (line_end) begin
        columns_left <= width_last;
        line_end <= width_last == 12'd0;
        rows_left <= rows_left - 12'd1;
        last_row <= rows_left == 12'd1;
      end else begin
        columns_left <= columns_left - 12'd1;
        line_end <= columns_left == 12'd1;
      end
    end
  end

  // The slot count runs on across frames, so it has no frame-start reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (coord_take) begin
      if (write_slot == SLOT_BITS'(PIXEL_SLOTS - 1)) begin
        write_slot <= '0;
      end else begin
        write_slot <= write_slot + 1'b1;
      end
    end
  end

  // Coordinate buffer: a skid pair, so that coord_ready comes from a flop. It
  // is also low in the frame_start cycle, whose counters are being reset.
  logic             coord_main_valid;
  logic             coord_spare_valid;
  logic [1:0][17:0] coord_main_u;
  logic [1:0][17:0] coord_main_v;
  pixel_t           coord_main_pixel;
  logic [1:0][17:0] coord_spare_u;
  logic [1:0][17:0] coord_spare_v;
  pixel_t           coord_spare_pixel;

  assign coord_ready = !coord_spare_valid && !frame_start;
  assign coord_take = coord_valid && coord_ready;
  assign coord_pop = coord_main_valid && foot_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coord_main_valid <= 1'b0;
      coord_spare_valid <= 1'b0;
    end else if (coord_spare_valid) begin
      if (coord_pop) begin
        coord_spare_valid <= 1'b0;
      end
    end else if (coord_take && coord_main_valid && !coord_pop) begin
      coord_spare_valid <= 1'b1;
    end else begin
      coord_main_valid <= coord_take || (coord_main_valid && !coord_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (coord_spare_valid) begin
      if (coord_pop) begin
        coord_main_u <= coord_spare_u;
        coord_main_v <= coord_spare_v;
        coord_main_pixel <= coord_spare_pixel;
      end
    end else if (coord_take) begin
      if (!coord_main_valid || coord_pop) begin
        coord_main_u <= coord_u;
        coord_main_v <= coord_v;
        coord_main_pixel <= pixel_new;
      end else begin
        coord_spare_u <= coord_u;
        coord_spare_v <= coord_v;
        coord_spare_pixel <= pixel_new;
      end
    end
  end

  // Footprint stage: one pixel, both layers. It sends one pass a cycle to the
  // issue register, layer 0 first, so only a pixel with both layers covered
  // stays for a second pass, and then layer 1 remains.
  footprint_t [1:0] foot_next;
  logic [1:0]       covered_next;
  logic             foot_valid;
  logic [1:0]       foot_pending;
  logic [1:0]       foot_covered;
  footprint_t [1:0] foot;
  pixel_t           foot_pixel;
  logic             pass_layer;
  logic             pass_last;
  logic             pass_empty;
  write_info_t      pass_info;
  pass_t            pass_new;

  for (genvar i = 0; i < 2; i++) begin : g_footprint
    assign foot_next[i] = make_footprint(coord_main_u[i], coord_main_v[i], tex_width_last[i], tex_height_last[i]);
    assign covered_next[i] = layer_enable[i] && coord_main_u[i][17:6] <= tex_width_last[i]
                             && coord_main_v[i][17:6] <= tex_height_last[i];
  end

  assign pass_layer = foot_pending == 2'b10;
  assign pass_last = foot_pending != 2'b11;
  assign pass_empty = foot_covered == 2'b00;
  assign foot_load = !foot_valid || (issue_load && pass_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      foot_valid <= 1'b0;
      foot_pending <= 2'b00;
    end else if (foot_load) begin
      foot_valid <= coord_main_valid;
      foot_pending <= coord_main_valid ? covered_next : 2'b00;
    end else if (issue_load) begin
      foot_pending <= 2'b10;
    end
  end

  always_ff @(posedge clk) begin
    if (coord_pop) begin
      foot <= foot_next;
      foot_covered <= covered_next;
      foot_pixel <= coord_main_pixel;
    end
  end

  // A pass also marks the uncovered layers done with zero. Only a pixel with
  // both layers covered takes two passes, and it has no uncovered layer.
  always_comb begin
    pass_info.slot = foot_pixel.slot;
    pass_info.mask = ~foot_covered | (pass_layer ? 2'b10 : 2'b01);
    pass_info.select = pass_layer;
    pass_info.flags = foot_pixel.flags;
    pass_info.frame_last = pass_last && foot_pixel.frame_end;
    pass_new = make_pass(pass_layer ? foot[1] : foot[0], pass_layer, pass_empty, foot_pixel.pixel, pass_last,
                         pass_info);
  end

  // Tag check, on the pass about to enter the issue register and again on a
  // pass that waits there for a slot. A positive result stays valid because
  // the walker keeps the slots until lane_progress passes the pixel.
  logic  issue_valid;
  logic  issue_ok;
  logic  issue_layer;
  pass_t issue_pass;
  logic  check_held;
  logic  held_ok;
  logic  new_ok;

  assign check_held = issue_valid && !issue_ok;
  assign held_ok = tag_check(issue_pass.check, slot_valid[issue_layer], walker_progress);
  assign new_ok = tag_check(pass_new.check, slot_valid[pass_layer], walker_progress);

  // Issue. An urgent fill takes the cycle when this pass reads a bank that a
  // fill slot still has to write. The request is seen a cycle late, which
  // keeps the fill inputs off the pipeline enables.
  logic       urgent_held;
  logic [3:0] urgent_banks;
  logic       urgent_block;

  assign urgent_block = urgent_held && |(issue_pass.bank_read & urgent_banks);
  assign issue = issue_valid && issue_ok && !stall && !urgent_block;
  assign issue_load = foot_valid && (!issue_valid || issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_ok <= 1'b0;
    end else begin
      if (issue_load) begin
        issue_valid <= 1'b1;
      end else if (issue) begin
        issue_valid <= 1'b0;
      end
      if (issue_load) begin
        issue_ok <= new_ok;
      end else if (check_held) begin
        issue_ok <= held_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_pass <= pass_new;
      issue_layer <= pass_layer;
    end
  end

  // Bank command, in the channel registers beside the macros
  logic            bank_valid;
  logic [3:0]      bank_read;
  logic [3:0][7:0] bank_addr;
  logic            bank_pixel_last;
  read_t           bank_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      bank_read <= 4'b0000;
    end else if (!stall) begin
      bank_valid <= issue;
      bank_read <= issue ? issue_pass.bank_read : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bank_addr <= issue_pass.bank_addr;
      bank_pixel_last <= issue_pass.pixel_last;
      bank_pass.empty <= issue_pass.check.empty;
      bank_pass.tap_texel <= issue_pass.tap_texel;
      bank_pass.tap_bank <= issue_pass.tap_bank;
      bank_pass.wx <= issue_pass.wx;
      bank_pass.wy <= issue_pass.wy;
      bank_pass.info <= issue_pass.info;
    end
  end

  // Fill slots, one for each bank column, so a subblock waits only on the
  // two banks of its own column. A slot takes a subblock only when empty, so
  // fill_ready does not wait for this cycle's issue. The top and bottom
  // halves are then written on their own, each in the cycle after one in
  // which the pass about to read leaves that bank alone. A read held by the
  // stall does not fire, so the fill may use any bank then, and the held
  // bank output keeps its data because a write leaves it alone.
  logic [3:0]            bank_read_next;
  logic [3:0]            bank_free;
  logic                  fill_take;
  logic [1:0][1:0]       fill_pending;
  logic [1:0][1:0]       half_wanted;
  logic [1:0][1:0]       half_write;
  logic [1:0][1:0]       half_left;
  logic [3:0]            fill_write;
  logic [1:0][7:0]       fill_addr_held;
  logic [1:0][255:0]     fill_top_held;
  logic [1:0][255:0]     fill_bottom_held;

  assign bank_read_next = stall ? bank_read : (issue ? issue_pass.bank_read : 4'b0000);
  assign bank_free = skid_valid_next ? 4'b1111 : ~bank_read_next;

  // Written as a choice, not an index, so an unknown column after reset
  // still gives a known ready
  assign fill_ready = fill_column ? fill_pending[1] == 2'b00 : fill_pending[0] == 2'b00;
  assign fill_take = fill_valid && fill_ready;

  // The last subblock of a tile is not written before the column 0 slot has
  // written what it held when the last subblock came, which may be the
  // third. The tile is then complete once the last subblock is written.
  logic last_hold;
  logic last_hold_new;
  logic last_wait;

  assign last_hold_new = fill_take && fill_column && fill_addr[0] && fill_pending[0] != 2'b00;
  assign last_wait = last_hold || last_hold_new;

  // Column 1 slot done, with its last write in the next cycle
  assign fill_written = half_wanted[1] != 2'b00 && half_left[1] == 2'b00;

  // Half r of column c goes to bank 2 r + c
  for (genvar c = 0; c < 2; c++) begin : g_fill_column
    assign half_wanted[c] = fill_take && fill_column == 1'(c) ? 2'b11 : fill_pending[c];

    for (genvar r = 0; r < 2; r++) begin : g_half
      assign half_write[c][r] = half_wanted[c][r] && bank_free[2 * r + c] && (c == 0 || !last_wait);
      assign half_left[c][r] = half_wanted[c][r] && !half_write[c][r];
    end

    always_ff @(posedge clk) begin
      if (fill_take && fill_column == 1'(c)) begin
        fill_addr_held[c] <= fill_addr;
        fill_top_held[c] <= fill_top;
        fill_bottom_held[c] <= fill_bottom;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= '0;
      fill_write <= 4'b0000;
      urgent_held <= 1'b0;
      last_hold <= 1'b0;
    end else begin
      fill_pending <= half_left;
      last_hold <= last_wait && half_left[0] != 2'b00;
      fill_write <= {half_write[1][1], half_write[0][1], half_write[1][0], half_write[0][0]};
      urgent_held <= fill_urgent && half_left != '0;
    end
  end

  always_ff @(posedge clk) begin
    urgent_banks <= {half_left[1][1], half_left[0][1], half_left[1][0], half_left[0][0]};
  end

  // Tile-cache banks
  wire [3:0][255:0] bank_word;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    wire [255:0] write_data;
    wire [255:0] word;

    assign write_data = b < 2 ? fill_top_held[b % 2] : fill_bottom_held[b % 2];

    ldc_sram_256x256 u_bank (
      .clk   (clk),
      .ce    (fill_write[b] || (bank_read[b] && !stall)),
      .we    (fill_write[b]),
      .addr  (fill_write[b] ? fill_addr_held[b % 2] : bank_addr[b]),
      .wdata (write_data),
      .rdata (word)
    );

    assign bank_word[b] = word;
  end

  // A pixel's reads are complete when its last pass leaves the bank command.
  // The count follows a cycle later, which only holds the walker back, and
  // splits its carry like the pixel count.
  logic        progress_step;
  logic [14:0] progress_high_next;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      progress_step <= 1'b0;
      lane_progress <= '0;
    end else begin
      progress_step <= bank_valid && !stall && bank_pixel_last;
      if (progress_step) begin
        lane_progress[7:0] <= lane_progress[7:0] + 8'd1;
        if (&lane_progress[7:0]) begin
          lane_progress[22:8] <= progress_high_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    progress_high_next <= lane_progress[22:8] + 15'd1;
  end

  // Bank output stage
  logic  read_valid;
  read_t read_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (!stall) begin
      read_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && bank_valid) begin
      read_pass <= bank_pass;
    end
  end

  // Per-bank texel selection. Each bank offers every tap that lies in it and
  // zero for the others, and the two banks of a bank row, facing each other
  // across the channel, are merged here. The cross-bank step is then an OR.
  logic                  select_valid;
  logic [1:0][3:0][31:0] select_texel;
  logic [5:0]            select_wx;
  logic [5:0]            select_wy;
  write_info_t           select_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (!stall) begin
      select_valid <= read_valid;
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_bank_row
    for (genvar t = 0; t < 4; t++) begin : g_tap
      logic [1:0][31:0] offered;

      for (genvar c = 0; c < 2; c++) begin : g_column
        assign offered[c] = read_pass.tap_bank[2 * t +: 2] == 2'(2 * r + c)
                            ? bank_word[2 * r + c][32 * read_pass.tap_texel[3 * t +: 3] +: 32] : 32'd0;
      end

      always_ff @(posedge clk) begin
        if (!stall && read_valid) begin
          select_texel[r][t] <= read_pass.empty ? 32'd0 : offered[0] | offered[1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && read_valid) begin
      select_wx <= read_pass.wx;
      select_wy <= read_pass.wy;
      select_info <= read_pass.info;
    end
  end

  // Control of the four arithmetic stages
  logic        cross_valid;
  logic [5:0]  cross_wx;
  logic [5:0]  cross_wy;
  write_info_t cross_info;
  logic        horizontal_valid;
  logic [5:0]  horizontal_wy;
  write_info_t horizontal_info;
  logic        vertical_valid;
  write_info_t vertical_info;
  logic [39:0] rounded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_valid <= 1'b0;
      horizontal_valid <= 1'b0;
      vertical_valid <= 1'b0;
    end else if (!stall) begin
      cross_valid <= select_valid;
      horizontal_valid <= cross_valid;
      vertical_valid <= horizontal_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && select_valid) begin
      cross_wx <= select_wx;
      cross_wy <= select_wy;
      cross_info <= select_info;
    end
    if (!stall && cross_valid) begin
      horizontal_wy <= cross_wy;
      horizontal_info <= cross_info;
    end
    if (!stall && horizontal_valid) begin
      vertical_info <= horizontal_info;
    end
  end

  // Bilinear arithmetic per channel (R, G, B, A from bit 0). The sample is
  // 64 top + wy (bottom - top) + 2048, bits 21:12, with top = 64 corner +
  // wx right and bottom - top = 64 down + wx twist. Sums are kept modulo 2^22,
  // where the final sum is exact, and stay in carry-save form until the last
  // stage.
  for (genvar ch = 0; ch < 4; ch++) begin : g_channel
    logic [3:0][9:0] tap;
    logic [9:0]      corner;
    logic [10:0]     right;
    logic [10:0]     down;
    logic [11:0]     twist;
    logic [43:0]     twist_first;
    logic [43:0]     twist_second;

    for (genvar t = 0; t < 4; t++) begin : g_tap
      logic [7:0] texel;

      assign texel = select_texel[0][t][8 * ch +: 8] | select_texel[1][t][8 * ch +: 8];
      assign tap[t] = {texel, texel[7:6]};
    end

    // Cross-bank selection and differences: the corner texel, the two
    // differences from it and the cross term. The cross term is compressed
    // by hand so that one two-input adder remains, and the +1 of each
    // negation goes into the free low bit of a carry row.
    assign twist_first = compress({12'd0, tap[3]}, {12'd0, tap[0]}, {10'd0, ~{2'b00, tap[1]}});
    assign twist_second = compress(twist_first[43:22], twist_first[21:0] | 22'd1, {10'd0, ~{2'b00, tap[2]}});

    always_ff @(posedge clk) begin
      if (!stall && select_valid) begin
        corner <= tap[0];
        right <= {1'b0, tap[1]} - {1'b0, tap[0]};
        down <= {1'b0, tap[2]} - {1'b0, tap[0]};
        twist <= 12'(twist_second[43:22] + (twist_second[21:0] | 22'd1));
      end
    end

    // Horizontal interpolation: seven rows to two for top and for the step
    // bottom - top. The constant 2048 enters top as 32, in bits that are free.
    logic [6:0][21:0] top_rows;
    logic [6:0][21:0] step_rows;
    logic [43:0]      top_first;
    logic [43:0]      top_second;
    logic [43:0]      top_third;
    logic [43:0]      top_fourth;
    logic [43:0]      top_pair;
    logic [43:0]      step_first;
    logic [43:0]      step_second;
    logic [43:0]      step_third;
    logic [43:0]      step_fourth;
    logic [43:0]      step_pair;
    logic [21:0]      top_sum;
    logic [21:0]      top_carry;
    logic [21:0]      step_sum;
    logic [21:0]      step_carry;

    for (genvar k = 0; k < 6; k++) begin : g_horizontal_row
      assign top_rows[k] = cross_wx[k] ? {{11{right[10]}}, right} << k : 22'd0;
      assign step_rows[k] = cross_wx[k] ? {{10{twist[11]}}, twist} << k : 22'd0;
    end

    assign top_rows[6] = {6'd0, corner, 6'd32};
    assign step_rows[6] = {{5{down[10]}}, down, 6'd0};

    assign top_first = compress(top_rows[0], top_rows[1], top_rows[2]);
    assign top_second = compress(top_rows[3], top_rows[4], top_rows[5]);
    assign top_third = compress(top_first[43:22], top_first[21:0], top_second[43:22]);
    assign top_fourth = compress(top_third[43:22], top_third[21:0], top_second[21:0]);
    assign top_pair = compress(top_fourth[43:22], top_fourth[21:0], top_rows[6]);

    assign step_first = compress(step_rows[0], step_rows[1], step_rows[2]);
    assign step_second = compress(step_rows[3], step_rows[4], step_rows[5]);
    assign step_third = compress(step_first[43:22], step_first[21:0], step_second[43:22]);
    assign step_fourth = compress(step_third[43:22], step_third[21:0], step_second[21:0]);
    assign step_pair = compress(step_fourth[43:22], step_fourth[21:0], step_rows[6]);

    always_ff @(posedge clk) begin
      if (!stall && cross_valid) begin
        top_sum <= top_pair[43:22];
        top_carry <= top_pair[21:0];
        step_sum <= step_pair[43:22];
        step_carry <= step_pair[21:0];
      end
    end

    // Vertical interpolation, fourteen rows to three
    logic [13:0][21:0] product;
    logic [9:0][21:0]  level_one;
    logic [6:0][21:0]  level_two;
    logic [4:0][21:0]  level_three;
    logic [3:0][21:0]  level_four;
    logic [2:0][21:0]  level_five;
    logic [2:0][21:0]  vertical_rows;

    assign product[0] = top_sum << 6;
    assign product[1] = top_carry << 6;

    for (genvar k = 0; k < 6; k++) begin : g_vertical_row
      assign product[2 + k] = horizontal_wy[k] ? step_sum << k : 22'd0;
      assign product[8 + k] = horizontal_wy[k] ? step_carry << k : 22'd0;
    end

    for (genvar g = 0; g < 4; g++) begin : g_level_one
      assign level_one[2 * g +: 2] = compress(product[3 * g], product[3 * g + 1], product[3 * g + 2]);
    end

    assign level_one[9:8] = product[13:12];

    for (genvar g = 0; g < 3; g++) begin : g_level_two
      assign level_two[2 * g +: 2] = compress(level_one[3 * g], level_one[3 * g + 1], level_one[3 * g + 2]);
    end

    assign level_two[6] = level_one[9];

    for (genvar g = 0; g < 2; g++) begin : g_level_three
      assign level_three[2 * g +: 2] = compress(level_two[3 * g], level_two[3 * g + 1], level_two[3 * g + 2]);
    end

    assign level_three[4] = level_two[6];
    assign level_four[1:0] = compress(level_three[0], level_three[1], level_three[2]);
    assign level_four[3:2] = level_three[4:3];
    assign level_five[1:0] = compress(level_four[0], level_four[1], level_four[2]);
    assign level_five[2] = level_four[3];

    always_ff @(posedge clk) begin
      if (!stall && horizontal_valid) begin
        vertical_rows <= level_five;
      end
    end

    // Rounding: three rows to two, then the carry-propagate add, keeping
    // bits 21:12
    logic [43:0] last_pair;

    assign last_pair = compress(vertical_rows[0], vertical_rows[1], vertical_rows[2]);
    assign rounded[10 * ch +: 10] = 10'((last_pair[43:22] + last_pair[21:0]) >> 12);
  end

  // Output queue: a head that writes the sample file and one skid entry. The
  // head writes only when its entries were seen free a cycle earlier. This
  // lane's entries are freed by the blender alone, so a free entry stays
  // free. A full skid entry is the stall for every stage from the bank
  // command on.
  logic                 head_ok;
  logic [39:0]          head_data;
  write_info_t          head_info;
  logic [39:0]          skid_data;
  write_info_t          skid_info;
  logic                 arrive;
  logic [SLOT_BITS-1:0] next_slot;
  logic [1:0]           next_mask;
  logic [4*PIXEL_SLOTS-1:0] occupied_flat;

  assign occupied_flat = sample_occupied;
  assign stall = skid_valid;
  assign head_fire = head_valid && head_ok;
  assign arrive = vertical_valid && !skid_valid;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !head_fire;
    end else begin
      skid_valid_next = arrive && head_valid && !head_fire;
    end
    if (head_valid && !head_fire) begin
      next_slot = head_info.slot;
      next_mask = head_info.mask;
    end else if (skid_valid) begin
      next_slot = skid_info.slot;
      next_mask = skid_info.mask;
    end else begin
      next_slot = vertical_info.slot;
      next_mask = vertical_info.mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      head_ok <= 1'b0;
    end else begin
      head_valid <= skid_valid || arrive || (head_valid && !head_fire);
      skid_valid <= skid_valid_next;
      head_ok <= !(|(occupied_flat[4 * next_slot + 2 * LANE +: 2] & next_mask));
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (head_fire) begin
        head_data <= skid_data;
        head_info <= skid_info;
      end
    end else if (arrive) begin
      if (!head_valid || head_fire) begin
        head_data <= rounded;
        head_info <= vertical_info;
      end else begin
        skid_data <= rounded;
        skid_info <= vertical_info;
      end
    end
  end

  assign sample_valid = head_fire;
  assign sample_slot = head_info.slot;
  assign sample_mask = head_info.mask;
  assign sample_select = head_info.select;
  assign sample_data = head_data;
  assign sample_flags = head_info.flags;

  // Frame end and idle
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      frame_done <= 1'b0;
    end else if (head_fire && head_info.frame_last) begin
      frame_done <= 1'b1;
    end
  end

  assign idle = !(coord_main_valid || coord_spare_valid || foot_valid || issue_valid || bank_valid
                  || read_valid || select_valid || cross_valid || horizontal_valid || vertical_valid
                  || head_valid || |fill_pending || |fill_write);

endmodule
