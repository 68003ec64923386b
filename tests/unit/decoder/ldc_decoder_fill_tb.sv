// Unit bench for the tile decoders and the cache fill (Verilator --binary --timing)
module ldc_decoder_fill_tb;

  localparam int TILES = 1200;
  localparam int RESET_TILE = 900;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // Units under test, connected as in the top level
  logic [1:0]        dec_in_valid;
  logic [1:0]        dec_in_ready;
  logic [1:0][255:0] dec_in_data;
  logic [1:0]        dec_in_err;
  logic [1:0]        dec_in_last;
  logic [1:0][1:0]   dec_in_layer;
  logic [1:0][5:0]   dec_in_slot;
  logic [1:0]        dec_out_valid;
  logic [1:0]        dec_out_ready;
  logic [1:0][1:0]   dec_out_layer;
  logic [1:0][5:0]   dec_out_slot;
  logic [1:0][1:0]   dec_out_subblock;
  logic [1:0][1:0]   dec_out_channel;
  logic [1:0][127:0] dec_out_texels;
  logic [1:0]        decoder_idle;

  logic [1:0]        wr_valid;
  logic [1:0]        wr_ready;
  logic [1:0]        wr_written;
  logic [1:0]        wr_urgent;
  logic [1:0]        wr_column;
  logic [1:0][7:0]   wr_addr;
  logic [1:0][255:0] wr_top;
  logic [1:0][255:0] wr_bottom;
  logic [1:0]        fill_done_valid;
  logic [1:0][1:0]   fill_done_layer;
  logic [1:0][5:0]   fill_done_slot;
  logic              fill_idle;

  for (genvar d = 0; d < 2; d++) begin : g_decoder
    ldc_decoder u_decoder (
      .clk          (clk),
      .rst_n        (rst_n),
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

  ldc_fill u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .dec_valid       (dec_out_valid),
    .dec_ready       (dec_out_ready),
    .dec_layer       (dec_out_layer),
    .dec_slot        (dec_out_slot),
    .dec_subblock    (dec_out_subblock),
    .dec_channel     (dec_out_channel),
    .dec_texels      (dec_out_texels),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_written      (wr_written),
    .wr_urgent       (wr_urgent),
    .wr_column       (wr_column),
    .wr_addr         (wr_addr),
    .wr_top          (wr_top),
    .wr_bottom       (wr_bottom),
    .fill_done_valid (fill_done_valid),
    .fill_done_layer (fill_done_layer),
    .fill_done_slot  (fill_done_slot),
    .idle            (fill_idle)
  );

  // Tiles as delivered, error beats already zero
  logic [7:0]  tile_byte [TILES][320];
  logic [1:0]  tile_layer [TILES];
  logic [9:0]  tile_err [TILES];
  logic [31:0] tile_texel [TILES][64];

  function automatic logic [31:0] reference_texel(int t, int i, int j);
    logic [31:0] texel;
    logic [159:0] record;
    int s;
    int n;
    int k;
    int w;
    logic [7:0] residual;
    if (tile_byte[t][319][7]) begin
      for (int c = 0; c < 4; c++) begin
        texel[8*c +: 8] = tile_byte[t][4*(8*j + i) + c];
      end
    end else begin
      s = 2*(j/4) + i/4;
      n = 4*(j%4) + i%4;
      for (int c = 0; c < 4; c++) begin
        k = 4*s + c;
        for (int b = 0; b < 20; b++) begin
          record[8*b +: 8] = tile_byte[t][20*k + b];
        end
        w = int'(record[11:8]);
        if (w > 8) begin
          w = 8;
        end
        residual = 8'(((record >> (12 + w*n)) & ((160'd1 << w) - 160'd1)));
        texel[8*c +: 8] = record[7:0] + residual;
      end
    end
    return texel;
  endfunction

  initial begin
    int kind;
    int w;
    for (int t = 0; t < TILES; t++) begin
      kind = $urandom_range(0, 9);
      tile_layer[t] = 2'($urandom_range(0, 3));
      tile_err[t] = '0;
      for (int b = 0; b < 320; b++) begin
        tile_byte[t][b] = 8'($urandom);
      end
      if (kind < 5) begin
        // coded, every width 0 to 15
        for (int k = 0; k < 16; k++) begin
          w = $urandom_range(0, 15);
          tile_byte[t][20*k + 1] = {tile_byte[t][20*k + 1][7:4], 4'(w)};
        end
        tile_byte[t][319][7] = 1'b0;
      end else if (kind < 8) begin
        tile_byte[t][319][7] = 1'b1;
      end else if (kind < 9) begin
        tile_err[t] = 10'($urandom);
      end else begin
        tile_err[t] = '1;
      end
      for (int b = 0; b < 320; b++) begin
        if (tile_err[t][b/32]) begin
          tile_byte[t][b] = 8'd0;
        end
      end
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 8; i++) begin
          tile_texel[t][8*j + i] = reference_texel(t, i, j);
        end
      end
    end
  end

  // Beat source, tile t to decoder t mod 2, in order
  int send_tile = 0;
  int send_beat = 0;

  // Phases: random traffic, full rate with a free lane, a slow lane that backs
  // the decoders up, and random traffic again after a reset in mid-traffic.
  // Stalls count once the full-rate phase has settled.
  localparam int FULL_FIRST = 300;
  localparam int FULL_LAST = 700;
  localparam int SLOW_LAST = 850;

  int   cycle = 0;
  logic full_rate;
  logic full_measure;
  logic slow_lane;
  logic bubbles;

  assign full_rate = send_tile >= FULL_FIRST && send_tile < FULL_LAST;
  assign full_measure = send_tile >= FULL_FIRST + 20 && send_tile < FULL_LAST;
  assign slow_lane = send_tile >= FULL_LAST && send_tile < SLOW_LAST;
  assign bubbles = !full_rate && !slow_lane;

  logic source_valid = 1'b0;
  int source_decoder;
  int reset_cycles = 4;
  logic reset_done = 1'b0;

  assign source_decoder = send_tile % 2;

  logic [255:0] source_data;

  always_comb begin
    source_data = '0;
    if (source_valid) begin
      for (int b = 0; b < 32; b++) begin
        source_data[8*b +: 8] = tile_byte[send_tile][32*send_beat + b];
      end
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_source
    assign dec_in_valid[d] = source_valid && source_decoder == d;
    assign dec_in_data[d] = source_data;
    assign dec_in_err[d] = source_valid && tile_err[send_tile][send_beat];
    assign dec_in_last[d] = send_beat == 9;
    assign dec_in_layer[d] = tile_layer[send_tile];
    assign dec_in_slot[d] = 6'(send_tile);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      source_valid <= 1'b0;
      if (send_beat != 0) begin
        send_beat <= 0;
        send_tile <= send_tile + 1;
      end
    end else begin
      if (source_valid && dec_in_ready[source_decoder]) begin
        if (send_beat == 9) begin
          send_beat <= 0;
          send_tile <= send_tile + 1;
        end else begin
          send_beat <= send_beat + 1;
        end
        source_valid <= (!bubbles || $urandom_range(0, 3) != 0)
                        && !(send_beat == 9 && send_tile + 1 >= TILES);
      end else if (!source_valid) begin
        source_valid <= send_tile < TILES && (!bubbles || $urandom_range(0, 3) != 0);
      end
    end
  end

  // Lane model: random read traffic that yields to urgent writes, always free
  // at full rate. Each lane has a fill slot per bank column that takes a
  // subblock only when empty, and may write it in the same cycle. A tile's
  // last subblock is not written before the column 0 slot has written what it
  // held when the last subblock came, and wr_written marks each cycle in
  // which the column 1 slot finishes.
  logic [1:0] lane_free;
  logic [1:0] lane_yield;
  logic [1:0][1:0] slot_busy;
  logic [1:0] last_hold;

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (slow_lane) begin
        lane_free[l] <= $urandom_range(0, 9) == 0;
        lane_yield[l] <= $urandom_range(0, 2) == 0;
      end else begin
        lane_free[l] <= full_rate || $urandom_range(0, 2) == 0;
        lane_yield[l] <= 1'b1;
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane_model
    logic       free;
    logic [1:0] take;
    logic [1:0] wanted;
    logic       hold_new;
    logic [1:0] finish;

    assign wr_ready[l] = !slot_busy[l][wr_column[l]];
    assign free = lane_free[l] || (wr_urgent[l] && lane_yield[l]);
    assign take = wr_valid[l] && wr_ready[l] ? (wr_column[l] ? 2'b10 : 2'b01) : 2'b00;
    assign wanted = slot_busy[l] | take;
    assign hold_new = take[1] && wr_addr[l][0] && slot_busy[l][0];
    assign finish = {wanted[1] && free && !(last_hold[l] || hold_new), wanted[0] && free};
    assign wr_written[l] = finish[1];

    always @(posedge clk) begin
      if (!rst_n) begin
        slot_busy[l] <= 2'b00;
        last_hold[l] <= 1'b0;
      end else begin
        slot_busy[l] <= wanted & ~finish;
        last_hold[l] <= (last_hold[l] || hold_new) && wanted[0] && !finish[0];
      end
    end
  end

  // Reset in mid-traffic
  always @(posedge clk) begin
    if (reset_cycles > 0) begin
      reset_cycles <= reset_cycles - 1;
      rst_n <= reset_cycles == 1;
    end else if (!reset_done && send_tile == RESET_TILE && send_beat == 4) begin
      reset_done <= 1'b1;
      reset_cycles <= 3;
      rst_n <= 1'b0;
    end
  end

  // Checks
  int pending [256];
  int column_key [2][$];
  int subblock_next [TILES];
  logic [1:0]      done_expected;
  logic [1:0][7:0] done_key;
  int errors = 0;
  int writes = 0;
  int tiles_done = 0;
  int full_stalls = 0;
  int full_beats = 0;
  int urgent_cycles = 0;
  logic [1:0]        wr_waiting;
  logic [1:0][520:0] wr_last;
  logic [1:0]        dec_waiting;
  logic [1:0][139:0] dec_last;

  initial begin
    for (int key = 0; key < 256; key++) begin
      pending[key] = -1;
    end
  end

  always @(posedge clk) begin
    int t;
    int key;
    int s;
    logic [255:0] top;
    logic [255:0] bottom;
    if (!rst_n) begin
      for (int k = 0; k < 256; k++) begin
        pending[k] = -1;
      end
      done_expected = '0;
      wr_waiting = '0;
      column_key[0].delete();
      column_key[1].delete();
      dec_waiting = '0;
    end else begin
      // tiles enter the table with their last beat
      for (int d = 0; d < 2; d++) begin
        if (dec_in_valid[d] && dec_in_ready[d] && dec_in_last[d]) begin
          key = int'({dec_in_layer[d], dec_in_slot[d]});
          if (pending[key] != -1) begin
            $display("ERROR cycle %0d: slot %0d reused while in flight", cycle, key);
            errors++;
          end
          pending[key] = send_tile;
          subblock_next[send_tile] = 0;
        end
        if (full_measure && dec_in_valid[d]) begin
          full_beats++;
          if (!dec_in_ready[d]) begin
            full_stalls++;
          end
        end
      end

      // decoder and lane handshakes hold their data until taken
      for (int d = 0; d < 2; d++) begin
        if (dec_waiting[d] && !(dec_out_valid[d] && dec_last[d] == {dec_out_layer[d], dec_out_slot[d],
            dec_out_subblock[d], dec_out_channel[d], dec_out_texels[d]})) begin
          $display("ERROR cycle %0d: decoder %0d dropped or changed a record", cycle, d);
          errors++;
        end
        dec_waiting[d] = dec_out_valid[d] && !dec_out_ready[d];
        dec_last[d] = {dec_out_layer[d], dec_out_slot[d], dec_out_subblock[d], dec_out_channel[d], dec_out_texels[d]};
      end
      for (int l = 0; l < 2; l++) begin
        if (wr_waiting[l] && !(wr_valid[l] && wr_last[l] == {wr_column[l], wr_addr[l], wr_top[l], wr_bottom[l]})) begin
          $display("ERROR cycle %0d: lane %0d write changed before it was taken", cycle, l);
          errors++;
        end
        wr_waiting[l] = wr_valid[l] && !wr_ready[l];
        wr_last[l] = {wr_column[l], wr_addr[l], wr_top[l], wr_bottom[l]};
        if (wr_urgent[l]) begin
          urgent_cycles++;
        end
      end

      // fill done follows the written pulse of the fourth subblock by one
      // cycle
      for (int l = 0; l < 2; l++) begin
        if (fill_done_valid[l] != done_expected[l]
            || (done_expected[l] && {fill_done_layer[l], fill_done_slot[l]} != done_key[l])) begin
          $display("ERROR cycle %0d: lane %0d fill done %b, expected %b", cycle, l, fill_done_valid[l],
                   done_expected[l]);
          errors++;
        end
        done_expected[l] = 1'b0;
      end

      // block words against the reference decode
      for (int l = 0; l < 2; l++) begin
        if (wr_valid[l] && wr_ready[l]) begin
          writes++;
          key = int'({1'(l), wr_addr[l][7], wr_addr[l][6:1]});
          t = pending[key];
          s = 2*wr_addr[l][0] + wr_column[l];
          if (t < 0) begin
            $display("ERROR cycle %0d: lane %0d write to slot %0d with no tile", cycle, l, key);
            errors++;
          end else begin
            for (int j = 0; j < 2; j++) begin
              for (int i = 0; i < 4; i++) begin
                top[32*(4*j + i) +: 32] = tile_texel[t][8*(4*wr_addr[l][0] + j) + 4*wr_column[l] + i];
                bottom[32*(4*j + i) +: 32] = tile_texel[t][8*(4*wr_addr[l][0] + 2 + j) + 4*wr_column[l] + i];
              end
            end
            if (s != subblock_next[t] || top != wr_top[l] || bottom != wr_bottom[l]) begin
              $display("ERROR cycle %0d: tile %0d subblock %0d (expected %0d) written wrong on lane %0d",
                       cycle, t, s, subblock_next[t], l);
              errors++;
            end
            subblock_next[t] = s + 1;
          end
          if (wr_column[l]) begin
            column_key[l].push_back(t >= 0 && s == 3 ? key : -1);
          end
        end
      end

      // the column 1 slot finishes in order
      for (int l = 0; l < 2; l++) begin
        if (wr_written[l]) begin
          if (column_key[l].size() == 0) begin
            $display("ERROR cycle %0d: lane %0d written with nothing taken", cycle, l);
            errors++;
          end else begin
            key = column_key[l].pop_front();
            if (key >= 0) begin
              done_expected[l] = 1'b1;
              done_key[l] = 8'(key);
              pending[key] = -1;
              tiles_done++;
            end
          end
        end
      end
    end
  end

  // Finish once every tile has been written back
  initial begin
    logic idle_after;
    wait (send_tile == TILES);
    repeat (200) @(posedge clk);
    idle_after = decoder_idle == 2'b11 && fill_idle;
    for (int k = 0; k < 256; k++) begin
      if (pending[k] != -1) begin
        $display("ERROR: tile %0d never completed", pending[k]);
        errors++;
      end
    end
    if (!idle_after) begin
      $display("ERROR: units not idle at the end");
      errors++;
    end
    $display("tiles %0d written back, %0d block writes, %0d urgent cycles", tiles_done, writes, urgent_cycles);
    $display("full rate: %0d beats offered, %0d stall cycles", full_beats, full_stalls);
    if (errors == 0 && full_stalls == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
