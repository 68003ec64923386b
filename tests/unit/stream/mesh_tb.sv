// Unit test of ldc_mesh: every coordinate against the sampling formula
module mesh_tb;

  timeunit 1ns;
  timeprecision 100ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic                  frame_start = 1'b0;
  logic [11:0]           act_width;
  logic [11:0]           act_height;
  logic [3:0]            act_layer_enable;
  logic [3:0][39:0]      act_mesh_base;
  logic                  mesh_req_valid;
  logic                  mesh_req_ready;
  logic [39:0]           mesh_req_addr;
  logic [7:0]            mesh_req_len;
  logic                  mesh_beat_valid;
  logic                  mesh_beat_ready;
  logic [255:0]          mesh_beat_data;
  logic                  mesh_beat_err;
  logic                  mesh_beat_last;
  logic                  walker_coord_valid;
  logic                  walker_coord_ready;
  logic [3:0][17:0]      walker_coord_u;
  logic [3:0][17:0]      walker_coord_v;
  logic [1:0]            lane_coord_valid;
  logic [1:0]            lane_coord_ready;
  logic [1:0][1:0][17:0] lane_coord_u;
  logic [1:0][1:0][17:0] lane_coord_v;
  logic                  idle;

  ldc_mesh dut (.*);

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // Fabric memory: a word per address, and some beats answer with an error
  function automatic logic [31:0] memory_word(input logic [39:0] addr);
    logic [63:0] mix = {24'd0, addr} * 64'h9e3779b97f4a7c15;
    return mix[47:16];
  endfunction

  function automatic logic beat_error(input logic [39:0] addr);
    return ((addr[39:5] * 40'd2654435761) % 40'd29) == 0;
  endfunction

  function automatic logic [31:0] mesh_point(input int layer, input int row, input int column);
    logic [39:0] addr = act_mesh_base[layer] + 40'(512 * row + 4 * column);
    if (!act_layer_enable[layer]) return 32'd0;
    if (beat_error({addr[39:5], 5'd0})) return 32'd0;
    return memory_word(addr);
  endfunction

  // The interface specification's sampling arithmetic, evaluated directly
  function automatic logic [17:0] sample_coord(input logic [15:0] p00, input logic [15:0] p10,
                                               input logic [15:0] p01, input logic [15:0] p11,
                                               input int fx, input int fy);
    longint d0 = longint'(signed'(16'(p10 - p00)));
    longint d1 = longint'(signed'(16'(p11 - p01)));
    longint left = ((longint'(p00) << 5) + fy * d0) & 64'h1fffff;
    longint right = ((longint'(p01) << 5) + fy * d1) & 64'h1fffff;
    longint dx = (right - left) & 64'h1fffff;
    longint s;
    if (dx >= 64'h100000) dx = dx - 64'h200000;
    s = ((left << 5) + fx * dx) & 64'h3ffffff;
    return 18'(s >> 8);
  endfunction

  function automatic logic [35:0] expected(input int layer, input int x, input int y);
    int r = y / 32;
    int c = x / 32;
    logic [31:0] p00 = mesh_point(layer, r, c);
    logic [31:0] p10 = mesh_point(layer, r + 1, c);
    logic [31:0] p01 = mesh_point(layer, r, c + 1);
    logic [31:0] p11 = mesh_point(layer, r + 1, c + 1);
    return {sample_coord(p00[31:16], p10[31:16], p01[31:16], p11[31:16], x % 32, y % 32),
            sample_coord(p00[15:0], p10[15:0], p01[15:0], p11[15:0], x % 32, y % 32)};
  endfunction

  // Fake fabric behind the AXI master: random latency, beats in order
  typedef struct {
    logic [39:0] addr;
    int          len;
    int          due;
  } burst_t;

  burst_t requests[$];
  int     beat_index = 0;
  int     request_count[4][128];

  always @(posedge clk) begin
    if (!rst_n) begin
      requests.delete();
      beat_index <= 0;
      mesh_beat_valid <= 1'b0;
      mesh_req_ready <= 1'b0;
    end else begin
      automatic int index = beat_index;
      automatic logic fire = mesh_beat_valid & mesh_beat_ready;
      if (mesh_req_valid && mesh_req_ready) begin
        automatic burst_t b;
        automatic int found = 0;
        b.addr = mesh_req_addr;
        b.len = int'(mesh_req_len);
        b.due = cycle + 30 + $urandom_range(0, 300);
        if (requests.size() > 0 && b.due < requests[$].due) b.due = requests[$].due;
        requests.push_back(b);
        for (int l = 0; l < 4; l++) begin
          if (act_layer_enable[l] && mesh_req_addr[39:9] >= act_mesh_base[l][39:9]
              && mesh_req_addr[39:9] <= act_mesh_base[l][39:9] + 31'((act_height - 1) / 32 + 1)) begin
            request_count[l][mesh_req_addr[39:9] - act_mesh_base[l][39:9]]++;
            found = 1;
          end
        end
        if (found == 0) fail("request outside the enabled layers' rows");
        if (mesh_req_len != 8'(((act_width - 1) / 32 + 1) / 8)) fail("wrong row length");
        if (mesh_req_addr[8:0] != 9'd0) fail("row address not aligned");
      end
      mesh_req_ready <= $urandom_range(0, 3) != 0;

      if (fire) begin
        if (mesh_beat_last) begin
          void'(requests.pop_front());
          index = 0;
        end else begin
          index++;
        end
      end
      beat_index <= index;

      if (!mesh_beat_valid || fire) begin
        if (requests.size() > 0 && requests[0].due <= cycle && $urandom_range(0, 3) != 0) begin
          automatic logic [39:0] addr = requests[0].addr + 40'(32 * index);
          mesh_beat_valid <= 1'b1;
          mesh_beat_err <= beat_error(addr);
          mesh_beat_last <= index == requests[0].len;
          for (int k = 0; k < 8; k++) begin
            mesh_beat_data[32*k +: 32] <= beat_error(addr) ? 32'd0 : memory_word(addr + 40'(4 * k));
          end
        end else begin
          mesh_beat_valid <= 1'b0;
          mesh_beat_data <= 'x;
          mesh_beat_last <= 1'bx;
        end
      end
    end
  end

  // Consumers. Lanes stay behind the walker, and the walker stays within a
  // lead of the slower lane, as tile slots would hold it.
  int walker_count = 0;
  int lane_count[2] = '{0, 0};
  int pixels = 0;
  int lead = 100;
  int walker_busy = 30;
  int lane_busy = 30;
  int walker_first = 0;
  int walker_last = 0;

  // Paced lanes take a pixel every second cycle, as with two layers each on
  // hits. From the second line on, a ready cycle without valid is a miss.
  bit   paced = 1'b0;
  logic pace_phase = 1'b0;
  int   missed[2] = '{0, 0};

  always @(posedge clk) begin
    automatic int slow_lane = (lane_count[0] < lane_count[1]) ? lane_count[0] : lane_count[1];
    walker_coord_ready <= $urandom_range(0, 99) >= walker_busy && walker_count < slow_lane + lead;
    pace_phase <= ~pace_phase;
    for (int k = 0; k < 2; k++) begin
      if (paced) begin
        lane_coord_ready[k] <= pace_phase && lane_count[k] < walker_count;
      end else begin
        lane_coord_ready[k] <= $urandom_range(0, 99) >= lane_busy && lane_count[k] < walker_count;
      end
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (paced && lane_coord_ready[k] && !lane_coord_valid[k] && lane_count[k] >= int'(act_width)
          && lane_count[k] < pixels) begin
        missed[k]++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && !frame_start) begin
      if (walker_coord_valid && walker_coord_ready) begin
        automatic int x = walker_count % int'(act_width);
        automatic int y = walker_count / int'(act_width);
        if (walker_count >= pixels) fail("walker pixel beyond the frame");
        for (int l = 0; l < 4; l++) begin
          if ({walker_coord_v[l], walker_coord_u[l]} != expected(l, x, y)) begin
            fail($sformatf("walker layer %0d pixel (%0d, %0d): %h %h, expected %h", l, x, y,
                           walker_coord_v[l], walker_coord_u[l], expected(l, x, y)));
          end
        end
        if (walker_count == 0) walker_first = cycle;
        walker_last = cycle;
        walker_count++;
      end
      for (int k = 0; k < 2; k++) begin
        if (lane_coord_valid[k] && lane_coord_ready[k]) begin
          automatic int x = lane_count[k] % int'(act_width);
          automatic int y = lane_count[k] / int'(act_width);
          if (lane_count[k] >= pixels) fail("lane pixel beyond the frame");
          for (int l = 0; l < 2; l++) begin
            if ({lane_coord_v[k][l], lane_coord_u[k][l]} != expected(2 * k + l, x, y)) begin
              fail($sformatf("lane %0d layer %0d pixel (%0d, %0d)", k, l, x, y));
            end
          end
          lane_count[k]++;
        end
      end
    end
  end

  task automatic run_frame(input int width, input int height, input logic [3:0] enables);
    int start;
    @(posedge clk);
    act_width <= 12'(width);
    act_height <= 12'(height);
    act_layer_enable <= enables;
    for (int l = 0; l < 4; l++) begin
      act_mesh_base[l] <= {$urandom(), $urandom()} & ~40'h1ff;
    end
    foreach (request_count[l, r]) request_count[l][r] = 0;
    walker_count = 0;
    lane_count[0] = 0;
    lane_count[1] = 0;
    pixels = width * height;
    @(posedge clk);
    frame_start <= 1'b1;
    @(posedge clk);
    frame_start <= 1'b0;
    start = cycle;
    while (!(walker_count == pixels && lane_count[0] == pixels && lane_count[1] == pixels && idle)) begin
      @(posedge clk);
      if (cycle - start > 40 * pixels + 20000) begin
        fail($sformatf("frame %0dx%0d stalled: walker %0d, lanes %0d %0d", width, height,
                       walker_count, lane_count[0], lane_count[1]));
        return;
      end
    end
    for (int l = 0; l < 4; l++) begin
      for (int r = 0; r <= (height - 1) / 32 + 1; r++) begin
        if (request_count[l][r] != (enables[l] ? 1 : 0)) fail($sformatf("layer %0d row %0d fetched %0d times", l, r, request_count[l][r]));
      end
    end
    $display("frame %0dx%0d layers %b: %0d cycles, walker %0.3f cycles a pixel", width, height, enables,
             cycle - start, real'(walker_last - walker_first) / real'(pixels));
  endtask

  // Line rate with paced lanes: short last cells and single-cell lines
  task automatic run_paced(input int width, input int height);
    walker_busy = 0;
    lead = 600;
    paced = 1'b1;
    missed = '{0, 0};
    run_frame(width, height, 4'b1111);
    paced = 1'b0;
    if (missed[0] != 0 || missed[1] != 0) begin
      fail($sformatf("paced frame %0dx%0d: lanes missed %0d and %0d pixel slots", width, height,
                     missed[0], missed[1]));
    end
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    if (!idle) fail("not idle after reset");

    // Fast consumers: the walker should take a pixel nearly every cycle
    walker_busy = 0;
    lane_busy = 0;
    lead = 600;
    if ($test$plusargs("full")) run_frame(2160, 2160, 4'b1111);
    run_frame(2160, 40, 4'b1111);
    run_frame(100, 130, 4'b0101);
    run_frame(40, 2160, 4'b1110);

    run_paced(33, 40);
    run_paced(34, 40);
    run_paced(36, 40);
    run_paced(20, 40);
    run_paced(97, 100);
    run_paced(2160, 4);

    // Random sizes, enables and back-pressure
    for (int f = 0; f < 14; f++) begin
      walker_busy = $urandom_range(0, 60);
      lane_busy = $urandom_range(0, 60);
      lead = $urandom_range(1, 700);
      run_frame($urandom_range(1, 400), $urandom_range(1, 140), 4'($urandom()));
    end
    run_frame(1, 1, 4'b1111);
    run_frame(33, 33, 4'b0000);
    run_frame(2160, 3, 4'b1000);

    // Core reset in mid-frame, then a whole frame
    fork
      run_frame(300, 100, 4'b1111);
      begin
        repeat (3000) @(posedge clk);
        rst_n <= 1'b0;
      end
    join_any
    disable fork;
    repeat (3) @(posedge clk);
    if (!idle || walker_coord_valid || lane_coord_valid != 2'b00 || mesh_req_valid) fail("state left in reset");
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    run_frame(257, 97, 4'b1011);

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
