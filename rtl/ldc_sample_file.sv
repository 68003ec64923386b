// Sample file: four 40-bit samples per pixel slot in flops, written by the
// two lanes and read whole by the blender. The read pointer is one-hot, so it
// wraps at any slot count and drives the read mux without a decoder.
module ldc_sample_file #(
  parameter int PIXEL_SLOTS = 8,
  localparam int SLOT_BITS = $clog2(PIXEL_SLOTS)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [1:0]                       wr_valid,
  input  logic [1:0][SLOT_BITS-1:0]        wr_slot,
  input  logic [1:0][1:0]                  wr_mask,
  input  logic [1:0]                       wr_select,
  input  logic [1:0][39:0]                 wr_data,
  input  logic [1:0]                       wr_flags,
  output logic [PIXEL_SLOTS-1:0][3:0]      occupied,
  output logic                             rd_valid,
  input  logic                             rd_ready,
  output logic [159:0]                     rd_data,
  output logic [1:0]                       rd_flags,
  output logic                             idle
);

  logic [PIXEL_SLOTS-1:0] read_slot;
  logic                   take;

  wire [PIXEL_SLOTS-1:0][3:0]   done;
  wire [PIXEL_SLOTS-1:0]        slot_ready;
  wire [PIXEL_SLOTS-1:0][159:0] slot_data;
  wire [PIXEL_SLOTS-1:0][1:0]   slot_flags;

  assign take = rd_valid && rd_ready;

  // Lane k owns entries 2k and 2k+1 of every slot. A lane writes only
  // entries that are free, and the blender clears only a slot whose entries
  // are all done, so a set and a clear never meet. The entry that the select
  // bit does not name is marked with zero.
  for (genvar s = 0; s < PIXEL_SLOTS; s++) begin : g_slot
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic        written;
      logic        entry_done;
      logic [39:0] sample;

      assign written = wr_valid[e / 2] && wr_slot[e / 2] == SLOT_BITS'(s) && wr_mask[e / 2][e % 2];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_done <= 1'b0;
        end else if (written) begin
          entry_done <= 1'b1;
        end else if (take && read_slot[s]) begin
          entry_done <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (written) begin
          sample <= wr_select[e / 2] == e[0] ? wr_data[e / 2] : 40'd0;
        end
      end

      assign done[s][e] = entry_done;
      assign slot_data[s][40 * e +: 40] = read_slot[s] ? sample : 40'd0;
    end

    logic [1:0] flags;

    always_ff @(posedge clk) begin
      if (wr_valid[0] && wr_slot[0] == SLOT_BITS'(s)) begin
        flags <= wr_flags;
      end
    end

    assign slot_ready[s] = read_slot[s] && &done[s];
    assign slot_flags[s] = read_slot[s] ? flags : 2'b00;
  end

  // Read side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= PIXEL_SLOTS'(1);
    end else if (take) begin
      read_slot <= {read_slot[PIXEL_SLOTS-2:0], read_slot[PIXEL_SLOTS-1]};
    end
  end

  always_comb begin
    rd_data = '0;
    rd_flags = '0;
    for (int s = 0; s < PIXEL_SLOTS; s++) begin
      rd_data = rd_data | slot_data[s];
      rd_flags = rd_flags | slot_flags[s];
    end
  end

  assign rd_valid = |slot_ready;
  assign occupied = done;
  assign idle = !(|done);

endmodule
