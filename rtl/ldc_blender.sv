// Back-to-front premultiplied over of the four layer samples, one pixel per
// cycle. Layers 1 to 3 take two stages each, the product with the rounding
// constant and the source kept in carry-save form, then the final add and
// clamp. The back layer is blended over zero and passes straight through. The
// whole pipeline stalls while its last stage holds a pixel that the output
// FIFO cannot take.
module ldc_blender (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [159:0] in_data,
  input  logic [1:0]   in_flags,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [29:0]  out_data,
  output logic         out_sof,
  output logic         out_eol,
  output logic         idle
);

  // One carry-save level: three rows in, sum and shifted carry out
  function automatic logic [41:0] compress(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    logic [20:0] sum;
    logic [20:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    compress = {carry, sum};
  endfunction

  // s + d * (1024 - a) + 512 equals s + d * (1023 - a) + d + 512 for every a,
  // including a = 0. With s << 10 as a row, the rounded sum is thirteen rows,
  // the bits of ~a selecting shifted copies of d, plus d, the rounding
  // constant and the source. Five carry-save levels reduce them to two rows.
  function automatic logic [41:0] attenuate(input logic [9:0] dest, input logic [9:0] alpha, input logic [9:0] source);
    logic [12:0][20:0] rows;
    logic [8:0][20:0]  level1;
    logic [5:0][20:0]  level2;
    logic [3:0][20:0]  level3;
    logic [2:0][20:0]  level4;
    for (int i = 0; i < 10; i++) begin
      rows[i] = alpha[i] ? 21'd0 : 21'(dest) << i;
    end
    rows[10] = 21'(dest);
    rows[11] = 21'd512;
    rows[12] = {1'b0, source, 10'd0};
    level1[1:0] = compress(rows[0], rows[1], rows[2]);
    level1[3:2] = compress(rows[3], rows[4], rows[5]);
    level1[5:4] = compress(rows[6], rows[7], rows[8]);
    level1[7:6] = compress(rows[9], rows[10], rows[11]);
    level1[8] = rows[12];
    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[3:2] = compress(level1[3], level1[4], level1[5]);
    level2[5:4] = compress(level1[6], level1[7], level1[8]);
    level3[1:0] = compress(level2[0], level2[1], level2[2]);
    level3[3:2] = compress(level2[3], level2[4], level2[5]);
    level4[1:0] = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    attenuate = compress(level4[0], level4[1], level4[2]);
  endfunction

  // Kogge-Stone carries, so the add is five prefix levels deep however
  // synthesis maps adders
  function automatic logic [20:0] prefix_add(input logic [20:0] a, input logic [20:0] b);
    logic [20:0] generate_bits;
    logic [20:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 21; span = span * 2) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & (propagate_bits << span);
    end
    prefix_add = a ^ b ^ (generate_bits << 1);
  endfunction

  // min(1023, (sum + carry) >> 10)
  function automatic logic [9:0] add_clamp(input logic [41:0] term);
    logic [10:0] total;
    total = 11'(prefix_add(term[20:0], term[41:21]) >> 10);
    add_clamp = total[10] ? 10'h3ff : total[9:0];
  endfunction

  logic       advance;
  logic [6:0] stage_valid;

  assign advance = ~stage_valid[6] | out_ready;
  assign in_ready = advance;

  // The back layer is blended over zero, so its alpha is never used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] back_alpha;
  /* verilator lint_on UNUSEDSIGNAL */
  assign back_alpha = in_data[39:30];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[5:0], in_valid};
    end
  end

  // Input register
  logic [29:0]  input_dest;
  logic [119:0] input_front;
  logic [1:0]   input_flags;

  always_ff @(posedge clk) begin
    if (advance) begin
      input_dest <= in_data[29:0];
      input_front <= in_data[159:40];
      input_flags <= in_flags;
    end
  end

  // Layer 1
  logic [2:0][41:0] product1_term;
  logic [79:0]      product1_front;
  logic [1:0]       product1_flags;
  logic [29:0]      add1_dest;
  logic [79:0]      add1_front;
  logic [1:0]       add1_flags;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int ch = 0; ch < 3; ch++) begin
        product1_term[ch] <= attenuate(input_dest[10*ch +: 10], input_front[39:30], input_front[10*ch +: 10]);
        add1_dest[10*ch +: 10] <= add_clamp(product1_term[ch]);
      end
      product1_front <= input_front[119:40];
      product1_flags <= input_flags;
      add1_front <= product1_front;
      add1_flags <= product1_flags;
    end
  end

  // Layer 2
  logic [2:0][41:0] product2_term;
  logic [39:0]      product2_front;
  logic [1:0]       product2_flags;
  logic [29:0]      add2_dest;
  logic [39:0]      add2_front;
  logic [1:0]       add2_flags;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int ch = 0; ch < 3; ch++) begin
        product2_term[ch] <= attenuate(add1_dest[10*ch +: 10], add1_front[39:30], add1_front[10*ch +: 10]);
        add2_dest[10*ch +: 10] <= add_clamp(product2_term[ch]);
      end
      product2_front <= add1_front[79:40];
      product2_flags <= add1_flags;
      add2_front <= product2_front;
      add2_flags <= product2_flags;
    end
  end

  // Layer 3, and the output in R, G, B order
  logic [2:0][41:0] product3_term;
  logic [1:0]       product3_flags;
  logic [2:0][9:0]  final_dest;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      final_dest[ch] = add_clamp(product3_term[ch]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int ch = 0; ch < 3; ch++) begin
        product3_term[ch] <= attenuate(add2_dest[10*ch +: 10], add2_front[39:30], add2_front[10*ch +: 10]);
      end
      product3_flags <= add2_flags;
      out_data <= {final_dest[0], final_dest[1], final_dest[2]};
      out_sof <= product3_flags[0];
      out_eol <= product3_flags[1];
    end
  end

  assign out_valid = stage_valid[6];
  assign idle = ~|stage_valid;

endmodule
