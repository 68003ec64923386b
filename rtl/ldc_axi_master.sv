// AXI4 read master for tile and mesh fetches on one ID. A request is split
// into bursts at 4 KB boundaries, and each burst leaves through a register
// slice while its routing entry joins an in-order queue. Read beats come in
// through a second register slice and go, by the entry at the head of the
// queue, whole tiles alternately to the two decoders or mesh rows to the
// mesh unit.
module ldc_axi_master (
  input  logic              clk,
  input  logic              rst_n,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  output logic [39:0]       m_axi_araddr,
  output logic [3:0]        m_axi_arid,
  output logic [7:0]        m_axi_arlen,
  output logic [2:0]        m_axi_arsize,
  output logic [1:0]        m_axi_arburst,
  output logic [3:0]        m_axi_arcache,
  output logic [2:0]        m_axi_arprot,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,
  input  logic [255:0]      m_axi_rdata,
  input  logic [3:0]        m_axi_rid,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,
  input  logic              tile_req_valid,
  output logic              tile_req_ready,
  input  logic [39:0]       tile_req_addr,
  input  logic [1:0]        tile_req_layer,
  input  logic [5:0]        tile_req_slot,
  input  logic              mesh_req_valid,
  output logic              mesh_req_ready,
  input  logic [39:0]       mesh_req_addr,
  input  logic [7:0]        mesh_req_len,
  output logic              mesh_beat_valid,
  input  logic              mesh_beat_ready,
  output logic [255:0]      mesh_beat_data,
  output logic              mesh_beat_err,
  output logic              mesh_beat_last,
  output logic [1:0]        dec_valid,
  input  logic [1:0]        dec_ready,
  output logic [1:0][255:0] dec_data,
  output logic [1:0]        dec_err,
  output logic [1:0]        dec_last,
  output logic [1:0][1:0]   dec_layer,
  output logic [1:0][5:0]   dec_slot,
  output logic              axi_error,
  output logic              idle
);

  localparam int MAX_OUTSTANDING = 40;
  localparam int QUEUE_BITS = $clog2(MAX_OUTSTANDING);
  localparam logic [7:0] TILE_LEN = 8'd9;

  // Requests are 32-byte aligned and every read uses ID 0, so these bits
  // carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] unused_bits;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_bits = {m_axi_rid, tile_req_addr[4:0], mesh_req_addr[4:0]};

  assign m_axi_arid = 4'd0;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;

  // Routing entry of one burst: {mesh, decoder, layer, slot, final part}
  typedef struct packed {
    logic       mesh;
    logic       decoder;
    logic [1:0] layer;
    logic [5:0] slot;
    logic       final_part;
  } route_t;

  // Request register, mesh first
  logic        request_valid;
  logic [34:0] request_beat;
  logic [7:0]  request_len;
  logic        request_mesh;
  logic        request_decoder;
  logic [1:0]  request_layer;
  logic [5:0]  request_slot;
  logic        next_decoder;

  assign mesh_req_ready = ~request_valid;
  assign tile_req_ready = ~request_valid & ~mesh_req_valid;

  // Burst split at the 4 KB boundary
  logic [8:0]  page_end;
  logic        crosses_page;
  logic [7:0]  burst_len;
  logic        burst_push;
  logic        burst_room;
  logic        ar_slice_ready;
  route_t      burst_route;

  assign page_end = {2'b00, request_beat[6:0]} + {1'b0, request_len};
  assign crosses_page = page_end[8] | page_end[7];
  assign burst_len = crosses_page ? {1'b0, ~request_beat[6:0]} : request_len;
  assign burst_push = request_valid & ar_slice_ready & burst_room;

  assign burst_route.mesh = request_mesh;
  assign burst_route.decoder = request_decoder;
  assign burst_route.layer = request_layer;
  assign burst_route.slot = request_slot;
  assign burst_route.final_part = ~crosses_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      next_decoder <= 1'b0;
    end else if (!request_valid) begin
      if (mesh_req_valid) begin
        request_valid <= 1'b1;
      end else if (tile_req_valid) begin
        request_valid <= 1'b1;
        next_decoder <= ~next_decoder;
      end
    end else if (burst_push && !crosses_page) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!request_valid) begin
      request_mesh <= mesh_req_valid;
      request_decoder <= next_decoder;
      request_layer <= tile_req_layer;
      request_slot <= tile_req_slot;
      if (mesh_req_valid) begin
        request_beat <= mesh_req_addr[39:5];
        request_len <= mesh_req_len;
      end else begin
        request_beat <= tile_req_addr[39:5];
        request_len <= TILE_LEN;
      end
    end else if (burst_push && crosses_page) begin
      request_beat <= {request_beat[34:7] + 28'd1, 7'd0};
      request_len <= page_end[7:0] - 8'd128;
    end
  end

  // Bursts outstanding, counted from the AR slice to the last beat
  logic [QUEUE_BITS-1:0] outstanding;
  logic                  burst_done;

  assign burst_room = outstanding != QUEUE_BITS'(MAX_OUTSTANDING);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (burst_push && !burst_done) begin
      outstanding <= outstanding + 1'b1;
    end else if (burst_done && !burst_push) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  // AR register slice
  logic        ar_skid_valid;
  logic [42:0] ar_skid;
  logic        ar_main_free;

  assign ar_slice_ready = ~ar_skid_valid;
  assign ar_main_free = ~m_axi_arvalid | m_axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else if (ar_main_free) begin
      m_axi_arvalid <= ar_skid_valid | burst_push;
      ar_skid_valid <= 1'b0;
    end else if (burst_push) begin
      ar_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!ar_skid_valid) begin
      ar_skid <= {request_beat, burst_len};
    end
  end

  always_ff @(posedge clk) begin
    if (ar_main_free) begin
      if (ar_skid_valid) begin
        m_axi_araddr <= {ar_skid[42:8], 5'd0};
        m_axi_arlen <= ar_skid[7:0];
      end else begin
        m_axi_araddr <= {request_beat, 5'd0};
        m_axi_arlen <= burst_len;
      end
    end
  end

  // Routing queue of the bursts behind the one being received. It holds
  // every outstanding burst but that one, so it needs no count of its own.
  route_t [MAX_OUTSTANDING-1:0] queue;
  logic [QUEUE_BITS-1:0]        queue_write;
  logic [QUEUE_BITS-1:0]        queue_read;
  logic                         queue_pop;

  always_ff @(posedge clk) begin
    if (burst_push) begin
      queue[queue_write] <= burst_route;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (burst_push) begin
        queue_write <= (queue_write == QUEUE_BITS'(MAX_OUTSTANDING - 1)) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == QUEUE_BITS'(MAX_OUTSTANDING - 1)) ? '0 : queue_read + 1'b1;
      end
    end
  end

  // R register slice
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_err;
  logic         beat_last;
  logic         r_skid_valid;
  logic [255:0] r_skid_data;
  logic         r_skid_err;
  logic         r_skid_last;
  logic         beat_take;
  logic         beat_free;
  logic         r_accept;

  // Ready only while a burst is open, so that rready is low at the drain
  // point where the root gate may stop this register.
  logic read_open;

  assign read_open = (outstanding != '0) | burst_push;
  assign r_accept = m_axi_rvalid & m_axi_rready;
  assign beat_free = ~beat_valid | beat_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      r_skid_valid <= 1'b0;
      m_axi_rready <= 1'b0;
    end else begin
      if (beat_free) begin
        beat_valid <= r_skid_valid | r_accept;
        r_skid_valid <= 1'b0;
        m_axi_rready <= read_open;
      end else if (r_accept) begin
        r_skid_valid <= 1'b1;
        m_axi_rready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!r_skid_valid) begin
      r_skid_data <= m_axi_rdata;
      r_skid_err <= m_axi_rresp != 2'b00;
      r_skid_last <= m_axi_rlast;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_free) begin
      if (r_skid_valid) begin
        beat_data <= r_skid_data;
        beat_err <= r_skid_err;
        beat_last <= r_skid_last;
      end else begin
        beat_data <= m_axi_rdata;
        beat_err <= m_axi_rresp != 2'b00;
        beat_last <= m_axi_rlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
    end else if (r_accept && m_axi_rresp != 2'b00) begin
      axi_error <= 1'b1;
    end
  end

  // Burst being received
  logic   route_valid;
  route_t route;
  logic   target_ready;

  assign target_ready = route.mesh ? mesh_beat_ready : dec_ready[route.decoder];
  assign beat_take = beat_valid & route_valid & target_ready;
  assign burst_done = beat_take & beat_last;
  assign queue_pop = (~route_valid | burst_done) & (outstanding != QUEUE_BITS'(route_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= 1'b0;
    end else if (queue_pop) begin
      route_valid <= 1'b1;
    end else if (burst_done) begin
      route_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      route <= queue[queue_read];
    end
  end

  // Beat delivery; an error beat goes out as zero data
  logic [255:0] beat_payload;

  assign beat_payload = beat_err ? 256'd0 : beat_data;

  assign mesh_beat_valid = beat_valid & route_valid & route.mesh;
  assign mesh_beat_data = beat_payload;
  assign mesh_beat_err = beat_err;
  assign mesh_beat_last = beat_last & route.final_part;

  for (genvar d = 0; d < 2; d++) begin : g_decoder
    assign dec_valid[d] = beat_valid & route_valid & ~route.mesh & (route.decoder == d);
    assign dec_data[d] = beat_payload;
    assign dec_err[d] = beat_err;
    assign dec_last[d] = beat_last & route.final_part;
    assign dec_layer[d] = route.layer;
    assign dec_slot[d] = route.slot;
  end

  assign idle = ~request_valid & (outstanding == '0) & ~beat_valid & ~r_skid_valid & ~m_axi_rready;

endmodule
