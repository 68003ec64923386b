// Cache fill. Each decoder's four channel records of a subblock collect into
// that decoder's subblock buffer, which waits there for the lane of its layer
// while the decoder goes on with the next subblock. Each lane port takes the
// two decoders in turn, and a tile is done when the lane reports its fourth
// subblock written. A decoder stalls only when its fourth record finds the
// buffer still full, and after 63 such cycles wr_urgent asks the lane to make
// room.
module ldc_fill (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        dec_valid,
  output logic [1:0]        dec_ready,
  input  logic [1:0][1:0]   dec_layer,
  input  logic [1:0][5:0]   dec_slot,
  input  logic [1:0][1:0]   dec_subblock,
  input  logic [1:0][1:0]   dec_channel,
  input  logic [1:0][127:0] dec_texels,
  output logic [1:0]        wr_valid,
  input  logic [1:0]        wr_ready,
  input  logic [1:0]        wr_written,
  output logic [1:0]        wr_urgent,
  output logic [1:0]        wr_column,
  output logic [1:0][7:0]   wr_addr,
  output logic [1:0][255:0] wr_top,
  output logic [1:0][255:0] wr_bottom,
  output logic [1:0]        fill_done_valid,
  output logic [1:0][1:0]   fill_done_layer,
  output logic [1:0][5:0]   fill_done_slot,
  output logic              idle
);

  logic [1:0]             dec_take;
  logic [1:0]             dec_stalled;
  logic [1:0][2:0][127:0] channel_store;
  logic [1:0]             channel_held;
  logic [1:0]             block_full;
  logic [1:0][511:0]      block_data;
  logic [1:0][1:0]        block_layer;
  logic [1:0][5:0]        block_slot;
  logic [1:0][1:0]        block_subblock;
  logic [1:0]             block_written;

  // Channel collection per decoder
  for (genvar d = 0; d < 2; d++) begin : g_decoder
    assign dec_ready[d] = !block_full[d] || dec_channel[d] != 2'd3;
    assign dec_take[d] = dec_valid[d] && dec_ready[d];
    assign dec_stalled[d] = dec_valid[d] && !dec_ready[d];

    for (genvar c = 0; c < 3; c++) begin : g_channel
      always_ff @(posedge clk) begin
        if (dec_take[d] && dec_channel[d] == 2'(c)) begin
          channel_store[d][c] <= dec_texels[d];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_held[d] <= 1'b0;
      end else if (dec_take[d]) begin
        channel_held[d] <= dec_channel[d] != 2'd3;
      end
    end

    // Subblock buffer, texel n channel c at bit 32 n + 8 c
    logic [511:0] assembled;

    for (genvar n = 0; n < 16; n++) begin : g_texel
      assign assembled[32*n +: 32] = {dec_texels[d][8*n +: 8], channel_store[d][2][8*n +: 8],
                                      channel_store[d][1][8*n +: 8], channel_store[d][0][8*n +: 8]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        block_full[d] <= 1'b0;
      end else if (dec_take[d] && dec_channel[d] == 2'd3) begin
        block_full[d] <= 1'b1;
      end else if (block_written[d]) begin
        block_full[d] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (dec_take[d] && dec_channel[d] == 2'd3) begin
        block_data[d] <= assembled;
        block_layer[d] <= dec_layer[d];
        block_slot[d] <= dec_slot[d];
        block_subblock[d] <= dec_subblock[d];
      end
    end
  end

  // Stall guard. Liveness does not need it, because a lane that stops
  // issuing leaves its banks to the fill, but it bounds how long a stalled
  // decoder holds up the in-order read stream.
  logic [1:0][5:0] stall_count;
  logic [1:0]      stall_long;

  for (genvar d = 0; d < 2; d++) begin : g_stall
    always_ff @(posedge clk) begin
      if (!rst_n || !dec_stalled[d]) begin
        stall_count[d] <= '0;
      end else if (!stall_long[d]) begin
        stall_count[d] <= stall_count[d] + 6'd1;
      end
    end

    assign stall_long[d] = &stall_count[d];
  end

  // Lane write ports. The owner of each port is registered, so the wide
  // select of the write data starts at a flop. It is chosen from the next
  // state of the subblock buffers, kept while a write waits, and alternates
  // when both decoders have a subblock for the lane.
  logic [1:0][1:0] candidate;
  logic [1:0][1:0] next_candidate;
  logic [1:0]      next_full;
  logic [1:0]      next_lane;
  logic [1:0]      owner;
  logic [1:0]      turn;
  logic [1:0]      lane_take;

  for (genvar d = 0; d < 2; d++) begin : g_next
    assign next_full[d] = (block_full[d] && !block_written[d]) || (dec_take[d] && dec_channel[d] == 2'd3);
    assign next_lane[d] = block_full[d] ? block_layer[d][1] : dec_layer[d][1];
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [1:0]   owner_layer;
    logic [5:0]   owner_slot;
    logic [1:0]   owner_subblock;
    logic [511:0] owner_data;

    for (genvar d = 0; d < 2; d++) begin : g_candidate
      assign candidate[l][d] = block_full[d] && block_layer[d][1] == 1'(l);
      assign next_candidate[l][d] = next_full[d] && next_lane[d] == 1'(l);
    end

    assign wr_valid[l] = |candidate[l];
    assign lane_take[l] = wr_valid[l] && wr_ready[l];
    assign wr_urgent[l] = |(candidate[l] & stall_long);

    assign owner_layer = owner[l] ? block_layer[1] : block_layer[0];
    assign owner_slot = owner[l] ? block_slot[1] : block_slot[0];
    assign owner_subblock = owner[l] ? block_subblock[1] : block_subblock[0];
    assign owner_data = owner[l] ? block_data[1] : block_data[0];

    assign wr_column[l] = owner_subblock[0];
    assign wr_addr[l] = {owner_layer[0], owner_slot, owner_subblock[1]};
    assign wr_top[l] = owner_data[255:0];
    assign wr_bottom[l] = owner_data[511:256];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owner[l] <= 1'b0;
        turn[l] <= 1'b0;
      end else begin
        if (wr_valid[l] && !wr_ready[l]) begin
          owner[l] <= owner[l];
        end else if (next_candidate[l] == 2'b11) begin
          owner[l] <= turn[l];
        end else begin
          owner[l] <= next_candidate[l][1];
        end
        if (lane_take[l]) begin
          turn[l] <= !owner[l];
        end
      end
    end

    // Tile complete once the lane has written its fourth subblock, which it
    // writes after the other three. The lane may take a subblock and finish
    // it in the same cycle, so the details of the one just taken bypass the
    // registers.
    logic [1:0] taken_layer;
    logic [5:0] taken_slot;
    logic       taken_last;
    logic [1:0] done_layer;
    logic [5:0] done_slot;
    logic       done_last;
    logic       column_take;

    assign column_take = lane_take[l] && owner_subblock[0];
    assign done_layer = column_take ? owner_layer : taken_layer;
    assign done_slot = column_take ? owner_slot : taken_slot;
    assign done_last = column_take ? owner_subblock == 2'd3 : taken_last;

    always_ff @(posedge clk) begin
      if (column_take) begin
        taken_layer <= owner_layer;
        taken_slot <= owner_slot;
        taken_last <= owner_subblock == 2'd3;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_done_valid[l] <= 1'b0;
      end else begin
        fill_done_valid[l] <= wr_written[l] && done_last;
      end
    end

    always_ff @(posedge clk) begin
      if (wr_written[l]) begin
        fill_done_layer[l] <= done_layer;
        fill_done_slot[l] <= done_slot;
      end
    end
  end

  // Each decoder targets one lane at a time, so at most one lane takes it.
  for (genvar d = 0; d < 2; d++) begin : g_written
    assign block_written[d] = (lane_take[0] && owner[0] == 1'(d)) || (lane_take[1] && owner[1] == 1'(d));
  end

  assign idle = !(|channel_held) && !(|block_full) && !(|fill_done_valid);

endmodule
