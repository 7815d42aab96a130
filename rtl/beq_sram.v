module beq_sram (
  input  wire        clk_i,
  input  wire        men_i,
  input  wire        wen_i,
  input  wire        ren_i,
  input  wire [7:0]  addr_i,
  input  wire [63:0] din_i,
  input  wire [63:0] bm_i,
  output wire [63:0] dout_o
);

  wire tie_high;
  wire tie_low;

  // one tie cell per constant bus
  sg13g2_tiehi u_tie_high (
    .L_HI (tie_high)
  );

  sg13g2_tielo u_tie_low (
    .L_LO (tie_low)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk_i),
    .A_MEN       (men_i),
    .A_WEN       (wen_i),
    .A_REN       (ren_i),
    .A_ADDR      (addr_i),
    .A_DIN       (din_i),
    .A_DLY       (tie_high),
    .A_DOUT      (dout_o),
    .A_BM        (bm_i),
    .A_BIST_CLK  (tie_low),
    .A_BIST_EN   (tie_low),
    .A_BIST_MEN  (tie_low),
    .A_BIST_WEN  (tie_low),
    .A_BIST_REN  (tie_low),
    .A_BIST_ADDR ({8{tie_low}}),
    .A_BIST_DIN  ({64{tie_low}}),
    .A_BIST_BM   ({64{tie_low}})
  );

endmodule
