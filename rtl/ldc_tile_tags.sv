// Slot tags of the four layers, with tag, state and last use of 64 slots each
// in flip-flops and one pipeline per layer. Stage A reads a lookup's slot, B
// checks hit and free, and C writes the result and raises the tile request.
// C's writes are bypassed into A and B and fill_done is snooped in every
// stage, so no lookup acts on a stale entry. A demand miss on a busy slot holds
// its layer in C, while a prefetch that finds its slot busy is dropped.
module ldc_tile_tags (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_start,
  input  logic [1:0][22:0] lane_progress,

  input  logic [3:0]       op_valid,
  output logic [3:0]       op_ready,
  input  logic [3:0]       op_lookup,
  input  logic [3:0]       op_prefetch,
  input  logic [3:0]       op_last,
  input  logic [3:0][8:0]  op_tile_x,
  input  logic [3:0][8:0]  op_tile_y,
  input  logic [3:0][8:0]  op_set,

  output logic [3:0]       pixel_done,
  output logic [3:0]       prefetch_done,
  output logic [3:0]       alloc_valid,
  output logic [3:0][8:0]  alloc_tile_x,
  output logic [3:0][8:0]  alloc_tile_y,
  input  logic [3:0]       alloc_room,

  input  logic [1:0]       fill_done_valid,
  input  logic [1:0][1:0]  fill_done_layer,
  input  logic [1:0][5:0]  fill_done_slot,

  output logic [3:0][63:0] slot_valid,
  output logic [3:0][1:0]  row_passed,
  output logic             any_pending,
  output logic             empty
);

  // A pixel's tile set is {two_y, y[0], two_x, x[4:0], covered}: columns x and
  // x + 1 (when two_x) by rows y and y + 1 (when two_y), as slot indices.
  function automatic logic in_set(input logic [8:0] set, input logic [5:0] slot);
    logic column_match;
    logic row_match;
    column_match = (slot[4:0] == set[5:1]) | (set[6] & (slot[4:0] == set[5:1] + 5'd1));
    row_match = (slot[5] == set[7]) | set[8];
    return set[0] & column_match & row_match;
  endfunction

  logic [3:0][63:0] pending;
  logic [3:0]       busy;

  for (genvar l = 0; l < 4; l++) begin : g_layer
    localparam int LANE = l / 2;

    // Slot table
    logic [63:0]       valid_q;
    logic [63:0]       pending_q;
    logic [63:0][11:0] tag_q;
    logic [63:0][22:0] end_q;
    logic [22:0]       pixel_end_q;
    logic [1:0][22:0]  row_end_q;
    logic [1:0]        row_passed_q;

    // Stage A. The slot is also held one-hot, so that each select of the
    // table read drives one slot instead of six nets driving all 64.
    logic [63:0] a_slot_hot_q;
    logic       a_valid_q;
    logic       a_lookup_q;
    logic       a_prefetch_q;
    logic       a_last_q;
    logic [8:0] a_x_q;
    logic [8:0] a_y_q;
    logic [8:0] a_set_q;
    logic       a_match_slot_q;
    logic       a_match_set_q;

    // Stage B
    logic        b_valid_q;
    logic        b_lookup_q;
    logic        b_prefetch_q;
    logic        b_last_q;
    logic [8:0]  b_x_q;
    logic [8:0]  b_y_q;
    logic [8:0]  b_set_q;
    logic        b_entry_valid_q;
    logic        b_entry_pending_q;
    logic [11:0] b_entry_tag_q;
    logic [22:0] b_entry_end_q;
    logic        b_in_use_q;
    logic        b_match_slot_q;
    logic        b_match_set_q;

    // Stage C
    logic        c_valid_q;
    logic        c_lookup_q;
    logic        c_prefetch_q;
    logic        c_last_q;
    logic [8:0]  c_x_q;
    logic [8:0]  c_y_q;
    logic [8:0]  c_set_q;
    logic        c_entry_valid_q;
    logic        c_entry_pending_q;
    logic [22:0] c_entry_end_q;
    logic        c_in_use_q;
    logic        c_hit_q;
    logic        c_free_q;

    // Fill completion, decoded by slot and matched against each stage
    logic [1:0]  fill_layer;
    logic [63:0] fill_hit;

    assign fill_layer[0] = fill_done_valid[0] & (fill_done_layer[0] == 2'(l));
    assign fill_layer[1] = fill_done_valid[1] & (fill_done_layer[1] == 2'(l));
    assign fill_hit = (fill_layer[0] ? 64'd1 << fill_done_slot[0] : 64'd0)
                    | (fill_layer[1] ? 64'd1 << fill_done_slot[1] : 64'd0);

    function automatic logic fill_match(input logic [1:0] port_layer, input logic [1:0][5:0] port_slot,
                                        input logic [5:0] slot);
      return (port_layer[0] & (port_slot[0] == slot)) | (port_layer[1] & (port_slot[1] == slot));
    endfunction

    // Stage C decision
    logic [5:0]  c_slot;
    logic [11:0] c_tag;
    logic        need;
    logic        hold;
    logic        alloc;
    logic        advance;
    logic        own_lookup;
    logic        last_op;
    logic        own_write;
    logic        broadcast;
    logic [22:0] end_data;

    assign c_slot = {c_y_q[0], c_x_q[4:0]};
    assign c_tag = {c_x_q[8:5], c_y_q[8:1]};
    assign need = c_valid_q & c_lookup_q & ~c_hit_q;
    assign hold = need & (c_prefetch_q ? (c_free_q & ~alloc_room[l]) : ~(c_free_q & alloc_room[l]));
    assign alloc = need & c_free_q & alloc_room[l];
    assign advance = ~hold;
    assign own_lookup = c_valid_q & c_lookup_q & ~c_prefetch_q;
    assign last_op = c_valid_q & c_last_q;
    assign own_write = own_lookup & advance;
    assign broadcast = last_op & advance;
    assign end_data = c_prefetch_q ? 23'd0 : pixel_end_q;

    assign op_ready[l] = advance;
    assign pixel_done[l] = broadcast;
    assign prefetch_done[l] = c_valid_q & c_prefetch_q & advance;
    assign alloc_valid[l] = alloc;
    assign alloc_tile_x[l] = c_x_q;
    assign alloc_tile_y[l] = c_y_q;

    // Table write enables
    logic [63:0] c_slot_hot;
    logic [31:0] set_columns;
    logic [1:0]  set_rows;
    logic [63:0] set_slots;
    logic [63:0] slot_alloc;
    logic [63:0] end_write;

    assign c_slot_hot = 64'd1 << c_slot;
    assign set_columns = (32'd1 << c_set_q[5:1]) | (c_set_q[6] ? 32'd1 << (c_set_q[5:1] + 5'd1) : 32'd0);
    assign set_rows = {c_set_q[7] | c_set_q[8], ~c_set_q[7] | c_set_q[8]};
    assign set_slots = c_set_q[0] ? {set_columns & {32{set_rows[1]}}, set_columns & {32{set_rows[0]}}} : 64'd0;
    assign slot_alloc = alloc ? c_slot_hot : 64'd0;
    assign end_write = ((alloc | own_write) ? c_slot_hot : 64'd0) | (broadcast ? set_slots : 64'd0);

    // Stage A read, with this cycle's C write and fill_done
    logic [5:0]  a_slot;
    logic        a_bypass_alloc;
    logic        a_bypass_end;
    logic        a_entry_valid;
    logic        a_entry_pending;
    logic [11:0] a_entry_tag;
    logic [22:0] a_entry_end;
    logic        a_fill;

    logic        a_read_valid;
    logic        a_read_pending;
    logic [11:0] a_read_tag;
    logic [22:0] a_read_end;

    always_comb begin
      a_read_tag = '0;
      a_read_end = '0;
      for (int s = 0; s < 64; s++) begin
        a_read_tag = a_read_tag | (tag_q[s] & {12{a_slot_hot_q[s]}});
        a_read_end = a_read_end | (end_q[s] & {23{a_slot_hot_q[s]}});
      end
    end

    assign a_read_valid = |(valid_q & a_slot_hot_q);
    assign a_read_pending = |(pending_q & a_slot_hot_q);
    assign a_slot = {a_y_q[0], a_x_q[4:0]};
    // The op in C was in B when this op entered A, and both advanced together,
    // so the slot matches with C are registered then. The use-end bypasses
    // leave out the hold because A and B pass on what they computed only when
    // the pipeline advances.
    assign a_bypass_alloc = alloc & a_match_slot_q;
    assign a_bypass_end = ((alloc | own_lookup) & a_match_slot_q) | (last_op & a_match_set_q);
    assign a_fill = fill_match(fill_layer, fill_done_slot, a_slot) & ~a_bypass_alloc & a_read_pending;
    assign a_entry_valid = a_fill | (~a_bypass_alloc & a_read_valid);
    assign a_entry_pending = ~a_fill & (a_bypass_alloc | a_read_pending);
    assign a_entry_tag = a_bypass_alloc ? c_tag : a_read_tag;
    assign a_entry_end = a_bypass_end ? end_data : a_read_end;

    // Stage B check, with this cycle's C write and fill_done
    logic [5:0]  b_slot;
    logic [11:0] b_tag;
    logic        b_bypass_alloc;
    logic        b_bypass_end;
    logic        b_fill;
    logic        b_valid;
    logic        b_pending;
    logic [11:0] b_entry_tag;
    logic [22:0] b_entry_end;
    logic        b_hit;
    logic        b_free;

    assign b_slot = {b_y_q[0], b_x_q[4:0]};
    assign b_tag = {b_x_q[8:5], b_y_q[8:1]};
    assign b_bypass_alloc = alloc & b_match_slot_q;
    assign b_bypass_end = ((alloc | own_lookup) & b_match_slot_q) | (last_op & b_match_set_q);
    assign b_fill = fill_match(fill_layer, fill_done_slot, b_slot) & ~b_bypass_alloc & b_entry_pending_q;
    assign b_valid = b_fill | (~b_bypass_alloc & b_entry_valid_q);
    assign b_pending = ~b_fill & (b_bypass_alloc | b_entry_pending_q);
    assign b_entry_tag = b_bypass_alloc ? c_tag : b_entry_tag_q;
    assign b_entry_end = b_bypass_end ? end_data : b_entry_end_q;
    assign b_hit = (b_valid | b_pending) & (b_entry_tag == b_tag);
    assign b_free = ~b_pending & (~b_valid | ((b_entry_end <= lane_progress[LANE]) & ~b_in_use_q));

    // Stage C while held: a pending slot may complete and the lane moves on
    logic c_fill;
    logic c_held_valid;
    logic c_held_pending;
    logic c_held_free;

    assign c_fill = fill_match(fill_layer, fill_done_slot, c_slot) & c_entry_pending_q;
    assign c_held_valid = c_fill | c_entry_valid_q;
    assign c_held_pending = ~c_fill & c_entry_pending_q;
    assign c_held_free = ~c_held_pending & (~c_held_valid | ((c_entry_end_q <= lane_progress[LANE]) & ~c_in_use_q));

    // Pipeline control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        a_valid_q <= 1'b0;
        b_valid_q <= 1'b0;
        c_valid_q <= 1'b0;
      end else if (advance) begin
        a_valid_q <= op_valid[l];
        b_valid_q <= a_valid_q;
        c_valid_q <= b_valid_q;
      end
    end

    // Pipeline data
    always_ff @(posedge clk) begin
      if (advance) begin
        a_slot_hot_q <= 64'd1 << {op_tile_y[l][0], op_tile_x[l][4:0]};
        a_match_slot_q <= op_valid[l] & op_lookup[l] & b_valid_q & b_lookup_q
                          & ({op_tile_y[l][0], op_tile_x[l][4:0]} == b_slot);
        a_match_set_q <= op_valid[l] & op_lookup[l] & b_valid_q & b_last_q
                         & in_set(b_set_q, {op_tile_y[l][0], op_tile_x[l][4:0]});
        a_lookup_q <= op_lookup[l];
        a_prefetch_q <= op_prefetch[l];
        a_last_q <= op_last[l];
        a_x_q <= op_tile_x[l];
        a_y_q <= op_tile_y[l];
        a_set_q <= op_set[l];

        b_lookup_q <= a_valid_q & a_lookup_q;
        b_prefetch_q <= a_prefetch_q;
        b_last_q <= a_last_q;
        b_x_q <= a_x_q;
        b_y_q <= a_y_q;
        b_set_q <= a_set_q;
        b_entry_valid_q <= a_entry_valid;
        b_entry_pending_q <= a_entry_pending;
        b_entry_tag_q <= a_entry_tag;
        b_entry_end_q <= a_entry_end;
        b_in_use_q <= a_prefetch_q & in_set(a_set_q, a_slot);
        b_match_slot_q <= a_valid_q & a_lookup_q & b_valid_q & b_lookup_q & (a_slot == b_slot);
        b_match_set_q <= a_valid_q & a_lookup_q & b_valid_q & b_last_q & in_set(b_set_q, a_slot);

        c_lookup_q <= b_lookup_q;
        c_prefetch_q <= b_prefetch_q;
        c_last_q <= b_last_q;
        c_x_q <= b_x_q;
        c_y_q <= b_y_q;
        c_set_q <= b_set_q;
        c_entry_valid_q <= b_valid;
        c_entry_pending_q <= b_pending;
        c_entry_end_q <= b_entry_end;
        c_in_use_q <= b_in_use_q;
        c_hit_q <= b_hit;
        c_free_q <= b_free;
      end else begin
        b_entry_valid_q <= b_valid;
        b_entry_pending_q <= b_pending;
        c_entry_valid_q <= c_held_valid;
        c_entry_pending_q <= c_held_pending;
        c_free_q <= c_held_free;
      end
    end

    // Slot state
    always_ff @(posedge clk) begin
      if (!rst_n || frame_start) begin
        valid_q <= '0;
        pending_q <= '0;
      end else begin
        for (int s = 0; s < 64; s++) begin
          if (slot_alloc[s]) begin
            valid_q[s] <= 1'b0;
            pending_q[s] <= 1'b1;
          end else if (fill_hit[s] && pending_q[s]) begin
            valid_q[s] <= 1'b1;
            pending_q[s] <= 1'b0;
          end
        end
      end
    end

    // Tags and last use need no reset: both are written before they are read
    always_ff @(posedge clk) begin
      for (int s = 0; s < 64; s++) begin
        if (slot_alloc[s]) begin
          tag_q[s] <= c_tag;
        end
        if (end_write[s]) begin
          end_q[s] <= end_data;
        end
      end
    end

    // Pixel count of the layer, held as the last-use value of its next pixel
    always_ff @(posedge clk) begin
      if (!rst_n || frame_start) begin
        pixel_end_q <= 23'd1;
      end else if (broadcast) begin
        pixel_end_q <= pixel_end_q + 23'd1;
      end
    end

    // Last use of each slot row, for the prefetch of narrow layers
    always_ff @(posedge clk) begin
      if (!rst_n || frame_start) begin
        row_end_q <= '0;
        row_passed_q <= 2'b11;
      end else begin
        for (int r = 0; r < 2; r++) begin
          if ((own_write && c_y_q[0] == 1'(r)) || (broadcast && c_set_q[0] && (c_set_q[7] == 1'(r) || c_set_q[8]))) begin
            row_end_q[r] <= pixel_end_q;
          end
          row_passed_q[r] <= row_end_q[r] <= lane_progress[LANE];
        end
      end
    end

    assign slot_valid[l] = valid_q;
    assign row_passed[l] = row_passed_q;
    assign pending[l] = pending_q;
    assign busy[l] = a_valid_q | b_valid_q | c_valid_q;
  end

  assign any_pending = |pending;
  assign empty = ~|busy;

endmodule
