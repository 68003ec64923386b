// Synthesis view of ldc_clock_gate: the kit's integrated clock gate
module ldc_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
