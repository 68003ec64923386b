// Tile decoder. A tile's ten beats collect in a one-tile buffer, and once the
// last beat has brought the raw flag, the sixteen channel records are read out
// in order at one a cycle. The next tile's beats already overwrite the beats
// that no unread record needs, so a tile can follow ten cycles after the last.
// A raw tile is read as records of width 8 and base 0, so both formats share
// the three pipeline stages: record select, residual extraction and add.
module ldc_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_err,
  input  logic         in_last,
  input  logic [1:0]   in_layer,
  input  logic [5:0]   in_slot,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_layer,
  output logic [5:0]   out_slot,
  output logic [1:0]   out_subblock,
  output logic [1:0]   out_channel,
  output logic [127:0] out_texels,
  output logic         idle
);

  // An error beat arrives as zero data and decodes like any other
  logic unused_err;
  assign unused_err = in_err;

  logic       beat_take;
  logic       tile_end;
  logic [3:0] beat_index;
  logic       advance;
  logic       read_enable;
  logic       tile_active;
  logic [3:0] record_index;

  assign beat_take = in_valid && in_ready;
  assign tile_end = beat_take && in_last;

  // Tile buffer. The bits above the last residual of records 12 to 15 are
  // never read, and synthesis drops their flops.
  logic [2559:0] tile_bits;
  logic          unused_tail;

  assign unused_tail = ^{tile_bits[2559:2540], tile_bits[2399:2380], tile_bits[2239:2220], tile_bits[2079:2060]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 4'd0;
    end else if (tile_end) begin
      beat_index <= 4'd0;
    end else if (beat_take) begin
      beat_index <= beat_index + 4'd1;
    end
  end

  for (genvar b = 0; b < 10; b++) begin : g_beat
    always_ff @(posedge clk) begin
      if (beat_take && beat_index == 4'(b)) begin
        tile_bits[256*b +: 256] <= in_data;
      end
    end
  end

  // Last record that reads each beat
  logic [3:0] last_reader;
  logic       beat_needed;
  logic       tile_raw;

  always_comb begin
    beat_needed = 1'b1;
    last_reader = 4'd15;
    if (tile_raw) begin
      case (beat_index)
        4'd0, 4'd1, 4'd2, 4'd3: last_reader = 4'd7;
        4'd8: beat_needed = 1'b0;
        default: last_reader = 4'd15;
      endcase
    end else begin
      case (beat_index)
        4'd0: last_reader = 4'd1;
        4'd1: last_reader = 4'd3;
        4'd2: last_reader = 4'd4;
        4'd3: last_reader = 4'd6;
        4'd4: last_reader = 4'd7;
        4'd5: last_reader = 4'd9;
        4'd6: last_reader = 4'd11;
        4'd7: last_reader = 4'd12;
        4'd8: last_reader = 4'd14;
        default: last_reader = 4'd15;
      endcase
    end
  end

  // A beat may be overwritten in the cycle that its last reader is read,
  // because the read takes the old contents. This makes in_ready depend on
  // out_ready, and it is what lets a raw tile follow at the full beat rate.
  assign in_ready = !tile_active
                    || !beat_needed
                    || record_index > last_reader
                    || (advance && record_index == last_reader);

  // Read sequence. A last beat is taken only while no tile is active or in
  // the cycle that record 15 is read, so the next state below uses in_last
  // without waiting for in_ready.
  logic       last_beat;
  logic       final_read;
  logic       next_active;
  logic [1:0] tile_layer;
  logic [5:0] tile_slot;

  assign advance = !out_valid || out_ready;
  assign last_beat = in_valid && in_last;
  assign final_read = advance && record_index == 4'd15;
  assign read_enable = advance && (tile_active || last_beat);
  assign next_active = tile_active ? !(final_read && !last_beat) : last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_active <= 1'b0;
    end else begin
      tile_active <= next_active;
    end
  end

  // The index wraps to zero after record 15, so it is zero whenever no tile
  // is active and a new tile starts from it without a load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_index <= 4'd0;
    end else if (read_enable) begin
      record_index <= record_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_end) begin
      tile_raw <= in_data[255];
      tile_layer <= in_layer;
      tile_slot <= in_slot;
    end
  end

  // Record 0 is read in the cycle of the last beat, with that beat's raw flag
  logic       read_raw;
  logic [1:0] read_layer;
  logic [5:0] read_slot;

  assign read_raw = tile_active ? tile_raw : in_data[255];
  assign read_layer = tile_active ? tile_layer : in_layer;
  assign read_slot = tile_active ? tile_slot : in_slot;

  // Record selects, one-hot and registered for the next read because each
  // line fans out to 140 select gates. Both are zero while no tile is active.
  logic [15:0] coded_select;
  logic [15:0] raw_select;
  logic [15:0] current_select;
  logic [15:0] next_select;
  logic        next_raw;

  assign current_select = coded_select | raw_select | {15'd0, !tile_active};
  assign next_select = advance ? {current_select[14:0], current_select[15]} : current_select;
  assign next_raw = tile_active && !final_read ? tile_raw : in_data[255];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coded_select <= '0;
      raw_select <= '0;
    end else begin
      coded_select <= {16{next_active && !next_raw}} & next_select;
      raw_select <= {16{next_active && next_raw}} & next_select;
    end
  end

  logic [15:0] coded_pick;
  logic [15:0] raw_pick;

  assign coded_pick = coded_select | {15'd0, !tile_active && !in_data[255]};
  assign raw_pick = raw_select | {15'd0, !tile_active && in_data[255]};

  // Record views of the buffer
  logic [15:0][139:0] coded_record;
  logic [15:0][127:0] raw_texels;

  for (genvar k = 0; k < 16; k++) begin : g_record
    assign coded_record[k] = tile_bits[160*k +: 140];
    for (genvar n = 0; n < 16; n++) begin : g_texel
      assign raw_texels[k][8*n +: 8] = tile_bits[8*(128*(k/8) + 32*(n/4) + 16*((k/4)%2) + 4*(n%4) + k%4) +: 8];
    end
  end

  // Stage 1: record select and width decode. A raw record reads as base 0
  // and width 8 because its coded select is zero.
  logic [139:0] coded_bits;
  logic [127:0] raw_bits;
  logic [127:0] record_fields;
  logic [8:1]   width_select;

  always_comb begin
    coded_bits = '0;
    raw_bits = '0;
    for (int k = 0; k < 16; k++) begin
      coded_bits = coded_bits | ({140{coded_pick[k]}} & coded_record[k]);
      raw_bits = raw_bits | ({128{raw_pick[k]}} & raw_texels[k]);
    end
  end

  assign record_fields = coded_bits[139:12] | raw_bits;

  for (genvar w = 1; w < 8; w++) begin : g_width
    assign width_select[w] = !coded_bits[11] && coded_bits[10:8] == 3'(w);
  end

  assign width_select[8] = coded_bits[11] || read_raw;

  logic         select_valid;
  logic [7:0]   select_base;
  logic [8:1]   select_width;
  logic [127:0] select_fields;
  logic [1:0]   select_layer;
  logic [5:0]   select_slot;
  logic [3:0]   select_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      select_base <= coded_bits[7:0];
      select_width <= width_select;
      select_fields <= record_fields;
      select_layer <= read_layer;
      select_slot <= read_slot;
      select_index <= record_index;
    end
  end

  // Stage 2: residual extraction, bit b of residual n from width w at w n + b
  logic [15:0][7:0] residual;

  for (genvar n = 0; n < 16; n++) begin : g_residual
    for (genvar b = 0; b < 8; b++) begin : g_bit
      logic [8:b+1] source;

      for (genvar w = b + 1; w <= 8; w++) begin : g_width
        assign source[w] = select_width[w] && select_fields[w*n + b];
      end

      assign residual[n][b] = |source;
    end
  end

  logic             extract_valid;
  logic [7:0]       extract_base;
  logic [15:0][7:0] extract_residual;
  logic [1:0]       extract_layer;
  logic [5:0]       extract_slot;
  logic [3:0]       extract_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_valid <= 1'b0;
    end else if (advance) begin
      extract_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && select_valid) begin
      extract_base <= select_base;
      extract_residual <= residual;
      extract_layer <= select_layer;
      extract_slot <= select_slot;
      extract_index <= select_index;
    end
  end

  // Stage 3: add the base
  logic [127:0] texels;

  for (genvar n = 0; n < 16; n++) begin : g_add
    assign texels[8*n +: 8] = extract_base + extract_residual[n];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= extract_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && extract_valid) begin
      out_texels <= texels;
      out_layer <= extract_layer;
      out_slot <= extract_slot;
      out_subblock <= extract_index[3:2];
      out_channel <= extract_index[1:0];
    end
  end

  assign idle = !tile_active && beat_index == 4'd0 && !select_valid && !extract_valid && !out_valid;

endmodule
