// Frame sequencing on the always-on clock. From standby a frame enable opens
// the root gate, and after four cycles frame control numbers the next frame,
// has the descriptor sets copied and pulses frame_start. Frames follow back to
// back while the enable is high. Once it is low, the root gate is closed at
// the first drain point after the frame in progress has ended. A frame starts
// only with a non-zero active size; after a copy that leaves the width or the
// height at zero, frame control asks for copies again until one brings a size.
module ldc_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_enable,
  output logic        copy_req,
  input  logic        copy_done,
  input  logic [11:0] act_width,
  input  logic [11:0] act_height,
  output logic [15:0] frame_number,
  output logic        frame_start,
  input  logic        frame_end_ok,
  input  logic        drain_idle,
  output logic        root_enable
);

  typedef enum logic [2:0] {
    STANDBY,
    WAKE,
    COPY,
    START,
    SETTLE,
    RUN,
    DRAIN
  } state_t;

  state_t     state;
  logic [1:0] wake_count;
  logic       next_frame;
  logic       sized;

  assign sized = act_width != 12'd0 && act_height != 12'd0;

  assign next_frame = (state == WAKE && frame_enable && wake_count == 2'd3)
                   || (state == RUN && frame_end_ok && frame_enable)
                   || (state == DRAIN && frame_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STANDBY;
      wake_count <= 2'd0;
      copy_req <= 1'b0;
      frame_number <= 16'd0;
      frame_start <= 1'b0;
      root_enable <= 1'b0;
    end else begin
      frame_start <= 1'b0;

      if (next_frame) begin
        state <= COPY;
        copy_req <= 1'b1;
        frame_number <= frame_number + 16'd1;
      end else begin
        case (state)
          STANDBY: begin
            if (frame_enable) begin
              state <= WAKE;
              root_enable <= 1'b1;
            end
            wake_count <= 2'd0;
          end

          // An enable withdrawn before the first frame closes the gate again
          WAKE: begin
            if (!frame_enable) begin
              state <= STANDBY;
              root_enable <= 1'b0;
            end
            wake_count <= wake_count + 2'd1;
          end

          // The units count from the size minus one, so a frame of size zero
          // would never end. Without a size the copy request stays high.
          COPY: begin
            if (copy_done && sized) begin
              state <= START;
              copy_req <= 1'b0;
              frame_start <= 1'b1;
            end else if (copy_done && !frame_enable) begin
              state <= DRAIN;
              copy_req <= 1'b0;
            end
          end

          // The units clear their done flags at frame_start, so frame_end_ok
          // is not trusted in the pulse cycle nor in the one after it.
          START: state <= SETTLE;
          SETTLE: state <= RUN;

          RUN: begin
            if (frame_end_ok) begin
              state <= DRAIN;
            end
          end

          DRAIN: begin
            if (drain_idle) begin
              state <= STANDBY;
              root_enable <= 1'b0;
            end
          end

          default: state <= STANDBY;
        endcase
      end
    end
  end

endmodule
