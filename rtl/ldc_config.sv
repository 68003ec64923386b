// Descriptor registers and their crossing to the core. COMMIT copies pending
// sets whole into the committed sets and marks them fresh. For each copy the
// core raises a four-phase request, the ring side takes a snapshot of the
// committed sets and acknowledges, and the core loads the fresh ones into its
// active sets. CTRL crosses by a four-phase transfer of its own.
module ldc_config (
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              reg_wr,
  // Reads have no side effects, so the read strobe is not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              reg_rd,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  input  logic              core_clk,
  input  logic              core_gclk,
  input  logic              core_rst_n,
  input  logic              core_rst_ring_n,
  output logic              frame_enable,
  input  logic              copy_req,
  output logic              copy_done,
  input  logic [15:0]       frame_number,
  input  logic              axi_error,
  output logic [11:0]       act_width,
  output logic [11:0]       act_height,
  output logic [3:0]        act_layer_enable,
  output logic [3:0][39:0]  act_tex_base,
  output logic [3:0][11:0]  act_tex_width,
  output logic [3:0][11:0]  act_tex_height,
  output logic [3:0][39:0]  act_mesh_base
);

  typedef struct packed {
    logic [11:0] height;
    logic [11:0] width;
  } global_set_t;

  // Address bits below the alignment are not stored
  typedef struct packed {
    logic [30:0] mesh_base;
    logic [11:0] tex_height;
    logic [11:0] tex_width;
    logic [34:0] tex_base;
    logic        enable;
  } layer_set_t;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_COMMIT = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ACTIVE_SIZE = 8'h04;
  localparam logic [7:0] ADDR_TAKEN_GLOBAL = 8'h08;
  localparam logic [3:0] LAYER_CTRL = 4'h0;
  localparam logic [3:0] TEX_BASE_LO = 4'h1;
  localparam logic [3:0] TEX_BASE_HI = 4'h2;
  localparam logic [3:0] TEX_SIZE = 4'h3;
  localparam logic [3:0] MESH_BASE_LO = 4'h4;
  localparam logic [3:0] MESH_BASE_HI = 4'h5;

  function automatic logic [31:0] read_layer(layer_set_t set, logic [3:0] register);
    case (register)
      LAYER_CTRL: return {31'd0, set.enable};
      TEX_BASE_LO: return {set.tex_base[26:0], 5'd0};
      TEX_BASE_HI: return {24'd0, set.tex_base[34:27]};
      TEX_SIZE: return {4'd0, set.tex_height, 4'd0, set.tex_width};
      MESH_BASE_LO: return {set.mesh_base[22:0], 9'd0};
      MESH_BASE_HI: return {24'd0, set.mesh_base[30:23]};
      default: return 32'd0;
    endcase
  endfunction

  // Ring domain
  global_set_t           pending_global;
  layer_set_t [3:0]      pending_layer;
  global_set_t           committed_global;
  layer_set_t [3:0]      committed_layer;
  logic [4:0]            fresh;
  global_set_t           transfer_global;
  layer_set_t [3:0]      transfer_layer;
  logic [4:0]            transfer_take;
  logic                  transfer_take_all;
  logic                  copy_request_ring;
  logic                  copy_ack;
  logic                  snapshot;
  logic                  taken_update;
  logic [15:0]           status_frame;
  logic [4:0][15:0]      taken;
  logic                  axi_error_ring;
  logic                  ctrl_enable;
  logic                  ctrl_dirty;
  logic                  ctrl_request;
  logic                  ctrl_transfer;
  logic                  ctrl_ack_ring;
  logic                  ctrl_launch;
  logic                  write_ctrl;
  logic                  write_size;
  logic [4:0]            commit;
  logic [3:0]            layer_write;
  logic [3:0][31:0]      layer_read;

  // Core domain
  logic                  ctrl_request_core;
  logic                  ctrl_take;
  logic                  ctrl_ack;
  logic                  ring_saw_reset_end;
  logic                  ring_ready;
  logic                  copy_ack_core;
  logic                  copy_request;
  logic [15:0]           request_frame;
  logic                  request_take_all;
  logic                  take_all;
  logic [4:0]            take;
  logic                  copy_load;
  logic                  load;
  logic                  copy_start;
  logic                  copy_skip;
  logic                  copy_accept;
  global_set_t           active_global;
  layer_set_t [3:0]      active_layer;

  // Write decode
  assign write_ctrl = reg_wr && reg_addr == ADDR_CTRL;
  assign write_size = reg_wr && reg_addr == ADDR_ACTIVE_SIZE;
  assign commit = (reg_wr && reg_addr == ADDR_COMMIT) ? reg_wdata[4:0] : 5'd0;

  for (genvar l = 0; l < 4; l++) begin : g_layer_write
    assign layer_write[l] = reg_wr && reg_addr[7:4] == 4'(l + 1);
  end

  // Pending sets
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending_global <= '0;
    end else if (write_size) begin
      pending_global.width <= reg_wdata[11:0];
      pending_global.height <= reg_wdata[27:16];
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_pending
    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        pending_layer[l] <= '0;
      end else if (layer_write[l]) begin
        case (reg_addr[3:0])
          LAYER_CTRL: pending_layer[l].enable <= reg_wdata[0];
          TEX_BASE_LO: pending_layer[l].tex_base[26:0] <= reg_wdata[31:5];
          TEX_BASE_HI: pending_layer[l].tex_base[34:27] <= reg_wdata[7:0];
          TEX_SIZE: begin
            pending_layer[l].tex_width <= reg_wdata[11:0];
            pending_layer[l].tex_height <= reg_wdata[27:16];
          end
          MESH_BASE_LO: pending_layer[l].mesh_base[22:0] <= reg_wdata[31:9];
          MESH_BASE_HI: pending_layer[l].mesh_base[30:23] <= reg_wdata[7:0];
          default: ;
        endcase
      end
    end

    assign layer_read[l] = read_layer(pending_layer[l], reg_addr[3:0]);
  end

  // Committed sets and fresh marks
  // A commit in the snapshot cycle is not in that snapshot. Its fresh mark
  // survives the snapshot, so the set goes with the next copy.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      committed_global <= '0;
      fresh <= 5'd0;
    end else begin
      if (commit[0]) begin
        committed_global <= pending_global;
      end
      fresh <= commit | (snapshot ? 5'd0 : fresh);
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_committed
    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        committed_layer[l] <= '0;
      end else if (commit[l + 1]) begin
        committed_layer[l] <= pending_layer[l];
      end
    end
  end

  // Copy handshake, ring side
  ldc_sync u_copy_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (copy_request),
    .q     (copy_request_ring)
  );

  assign snapshot = copy_request_ring && !copy_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      copy_ack <= 1'b0;
      taken_update <= 1'b0;
    end else begin
      copy_ack <= copy_request_ring;
      taken_update <= snapshot;
    end
  end

  // The transfer set has no reset. It changes only at a snapshot, so a ring
  // reset cannot alter it while the core may still be loading it.
  always_ff @(posedge ring_clk) begin
    if (snapshot) begin
      transfer_global <= committed_global;
      transfer_layer <= committed_layer;
      transfer_take <= fresh;
      transfer_take_all <= request_take_all;
    end
  end

  // Frame numbers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_frame <= 16'd0;
      taken <= '0;
    end else begin
      if (snapshot) begin
        status_frame <= request_frame;
      end
      for (int s = 0; s < 5; s++) begin
        if (taken_update && (transfer_take[s] || transfer_take_all)) begin
          taken[s] <= status_frame;
        end
      end
    end
  end

  ldc_sync u_axi_error_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (axi_error),
    .q     (axi_error_ring)
  );

  // CTRL transfer, ring side
  ldc_sync u_ctrl_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ctrl_ack),
    .q     (ctrl_ack_ring)
  );

  // A core reset clears the core's acknowledge, so a request still raised
  // when it ends would look new and apply CTRL a second time. The ring side
  // therefore drops a raised request during a core reset, which loses that
  // write, and holds a write made during the reset until the reset ends.
  assign ctrl_launch = ctrl_dirty && !ctrl_request && !ctrl_ack_ring && core_rst_ring_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_dirty <= 1'b0;
      ctrl_request <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= reg_wdata[0];
      end
      ctrl_dirty <= write_ctrl || (ctrl_dirty && !ctrl_launch);
      if (ctrl_launch) begin
        ctrl_request <= 1'b1;
      end else if (ctrl_ack_ring || !core_rst_ring_n) begin
        ctrl_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ctrl_launch) begin
      ctrl_transfer <= ctrl_enable;
    end
  end

  // Register read
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_addr)
      ADDR_CTRL: reg_rdata[0] = ctrl_enable;
      ADDR_STATUS: reg_rdata[17:0] = {copy_request_ring || copy_ack, axi_error_ring, status_frame};
      ADDR_ACTIVE_SIZE: reg_rdata = {4'd0, pending_global.height, 4'd0, pending_global.width};
      default: ;
    endcase
    for (int s = 0; s < 5; s++) begin
      if (reg_addr == ADDR_TAKEN_GLOBAL + 8'(s)) begin
        reg_rdata[15:0] = taken[s];
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (reg_addr[7:4] == 4'(l + 1)) begin
        reg_rdata = layer_read[l];
      end
    end
  end

  // CTRL transfer, core side
  ldc_sync u_ctrl_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ctrl_request),
    .q     (ctrl_request_core)
  );

  // A core reset shorter than a ring cycle can end before the ring side has
  // dropped its request, which would then reach the core as a new one. The
  // core therefore takes a request only once the ring side's view of the core
  // reset has ended: the ring side drops a raised request at its first edge
  // in that view, at least one ring cycle before the view ends.
  ldc_sync u_ring_reset_view_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_rst_ring_n),
    .q     (ring_saw_reset_end)
  );

  assign ctrl_take = ctrl_request_core && ring_saw_reset_end;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctrl_ack <= 1'b0;
      frame_enable <= 1'b0;
    end else begin
      ctrl_ack <= ctrl_take;
      if (ctrl_take && !ctrl_ack) begin
        frame_enable <= ctrl_transfer;
      end
    end
  end

  // Copy handshake, core side
  ldc_sync u_ring_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_rst_n),
    .q     (ring_ready)
  );

  ldc_sync u_copy_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (copy_ack),
    .q     (copy_ack_core)
  );

  // A new request waits for the previous acknowledge to fall. After a core
  // reset the first copy follows a CTRL write, which the ring side launches
  // at least one ring cycle after the last edge at which a request from
  // before the reset can still raise the acknowledge; the synchronizer reads
  // zero for two cycles after the reset, which the wake-up wait in frame
  // control covers.
  assign copy_start = copy_req && !copy_request && !copy_load && !copy_done && !copy_ack_core && ring_ready;
  assign copy_skip = copy_req && !copy_load && !copy_done && !ring_ready;
  assign copy_accept = copy_request && copy_ack_core && ring_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      copy_request <= 1'b0;
      copy_load <= 1'b0;
      copy_done <= 1'b0;
      take_all <= 1'b1;
    end else begin
      if (copy_start) begin
        copy_request <= 1'b1;
      end else if (copy_skip || copy_accept) begin
        copy_request <= 1'b0;
      end
      copy_load <= copy_accept;
      copy_done <= copy_skip || copy_load;
      if (load) begin
        take_all <= 1'b0;
      end
    end
  end

  // Request data is held from the request until the next one, through a core
  // reset too, so the ring side never captures it while it changes.
  always_ff @(posedge core_clk) begin
    if (copy_start) begin
      request_frame <= frame_number;
      request_take_all <= take_all;
    end
  end

  always_ff @(posedge core_clk) begin
    if (copy_accept) begin
      take <= transfer_take;
    end
  end

  // Active sets
  // The load is qualified by the synchronized acknowledge itself, so that the
  // enable visibly comes from the synchronizer. The ring holds the acknowledge
  // for at least one ring cycle, so it is still high here.
  assign load = copy_load && copy_ack_core;

  always_ff @(posedge core_gclk) begin
    if (!core_rst_n) begin
      active_global <= '0;
    end else if (load && (take[0] || take_all)) begin
      active_global <= transfer_global;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_active_set
    always_ff @(posedge core_gclk) begin
      if (!core_rst_n) begin
        active_layer[l] <= '0;
      end else if (load && (take[l + 1] || take_all)) begin
        active_layer[l] <= transfer_layer[l];
      end
    end
  end

  assign act_width = active_global.width;
  assign act_height = active_global.height;

  for (genvar l = 0; l < 4; l++) begin : g_active
    assign act_layer_enable[l] = active_layer[l].enable;
    assign act_tex_base[l] = {active_layer[l].tex_base, 5'd0};
    assign act_tex_width[l] = active_layer[l].tex_width;
    assign act_tex_height[l] = active_layer[l].tex_height;
    assign act_mesh_base[l] = {active_layer[l].mesh_base, 9'd0};
  end

endmodule
