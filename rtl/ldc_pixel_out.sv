// Output FIFO in flip-flops and the pixel port register slice
module ldc_pixel_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [29:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [29:0] pix_data,
  output logic        pix_sof,
  output logic        pix_eol,
  output logic        idle
);

  localparam int DEPTH = 64;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][31:0]   entries;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [POINTER_BITS:0]    count;
  logic                     full;
  logic                     push;
  logic                     pop;
  logic                     port_load;
  logic [31:0]              head;

  assign in_ready = ~full;
  assign push = in_valid & ~full;
  assign port_load = ~pix_valid | pix_ready;
  assign pop = port_load & (count != '0);
  assign head = entries[read_pointer];

  // FIFO storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= {in_eol, in_sof, in_data};
    end
  end

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      full <= (count == (POINTER_BITS + 1)'(DEPTH - 1) && push && !pop)
              || (full && !pop);
    end
  end

  // Port register, held until the display takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_sof <= 1'b0;
      pix_eol <= 1'b0;
    end else begin
      if (port_load) begin
        pix_valid <= pop;
      end
      if (pop) begin
        pix_sof <= head[30];
        pix_eol <= head[31];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pix_data <= head[29:0];
    end
  end

  assign idle = (count == '0) & ~pix_valid;

endmodule
