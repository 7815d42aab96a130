module beq_clock_gate (
  input  wire clk_i,
  input  wire enable_i,
  input  wire test_enable_i,
  output wire gclk_o
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk_i),
    .GATE (enable_i),
    .SCE  (test_enable_i),
    .GCLK (gclk_o)
  );

endmodule
