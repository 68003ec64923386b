// Configuration ring node. Every byte passes an input and an output register,
// so the node delays the ring by exactly two ring cycles. The header of a
// request with hop count zero is turned into a reply and the access is made
// as the packet goes by: a read at byte 2, with the value inserted into bytes
// 2 to 5, and a write once byte 5 has arrived, so a cut packet writes nothing.
module ldc_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_in_valid,
  input  logic [7:0]  cfg_in_data,
  output logic        cfg_out_valid,
  output logic [7:0]  cfg_out_data,
  output logic        reg_wr,
  output logic        reg_rd,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic        in_valid;
  logic [7:0]  in_data;
  logic [2:0]  in_position;
  logic [2:0]  next_position;
  logic        request_taken;
  logic        request_read;
  logic [7:0]  address;
  logic [23:0] data_shift;
  logic        header;
  logic        header_take;
  logic [7:0]  header_out;
  logic        read_reply;
  logic [7:0]  out_byte;

  // Input register and byte position
  assign next_position = (in_valid && in_position != 3'd5) ? in_position + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cfg_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_in_valid) begin
      in_data <= cfg_in_data;
      in_position <= next_position;
    end
  end

  // Header
  assign header = in_valid && in_position == 3'd0;
  assign header_take = !in_data[7] && in_data[5:0] == 6'd0;

  always_comb begin
    if (in_data[7]) begin
      header_out = in_data;
    end else if (header_take) begin
      header_out = in_data | 8'h80;
    end else begin
      header_out = {in_data[7:6], in_data[5:0] - 6'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      request_taken <= header_take;
      request_read <= in_data[6];
    end
  end

  // Register access
  always_ff @(posedge clk) begin
    if (in_valid && in_position == 3'd1 && request_taken) begin
      address <= in_data;
    end
  end

  assign reg_addr = address;
  assign reg_rd = in_valid && in_position == 3'd2 && request_taken && request_read;
  assign reg_wr = in_valid && in_position == 3'd5 && request_taken && !request_read;
  assign reg_wdata = {in_data, data_shift};

  // Write data shifts in, read data shifts out
  always_ff @(posedge clk) begin
    if (reg_rd) begin
      data_shift <= reg_rdata[31:8];
    end else if (in_valid && (in_position == 3'd2 || in_position == 3'd3 || in_position == 3'd4)) begin
      data_shift <= {in_data, data_shift[23:8]};
    end
  end

  // Output byte
  assign read_reply = request_taken && request_read;

  always_comb begin
    if (in_position == 3'd0) begin
      out_byte = header_out;
    end else if (in_position == 3'd1 || !read_reply) begin
      out_byte = in_data;
    end else if (in_position == 3'd2) begin
      out_byte = reg_rdata[7:0];
    end else begin
      out_byte = data_shift[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data <= 8'h00;
    end else begin
      cfg_out_valid <= in_valid;
      if (in_valid) begin
        cfg_out_data <= out_byte;
      end
    end
  end

endmodule
