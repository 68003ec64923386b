// Unit test of ldc_axi_master against a random-latency AXI slave
module axi_master_tb;

  timeunit 1ns;
  timeprecision 100ps;

  localparam int TILES = 3000;
  localparam int MESH_ROWS = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic              m_axi_arvalid;
  logic              m_axi_arready;
  logic [39:0]       m_axi_araddr;
  logic [3:0]        m_axi_arid;
  logic [7:0]        m_axi_arlen;
  logic [2:0]        m_axi_arsize;
  logic [1:0]        m_axi_arburst;
  logic [3:0]        m_axi_arcache;
  logic [2:0]        m_axi_arprot;
  logic              m_axi_rvalid;
  logic              m_axi_rready;
  logic [255:0]      m_axi_rdata;
  logic [3:0]        m_axi_rid;
  logic [1:0]        m_axi_rresp;
  logic              m_axi_rlast;
  logic              tile_req_valid;
  logic              tile_req_ready;
  logic [39:0]       tile_req_addr;
  logic [1:0]        tile_req_layer;
  logic [5:0]        tile_req_slot;
  logic              mesh_req_valid;
  logic              mesh_req_ready;
  logic [39:0]       mesh_req_addr;
  logic [7:0]        mesh_req_len;
  logic              mesh_beat_valid;
  logic              mesh_beat_ready;
  logic [255:0]      mesh_beat_data;
  logic              mesh_beat_err;
  logic              mesh_beat_last;
  logic [1:0]        dec_valid;
  logic [1:0]        dec_ready;
  logic [1:0][255:0] dec_data;
  logic [1:0]        dec_err;
  logic [1:0]        dec_last;
  logic [1:0][1:0]   dec_layer;
  logic [1:0][5:0]   dec_slot;
  logic              axi_error;
  logic              idle;

  ldc_axi_master dut (.*);

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // Fabric memory: beat contents from the address, some beats answer SLVERR
  function automatic logic [255:0] beat_of(input logic [39:0] addr);
    logic [255:0] value;
    for (int k = 0; k < 8; k++) begin
      value[32*k +: 32] = 32'(addr[39:5]) * 32'h9e3779b1 ^ 32'(k) * 32'h7f4a7c15 ^ 32'(addr >> 20);
    end
    return value;
  endfunction

  function automatic logic is_error(input logic [39:0] addr);
    return ((addr[39:5] * 40'd2654435761) % 40'd23) == 0;
  endfunction

  // Random-latency slave, beats in order, bursts dropped at reset
  typedef struct {
    logic [39:0] addr;
    int          len;
    int          due;
  } burst_t;

  burst_t ar_queue[$];
  int     beat_index = 0;
  int     outstanding = 0;
  int     max_outstanding = 0;
  int     split_bursts = 0;
  int     error_beats = 0;
  int     ar_stall = 30;
  int     latency_max = 300;

  always @(posedge clk) begin
    if (!rst_n) begin
      ar_queue.delete();
      beat_index <= 0;
      outstanding <= 0;
      m_axi_rvalid <= 1'b0;
      m_axi_arready <= 1'b0;
    end else begin
      automatic int outstanding_next = outstanding;
      automatic int index = beat_index;
      automatic logic fire = m_axi_rvalid & m_axi_rready;
      if (m_axi_arvalid && m_axi_arready) begin
        automatic burst_t b;
        b.addr = m_axi_araddr;
        b.len = int'(m_axi_arlen);
        b.due = cycle + 20 + $urandom_range(0, latency_max);
        if (m_axi_arsize != 3'd5 || m_axi_arburst != 2'b01 || m_axi_arid != 4'd0
            || m_axi_arcache != 4'b0011 || m_axi_arprot != 3'b000) begin
          fail("AR attributes");
        end
        if (m_axi_araddr[4:0] != 5'd0) fail("AR address not beat aligned");
        if (int'(m_axi_araddr[11:0]) + 32 * (b.len + 1) > 4096) fail("burst crosses 4 KB");
        if (ar_queue.size() > 0 && b.due < ar_queue[$].due) b.due = ar_queue[$].due;
        ar_queue.push_back(b);
        outstanding_next++;
      end
      m_axi_arready <= $urandom_range(0, 99) >= ar_stall;

      if (fire) begin
        if (m_axi_rlast) begin
          void'(ar_queue.pop_front());
          index = 0;
          outstanding_next--;
        end else begin
          index++;
        end
      end
      beat_index <= index;
      outstanding <= outstanding_next;
      if (outstanding_next > max_outstanding) max_outstanding = outstanding_next;
      if (outstanding_next > 40) fail("more than 40 bursts outstanding");

      if (!m_axi_rvalid || fire) begin
        if (ar_queue.size() > 0 && ar_queue[0].due <= cycle && $urandom_range(0, 9) < 8) begin
          automatic logic [39:0] addr = ar_queue[0].addr + 40'(32 * index);
          m_axi_rvalid <= 1'b1;
          m_axi_rdata <= beat_of(addr);
          m_axi_rresp <= is_error(addr) ? 2'b10 : 2'b00;
          m_axi_rlast <= index == ar_queue[0].len;
          m_axi_rid <= 4'd0;
        end else begin
          m_axi_rvalid <= 1'b0;
          m_axi_rdata <= 'x;
          m_axi_rresp <= 'x;
          m_axi_rlast <= 1'bx;
        end
      end
    end
  end

  // AR stability while waiting
  logic        ar_waiting = 1'b0;
  logic [47:0] ar_held;
  always @(posedge clk) begin
    if (ar_waiting && (!m_axi_arvalid || {m_axi_araddr, m_axi_arlen} != ar_held)) fail("AR changed before arready");
    ar_waiting <= m_axi_arvalid & ~m_axi_arready & rst_n;
    ar_held <= {m_axi_araddr, m_axi_arlen};
  end

  // Expected deliveries per target
  typedef struct {
    logic [255:0] data;
    logic         err;
    logic         last;
    logic [1:0]   layer;
    logic [5:0]   slot;
  } beat_t;

  beat_t expect_decoder[2][$];
  beat_t expect_mesh[$];
  int    tiles_accepted = 0;
  int    meshes_accepted = 0;
  int    next_decoder = 0;

  function automatic logic [39:0] random_tile_addr();
    logic [39:0] addr = {$urandom(), $urandom()};
    addr[4:0] = 5'd0;
    // Half the tiles end close to a 4 KB boundary
    if ($urandom_range(0, 1) == 1) addr[11:5] = 7'(128 - $urandom_range(1, 12));
    return addr;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      expect_decoder[0].delete();
      expect_decoder[1].delete();
      expect_mesh.delete();
      next_decoder <= 0;
      error_beats = 0;
    end
    if (rst_n && tile_req_valid && tile_req_ready) begin
      for (int i = 0; i < 10; i++) begin
        automatic beat_t b;
        automatic logic [39:0] addr = tile_req_addr + 40'(32 * i);
        b.err = is_error(addr);
        b.data = b.err ? '0 : beat_of(addr);
        b.last = i == 9;
        b.layer = tile_req_layer;
        b.slot = tile_req_slot;
        if (b.err) error_beats++;
        expect_decoder[next_decoder].push_back(b);
      end
      if (int'(tile_req_addr[11:0]) + 320 > 4096) split_bursts++;
      next_decoder <= 1 - next_decoder;
      tiles_accepted++;
    end
    if (rst_n && mesh_req_valid && mesh_req_ready) begin
      for (int i = 0; i <= int'(mesh_req_len); i++) begin
        automatic beat_t b;
        automatic logic [39:0] addr = mesh_req_addr + 40'(32 * i);
        b.err = is_error(addr);
        b.data = b.err ? '0 : beat_of(addr);
        b.last = i == int'(mesh_req_len);
        b.layer = 'x;
        b.slot = 'x;
        if (b.err) error_beats++;
        expect_mesh.push_back(b);
      end
      meshes_accepted++;
    end
  end

  // Requesters
  int tiles_sent = 0;
  int meshes_sent = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      tile_req_valid <= 1'b0;
      mesh_req_valid <= 1'b0;
    end else begin
      if (tile_req_valid && tile_req_ready) tiles_sent++;
      if (mesh_req_valid && mesh_req_ready) meshes_sent++;
      if ((!tile_req_valid || tile_req_ready) ) begin
        if (tiles_sent + (tile_req_valid && tile_req_ready ? 1 : 0) < TILES && $urandom_range(0, 3) != 0) begin
          tile_req_valid <= 1'b1;
          tile_req_addr <= random_tile_addr();
          tile_req_layer <= 2'($urandom());
          tile_req_slot <= 6'($urandom());
        end else begin
          tile_req_valid <= 1'b0;
        end
      end
      if ((!mesh_req_valid || mesh_req_ready)) begin
        if (meshes_sent + (mesh_req_valid && mesh_req_ready ? 1 : 0) < MESH_ROWS && $urandom_range(0, 15) == 0) begin
          mesh_req_valid <= 1'b1;
          mesh_req_addr <= random_tile_addr();
          mesh_req_len <= ($urandom_range(0, 7) == 0) ? 8'($urandom_range(0, 200)) : 8'($urandom_range(0, 8));
        end else begin
          mesh_req_valid <= 1'b0;
        end
      end
    end
  end

  // Targets with random back-pressure
  int beats_checked = 0;

  always @(posedge clk) begin
    dec_ready <= {$urandom_range(0, 3) != 0, $urandom_range(0, 3) != 0};
    mesh_beat_ready <= $urandom_range(0, 2) != 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int d = 0; d < 2; d++) begin
        if (dec_valid[d] && dec_ready[d]) begin
          if (expect_decoder[d].size() == 0) begin
            fail($sformatf("unexpected beat at decoder %0d", d));
          end else begin
            automatic beat_t b = expect_decoder[d].pop_front();
            if (dec_data[d] != b.data || dec_err[d] != b.err || dec_last[d] != b.last
                || dec_layer[d] != b.layer || dec_slot[d] != b.slot) begin
              fail($sformatf("decoder %0d beat mismatch", d));
            end
            beats_checked++;
          end
        end
      end
      if (dec_valid[0] && dec_valid[1]) fail("both decoders valid");
      if (mesh_beat_valid && mesh_beat_ready) begin
        if (expect_mesh.size() == 0) begin
          fail("unexpected mesh beat");
        end else begin
          automatic beat_t b = expect_mesh.pop_front();
          if (mesh_beat_data != b.data || mesh_beat_err != b.err || mesh_beat_last != b.last) fail("mesh beat mismatch");
          beats_checked++;
        end
      end
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // Long latency and a ready fabric, to reach the outstanding limit
    ar_stall = 0;
    latency_max = 400;
    wait (tiles_sent >= TILES / 3);
    ar_stall = 40;
    latency_max = 60;

    // Reset in mid-traffic; the fabric drops its reads with it
    wait (tiles_sent >= TILES / 2);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    if (m_axi_arvalid || m_axi_rready || !idle) fail("handshakes or work left during reset");
    rst_n <= 1'b1;
    wait (tiles_sent >= TILES && meshes_sent >= MESH_ROWS);
    wait (idle && expect_decoder[0].size() == 0 && expect_decoder[1].size() == 0 && expect_mesh.size() == 0);
    repeat (10) @(posedge clk);
    if (!idle) fail("not idle at the end");
    if (axi_error != (error_beats > 0)) fail("axi_error does not match the error beats");

    $display("tiles %0d, mesh rows %0d, beats checked %0d, error beats %0d, split tiles %0d, most outstanding %0d",
             tiles_accepted, meshes_accepted, beats_checked, error_beats, split_bursts, max_outstanding);
    if (max_outstanding != 40) fail("the outstanding limit was not reached");
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
