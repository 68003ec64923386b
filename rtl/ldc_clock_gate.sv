// Latch-based clock gate, replaced by the library ICG in synthesis
module ldc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gclk = clk & enable_latched;

endmodule
