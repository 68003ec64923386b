// Two control nodes on one ring, core clocks near 1.2 GHz and a 100 MHz ring
// clock, all with jitter. A controller drives the ring and checks every reply.
`timescale 1ps / 1ps

module ctrl_tb;

  localparam int CORE_HALF = 417;
  localparam int RING_HALF = 5000;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] COMMIT = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] ACTIVE_SIZE = 8'h04;
  localparam logic [7:0] TAKEN = 8'h08;

  logic [1:0] core_clk = '0;
  logic       ring_clk = 1'b0;
  logic [1:0] core_rst_n = '0;
  logic [1:0] ring_rst_n = '0;
  logic [1:0] axi_error = '0;

  logic       ring_valid [3];
  logic [7:0] ring_data [3];

  logic [1:0]        core_gclk;
  logic [1:0]        frame_start;
  logic [15:0]       frame_number [2];
  logic [11:0]       act_width [2];
  logic [11:0]       act_height [2];
  logic [3:0]        act_layer_enable [2];
  logic [3:0][39:0]  act_tex_base [2];
  logic [3:0][11:0]  act_tex_width [2];
  logic [3:0][11:0]  act_tex_height [2];
  logic [3:0][39:0]  act_mesh_base [2];

  int errors = 0;
  int frames [2];
  int gclk_edges [2];
  int active_version [2][5];
  int taken_frame [2][5];

  // Clocks with jitter
  for (genvar n = 0; n < 2; n++) begin : g_core_clock
    always begin
      #(CORE_HALF - 4 * n + $signed($urandom_range(40)) - 20);
      core_clk[n] = ~core_clk[n];
    end
  end

  always begin
    #(RING_HALF + $signed($urandom_range(600)) - 300);
    ring_clk = ~ring_clk;
  end

  // Two nodes in a chain
  for (genvar n = 0; n < 2; n++) begin : g_node
    ctrl_node u_node (
      .core_clk         (core_clk[n]),
      .core_rst_n       (core_rst_n[n]),
      .ring_clk         (ring_clk),
      .ring_rst_n       (ring_rst_n[n]),
      .cfg_in_valid     (ring_valid[n]),
      .cfg_in_data      (ring_data[n]),
      .cfg_out_valid    (ring_valid[n + 1]),
      .cfg_out_data     (ring_data[n + 1]),
      .axi_error        (axi_error[n]),
      .core_gclk        (core_gclk[n]),
      .frame_start      (frame_start[n]),
      .frame_number     (frame_number[n]),
      .act_width        (act_width[n]),
      .act_height       (act_height[n]),
      .act_layer_enable (act_layer_enable[n]),
      .act_tex_base     (act_tex_base[n]),
      .act_tex_width    (act_tex_width[n]),
      .act_tex_height   (act_tex_height[n]),
      .act_mesh_base    (act_mesh_base[n])
    );
  end

  // Set contents: every field follows from node, set and version
  function automatic logic [31:0] field(int n, int s, int v, int r);
    logic [31:0] x;
    x = 32'(v) * 32'h9e3779b1 ^ 32'(n * 16 + s) * 32'h85ebca6b ^ 32'(r) * 32'hc2b2ae35;
    case (r)
      0: return (s == 0) ? 32'(v) : {31'(0), v[0]};
      1: return (s == 0) ? {20'd0, 4'(n), 8'(v)} : {x[31:5], 5'd0};
      2: return {24'd0, x[7:0]};
      3: return {4'd0, 12'(x), 4'd0, 4'(n * 4 + s), 8'(v)};
      4: return {x[31:9], 9'd0};
      default: return {24'd0, x[7:0]};
    endcase
  endfunction

  function automatic logic [7:0] set_register(int s, int r);
    return (s == 0) ? ACTIVE_SIZE : 8'(16 * s + r);
  endfunction

  // Version of an active set, or -1 when its fields are not of one version
  function automatic int version_of(int n, int s);
    int v;
    logic [159:0] base;
    logic [47:0] width;
    logic [47:0] height;
    logic [159:0] mesh;
    logic [3:0] enable;
    logic [31:0] base_high;
    logic [31:0] mesh_high;
    if (s == 0) begin
      v = int'(act_width[n]);
      if (v == 0 && act_height[n] == 0) return 0;
      return (act_height[n] == 12'(field(n, 0, v, 1))) ? v : -1;
    end
    base = act_tex_base[n];
    width = act_tex_width[n];
    height = act_tex_height[n];
    mesh = act_mesh_base[n];
    enable = act_layer_enable[n];
    v = int'(width[12 * (s - 1) +: 8]);
    if ({base[40 * (s - 1) +: 40], width[12 * (s - 1) +: 12], height[12 * (s - 1) +: 12], mesh[40 * (s - 1) +: 40],
         enable[s - 1]} == 0) return 0;
    base_high = field(n, s, v, 2);
    mesh_high = field(n, s, v, 5);
    if (32'(enable[s - 1]) == field(n, s, v, 0)
        && base[40 * (s - 1) +: 40] == {base_high[7:0], field(n, s, v, 1)}
        && {4'd0, height[12 * (s - 1) +: 12], 4'd0, width[12 * (s - 1) +: 12]} == field(n, s, v, 3)
        && mesh[40 * (s - 1) +: 40] == {mesh_high[7:0], field(n, s, v, 4)}) return v;
    return -1;
  endfunction

  // Frame monitor: every set is whole and never goes back
  for (genvar n = 0; n < 2; n++) begin : g_monitor
    always @(posedge core_clk[n]) begin
      if (frame_start[n]) begin
        frames[n]++;
        if (act_width[n] == 12'd0 || act_height[n] == 12'd0) begin
          $display("%t ERROR node %0d frame %0d starts with an active size of %0d by %0d", $time, n, frame_number[n],
                   act_width[n], act_height[n]);
          errors++;
        end
        for (int s = 0; s < 5; s++) begin
          int v;
          v = version_of(n, s);
          if (v < 0) begin
            $display("%t ERROR node %0d frame %0d set %0d is torn", $time, n, frame_number[n], s);
            errors++;
          end else if (v != active_version[n][s]) begin
            if (v < active_version[n][s] && v != 0) begin
              $display("%t ERROR node %0d set %0d went back from %0d to %0d", $time, n, s, active_version[n][s], v);
              errors++;
            end
            active_version[n][s] = v;
            taken_frame[n][s] = int'(frame_number[n]);
          end
        end
      end
    end

    always @(posedge core_gclk[n]) begin
      gclk_edges[n]++;
    end
  end

  // Control outputs are never unknown once the first resets are over, and a
  // frame from standby begins four cycles after the root gate opens
  logic started = 1'b0;

  for (genvar n = 0; n < 2; n++) begin : g_known
    int wake_cycles;
    always @(posedge core_clk[n]) begin
      if (started && $isunknown({frame_start[n], frame_number[n], act_width[n], act_height[n], act_layer_enable[n],
                                 act_tex_base[n], act_tex_width[n], act_tex_height[n], act_mesh_base[n],
                                 g_node[n].u_node.root_enable, g_node[n].u_node.frame_enable,
                                 g_node[n].u_node.copy_req, g_node[n].u_node.copy_done})) begin
        $display("%t ERROR node %0d core control output unknown", $time, n);
        errors++;
      end
      if (g_node[n].u_node.root_enable && !g_node[n].u_node.copy_req && wake_cycles >= 0) begin
        wake_cycles <= wake_cycles + 1;
      end else if (!g_node[n].u_node.root_enable) begin
        wake_cycles <= 0;
      end else if (g_node[n].u_node.copy_req && wake_cycles >= 0) begin
        if (wake_cycles != 4) begin
          $display("%t ERROR node %0d first copy %0d cycles after the gate opened", $time, n, wake_cycles);
          errors++;
        end
        wake_cycles <= -1;
      end
    end

    always @(posedge ring_clk) begin
      if (started && $isunknown({ring_valid[n + 1], ring_data[n + 1], g_node[n].u_node.reg_wr,
                                 g_node[n].u_node.reg_rd})) begin
        $display("%t ERROR node %0d ring output unknown", $time, n);
        errors++;
      end
    end
  end

  // Forwarding delay of two ring cycles
  for (genvar n = 0; n < 2; n++) begin : g_delay
    logic [1:0] valid_history;
    int         quiet;
    always @(posedge ring_clk) begin
      valid_history <= {valid_history[0], ring_valid[n]};
      quiet <= ring_rst_n[n] ? quiet + 1 : 0;
      if (quiet > 4 && ring_valid[n + 1] !== valid_history[1]) begin
        $display("%t ERROR node %0d output valid does not follow its input by two cycles", $time, n);
        errors++;
      end
    end
  end

  // Controller output, one queued byte per ring cycle
  logic       drive_valid = 1'b0;
  logic [7:0] drive_data = 8'h00;
  logic [8:0] transmit [$];
  assign ring_valid[0] = drive_valid;
  assign ring_data[0] = drive_data;

  always @(posedge ring_clk) begin
    if (transmit.size() != 0) begin
      {drive_valid, drive_data} <= transmit.pop_front();
    end else begin
      drive_valid <= 1'b0;
    end
  end

  task automatic send(input logic [47:0] bytes, input int count);
    for (int i = 0; i < count; i++) transmit.push_back({1'b1, bytes[8 * i +: 8]});
    transmit.push_back(9'h000);
    while (transmit.size() != 0) @(posedge ring_clk);
  endtask

  // Controller input: frames packets like a node
  logic [47:0] packet;
  logic [47:0] received [$];
  int         position = 0;
  int         cut_packets = 0;

  always @(posedge ring_clk) begin
    if (ring_valid[2]) begin
      packet[8 * position +: 8] = ring_data[2];
      if (position == 5) begin
        received.push_back(packet);
        position = 0;
      end else begin
        position++;
      end
    end else if (position != 0) begin
      cut_packets++;
      position = 0;
    end
  end

  task automatic access(input int hop, input logic read, input logic [7:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic [7:0] reply_header);
    logic [47:0] bytes;
    int wait_cycles;
    bytes = {wdata, address, 1'b0, read, 6'(hop)};
    send(bytes, 6);
    wait_cycles = 0;
    while (received.size() == 0 && wait_cycles < 40) begin
      @(posedge ring_clk);
      wait_cycles++;
    end
    if (received.size() == 0) begin
      reply_header = 8'hff;
      rdata = 32'hx;
      return;
    end
    bytes = received.pop_front();
    reply_header = bytes[7:0];
    rdata = bytes[47:16];
    if (bytes[15:8] !== address || (!read && rdata !== wdata)) begin
      $display("%t ERROR reply to %0d at %02h carries address %02h data %08h", $time, hop, address, bytes[15:8], rdata);
      errors++;
    end
  endtask

  task automatic write(input int node, input logic [7:0] address, input logic [31:0] value);
    logic [31:0] echo;
    logic [7:0] header;
    access(node, 1'b0, address, value, echo, header);
    if (header !== 8'h80) begin
      $display("%t ERROR write to node %0d at %02h: reply header %02h", $time, node, address, header);
      errors++;
    end
  endtask

  task automatic read(input int node, input logic [7:0] address, output logic [31:0] value);
    logic [7:0] header;
    access(node, 1'b1, address, 32'h0, value, header);
    if (header !== 8'hc0) begin
      $display("%t ERROR read of node %0d at %02h: reply header %02h", $time, node, address, header);
      errors++;
    end
  endtask

  task automatic expect_read(input int node, input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read(node, address, data);
    if (data !== value) begin
      $display("%t ERROR node %0d %s: read %08h, expected %08h", $time, node, what, data, value);
      errors++;
    end
  endtask

  // Pending set of one version
  task automatic write_set(input int n, input int s, input int v);
    if (s == 0) begin
      write(n, ACTIVE_SIZE, {4'd0, 12'(field(n, 0, v, 1)), 4'd0, 12'(v)});
    end else begin
      for (int r = 0; r < 6; r++) write(n, set_register(s, r), field(n, s, v, r));
    end
  endtask

  task automatic wait_frames(input int n, input int count);
    int target;
    target = frames[n] + count;
    while (frames[n] < target) @(posedge core_clk[n]);
  endtask

  task automatic check_active(input int n, input int s, input int v, input string what);
    if (version_of(n, s) != v) begin
      $display("%t ERROR node %0d set %0d %s: active version %0d, expected %0d", $time, n, s, what, version_of(n, s), v);
      errors++;
    end
  endtask

  task automatic check_taken(input int n, input int s, input string what);
    expect_read(n, TAKEN + 8'(s), 32'(taken_frame[n][s]), what);
  endtask

  int version [2][5];
  int commit_in_snapshot = 0;
  logic replied;

  always @(posedge ring_clk) begin
    if (g_node[0].u_node.u_config.snapshot && g_node[0].u_node.u_config.commit != 0) commit_in_snapshot++;
  end
  int count;
  logic [31:0] data;
  logic [7:0] header;

  initial begin
    for (int n = 0; n < 2; n++) for (int s = 0; s < 5; s++) version[n][s] = 0;

    // Resets released on unrelated edges
    #23456;
    ring_rst_n = 2'b11;
    #7777;
    core_rst_n = 2'b11;
    repeat (4) @(posedge ring_clk);
    started = 1'b1;

    // Addressing, replies and hop counts
    expect_read(0, STATUS, 32'h0, "status after reset");
    expect_read(1, STATUS, 32'h0, "status after reset");
    write(0, 8'h11, 32'h1234_5678);
    write(1, 8'h11, 32'hcafe_f00d);
    expect_read(0, 8'h11, 32'h1234_5660, "TEX_BASE_LO");
    expect_read(1, 8'h11, 32'hcafe_f000, "TEX_BASE_LO");
    expect_read(0, 8'h03, 32'h0, "unlisted address");
    access(2, 1'b1, STATUS, 32'h0, data, header);
    if (header !== 8'h40) begin
      $display("%t ERROR hop 2 came back with header %02h", $time, header);
      errors++;
    end
    access(5, 1'b0, CTRL, 32'h1, data, header);
    if (header !== 8'h03) begin
      $display("%t ERROR hop 5 came back with header %02h", $time, header);
      errors++;
    end

    // A packet cut short writes nothing
    begin
      send(48'hffff_ffff_1100, 5);
      repeat (8) @(posedge ring_clk);
      if (cut_packets != 1) begin
        $display("%t ERROR cut packet not seen at the controller", $time);
        errors++;
      end
      expect_read(0, 8'h11, 32'h1234_5660, "after a cut packet");
    end

    // First frames: every set committed
    for (int n = 0; n < 2; n++) begin
      for (int s = 0; s < 5; s++) begin
        version[n][s] = 1;
        write_set(n, s, 1);
      end
      write(n, COMMIT, 32'h1f);
      write(n, CTRL, 32'h1);
    end
    wait_frames(0, 1);
    wait_frames(1, 1);
    for (int n = 0; n < 2; n++) begin
      for (int s = 0; s < 5; s++) begin
        check_active(n, s, 1, "first frame");
        check_taken(n, s, "TAKEN after first frame");
      end
    end

    // Commits at random times, each followed by a stray pending write
    for (int i = 0; i < 24; i++) begin
      int n;
      int s;
      n = $urandom_range(1);
      s = $urandom_range(4);
      version[n][s]++;
      write_set(n, s, version[n][s]);
      repeat ($urandom_range(30)) @(posedge ring_clk);
      write(n, COMMIT, 32'(1 << s));
      write(n, set_register(s, 1), 32'hdead_beef);
    end
    wait_frames(0, 2);
    wait_frames(1, 2);
    for (int n = 0; n < 2; n++) begin
      for (int s = 0; s < 5; s++) begin
        check_active(n, s, version[n][s], "after random commits");
        check_taken(n, s, "TAKEN after random commits");
      end
    end

    // Commits racing the snapshot of the next copy
    for (int i = 0; i < 16; i++) begin
      version[0][2]++;
      write_set(0, 2, version[0][2]);
      @(posedge g_node[0].u_node.u_config.copy_request);
      repeat (16 + i) @(posedge ring_clk);
      write(0, COMMIT, 32'h4);
      wait_frames(0, 2);
      check_active(0, 2, version[0][2], "commit near a snapshot");
    end
    $display("commits in a snapshot cycle: %0d", commit_in_snapshot);

    // Two CTRL writes back to back, 60 ns apart: the last one holds
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 6; k++) transmit.push_back({1'b1, 8'({32'(1 - i), CTRL, 8'h00} >> (8 * k))});
      send({32'(i), CTRL, 8'h00}, 6);
      repeat (20) @(posedge ring_clk);
      if (received.size() != 2 || g_node[0].u_node.frame_enable !== 1'(i)) begin
        $display("%t ERROR frame enable does not follow the last CTRL write", $time);
        errors++;
      end
      received.delete();
    end
    wait_frames(0, 1);

    // Standby closes the root gate and a CTRL write alone resumes
    write(0, CTRL, 32'h0);
    repeat (100) @(posedge ring_clk);
    count = gclk_edges[0];
    repeat (100) @(posedge ring_clk);
    if (gclk_edges[0] != count) begin
      $display("%t ERROR root gate still open in standby", $time);
      errors++;
    end
    count = int'(frame_number[0]);
    expect_read(0, STATUS, 32'(count), "STATUS in standby");
    write(0, CTRL, 32'h1);
    wait_frames(0, 1);
    if (int'(frame_number[0]) != count + 1) begin
      $display("%t ERROR frame %0d after standby, expected %0d", $time, frame_number[0], count + 1);
      errors++;
    end

    // STATUS error bit
    axi_error[0] = 1'b1;
    repeat (4) @(posedge ring_clk);
    read(0, STATUS, data);
    if (data[16] !== 1'b1) begin
      $display("%t ERROR axi_error not seen in STATUS", $time);
      errors++;
    end
    axi_error[0] = 1'b0;

    // Short ring reset of node 0 once the snapshot is taken
    @(posedge g_node[0].u_node.u_config.copy_ack);
    ring_rst_n[0] = 1'b0;
    repeat (3) @(posedge ring_clk);
    ring_rst_n[0] = 1'b1;
    wait_frames(0, 2);
    for (int s = 0; s < 5; s++) check_active(0, s, version[0][s], "after a short ring reset");

    // Ring reset of node 0 during a copy and across several frames
    wait (g_node[0].u_node.u_config.copy_request);
    ring_rst_n[0] = 1'b0;
    count = frames[0];
    access(1, 1'b1, STATUS, 32'h0, data, header);
    if (header !== 8'hff) begin
      $display("%t ERROR node 0 passed a packet during its ring reset", $time);
      errors++;
    end
    repeat (300) @(posedge ring_clk);
    if (frames[0] < count + 6) begin
      $display("%t ERROR node 0 ran %0d frames during its ring reset", $time, frames[0] - count);
      errors++;
    end
    for (int s = 0; s < 5; s++) check_active(0, s, version[0][s], "during ring reset");
    ring_rst_n[0] = 1'b1;
    // The first byte goes out on the edge that ends the reset
    wait (g_node[0].u_node.u_ring_reset_sync.first_stage);
    access(0, 1'b1, CTRL, 32'h0, data, header);
    if (header !== 8'hc0 || data !== 32'h0) begin
      $display("%t ERROR first packet after ring reset: header %02h data %08h", $time, header, data);
      errors++;
    end
    expect_read(0, TAKEN + 8'd3, 32'h0, "TAKEN after ring reset");
    write_set(0, 3, 50);
    write(0, COMMIT, 32'h8);
    wait_frames(0, 2);
    for (int s = 0; s < 5; s++) check_active(0, s, (s == 3) ? 50 : version[0][s], "after ring reset");
    version[0][3] = 50;
    check_taken(0, 3, "TAKEN after ring reset");
    expect_read(0, TAKEN + 8'd1, 32'h0, "TAKEN of a set not committed since the ring reset");

    // Core reset of node 1 during a copy
    write(1, set_register(2, 1), 32'h5555_5555);
    @(posedge g_node[1].u_node.u_config.copy_request);
    count = int'(frame_number[1]);
    core_rst_n[1] = 1'b0;
    repeat (40) @(posedge core_clk[1]);
    core_rst_n[1] = 1'b1;
    repeat (3) @(posedge core_clk[1]);
    for (int s = 0; s < 5; s++) check_active(1, s, 0, "after core reset");
    read(1, STATUS, data);
    if (int'(data[15:0]) != count && int'(data[15:0]) != count - 1) begin
      $display("%t ERROR STATUS %08h after core reset in frame %0d", $time, data, count);
      errors++;
    end
    count = frames[1];
    repeat (50) @(posedge ring_clk);
    if (frames[1] != count || g_node[1].u_node.root_enable !== 1'b0) begin
      $display("%t ERROR node 1 runs frames after its core reset", $time);
      errors++;
    end
    for (int s = 0; s < 5; s++) active_version[1][s] = 0;
    expect_read(1, set_register(2, 1), 32'h5555_5540, "pending set after core reset");

    // CTRL written during a core reset reaches the core when the reset ends
    core_rst_n[1] = 1'b0;
    for (int k = 0; k < 6; k++) transmit.push_back({1'b1, 8'({32'h0, CTRL, 8'h01} >> (8 * k))});
    send({32'h1, CTRL, 8'h01}, 6);
    repeat (10) @(posedge ring_clk);
    if (received.size() != 2 || g_node[1].u_node.frame_enable !== 1'b0) begin
      $display("%t ERROR CTRL writes during a core reset", $time);
      errors++;
    end
    received.delete();
    core_rst_n[1] = 1'b1;
    wait_frames(1, 1);
    if (frame_number[1] != 16'd1) begin
      $display("%t ERROR node 1 restarted at frame %0d", $time, frame_number[1]);
      errors++;
    end
    for (int s = 0; s < 5; s++) begin
      check_active(1, s, version[1][s], "first copy after core reset");
      check_taken(1, s, "TAKEN after core reset");
    end

    // A CTRL write that the core has applied does not outlive a core reset
    write(1, CTRL, 32'h0);
    wait (g_node[1].u_node.root_enable === 1'b0);
    for (int i = 0; i < 4; i++) begin
      count = frames[1];
      replied = 1'b0;
      fork
        begin
          write(1, CTRL, 32'h1);
          replied = 1'b1;
        end
      join_none
      @(posedge g_node[1].u_node.frame_enable);
      repeat (2 * i) @(posedge core_clk[1]);
      core_rst_n[1] = 1'b0;
      repeat (10) @(posedge core_clk[1]);
      core_rst_n[1] = 1'b1;
      wait (replied);
      repeat (100) @(posedge ring_clk);
      if (g_node[1].u_node.frame_enable !== 1'b0 || frames[1] != count) begin
        $display("%t ERROR CTRL applied before a core reset comes back after it (%0d frames)", $time,
                 frames[1] - count);
        errors++;
      end
    end
    for (int s = 0; s < 5; s++) active_version[1][s] = 0;
    write(1, CTRL, 32'h1);
    wait_frames(1, 1);
    for (int s = 0; s < 5; s++) check_active(1, s, version[1][s], "CTRL written after a core reset");

    // A ring reset in the first copy after a core reset leaves the active
    // size at zero; no frame starts until sets committed after it arrive
    write(1, CTRL, 32'h0);
    wait (g_node[1].u_node.root_enable === 1'b0);
    core_rst_n[1] = 1'b0;
    repeat (10) @(posedge core_clk[1]);
    core_rst_n[1] = 1'b1;
    for (int s = 0; s < 5; s++) active_version[1][s] = 0;
    repeat (3) @(posedge ring_clk);
    count = frames[1];
    write(1, CTRL, 32'h1);
    wait (g_node[1].u_node.u_config.copy_request);
    ring_rst_n[1] = 1'b0;
    repeat (2) @(posedge ring_clk);
    ring_rst_n[1] = 1'b1;
    repeat (200) @(posedge ring_clk);
    if (frames[1] != count) begin
      $display("%t ERROR %0d frames start with no set committed since the ring reset", $time, frames[1] - count);
      errors++;
    end
    for (int s = 0; s < 5; s++) begin
      version[1][s]++;
      write_set(1, s, version[1][s]);
    end
    write(1, COMMIT, 32'h1f);
    wait_frames(1, 1);
    for (int s = 0; s < 5; s++) check_active(1, s, version[1][s], "sets committed after the ring reset");

    // Node 0 was not disturbed
    for (int s = 0; s < 5; s++) check_active(0, s, version[0][s], "other node");

    if (received.size() != 0) begin
      $display("%t ERROR %0d packets left over", $time, received.size());
      errors++;
    end
    $display("frames run: node 0 %0d, node 1 %0d", frames[0], frames[1]);
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
