// Unit test of ldc_blender into ldc_pixel_out against the blending formula
module blend_out_tb;

  timeunit 1ns;
  timeprecision 100ps;

  localparam int PIXELS = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic         in_valid;
  logic         in_ready;
  logic [159:0] in_data;
  logic [1:0]   in_flags;
  logic         blend_valid;
  logic         blend_ready;
  logic [29:0]  blend_data;
  logic         blend_sof;
  logic         blend_eol;
  logic         blender_idle;
  logic         pix_valid;
  logic         pix_ready;
  logic [29:0]  pix_data;
  logic         pix_sof;
  logic         pix_eol;
  logic         pixel_idle;

  ldc_blender u_blender (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_flags  (in_flags),
    .out_valid (blend_valid),
    .out_ready (blend_ready),
    .out_data  (blend_data),
    .out_sof   (blend_sof),
    .out_eol   (blend_eol),
    .idle      (blender_idle)
  );

  ldc_pixel_out u_pixel_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (blend_valid),
    .in_ready  (blend_ready),
    .in_data   (blend_data),
    .in_sof    (blend_sof),
    .in_eol    (blend_eol),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .pix_sof   (pix_sof),
    .pix_eol   (pix_eol),
    .idle      (pixel_idle)
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // Formula: d = min(1023, s + ((d * (1024 - a) + 512) >> 10)), back to front
  function automatic logic [31:0] blend(input logic [159:0] samples, input logic [1:0] flags);
    logic [29:0] result;
    for (int ch = 0; ch < 3; ch++) begin
      int d = 0;
      for (int l = 0; l < 4; l++) begin
        int s = int'(samples[40*l + 10*ch +: 10]);
        int a = int'(samples[40*l + 30 +: 10]);
        d = s + ((d * (1024 - a) + 512) >> 10);
        if (d > 1023) d = 1023;
      end
      result[10*(2-ch) +: 10] = 10'(d);
    end
    return {flags[1], flags[0], result};
  endfunction

  function automatic logic [9:0] random_channel();
    case ($urandom_range(0, 5))
      0: return 10'd0;
      1: return 10'd1023;
      default: return 10'($urandom());
    endcase
  endfunction

  logic [31:0] expected[$];
  int          sent = 0;
  int          received = 0;
  int          in_busy = 0;
  int          out_busy = 0;
  int          first_out = 0;
  int          last_out = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      pix_ready <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        expected.push_back(blend(in_data, in_flags));
        sent++;
      end
      if (!in_valid || in_ready) begin
        if (sent + (in_valid && in_ready ? 1 : 0) < PIXELS && $urandom_range(0, 99) >= in_busy) begin
          in_valid <= 1'b1;
          for (int k = 0; k < 16; k++) begin
            in_data[10*k +: 10] <= random_channel();
          end
          in_flags <= 2'($urandom());
        end else begin
          in_valid <= 1'b0;
        end
      end
      pix_ready <= $urandom_range(0, 99) >= out_busy;
    end
  end

  // Output checks, and the port held while it waits
  logic        pix_waiting = 1'b0;
  logic [31:0] pix_held;

  always @(posedge clk) begin
    if (rst_n) begin
      if (pix_waiting && (!pix_valid || {pix_eol, pix_sof, pix_data} != pix_held)) fail("pixel port changed while waiting");
      pix_waiting <= pix_valid & ~pix_ready;
      pix_held <= {pix_eol, pix_sof, pix_data};
      if (pix_valid && pix_ready) begin
        if (expected.size() == 0) begin
          fail("unexpected pixel");
        end else begin
          automatic logic [31:0] e = expected.pop_front();
          if ({pix_eol, pix_sof, pix_data} != e) begin
            fail($sformatf("pixel %0d: %h, expected %h", received, {pix_eol, pix_sof, pix_data}, e));
          end
        end
        if (received == 0) first_out = cycle;
        last_out = cycle;
        received++;
      end
    end
  end

  task automatic run(input int count, input int in_percent, input int out_percent);
    int start = received;
    in_busy = in_percent;
    out_busy = out_percent;
    wait (received >= start + count);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // Full rate both sides, then back-pressure in bursts
    run(20000, 0, 0);
    $display("full rate: %0.3f cycles a pixel", real'(last_out - first_out) / real'(received - 1));
    run(40000, 0, 50);
    run(40000, 50, 0);
    run(40000, 30, 30);
    run(40000, 0, 90);
    out_busy = 0;
    in_busy = 0;
    wait (sent == PIXELS && received == PIXELS);
    repeat (5) @(posedge clk);
    if (!blender_idle || !pixel_idle) fail("not idle at the end");
    $display("pixels %0d", received);

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
