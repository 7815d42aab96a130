module beq_buffer_bank #(
  parameter [2:0] BANK = 3'd0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        access_valid,
  input  wire        access_write,
  input  wire [10:0] access_addr,
  input  wire [63:0] access_data,
  output wire [63:0] dout,
  output wire        select
);

  wire        hit;
  wire        write_hit;
  wire        read_hit;
  wire        row_clk;
  wire        din_clk;
  wire        dout_clk;
  wire        bit_mask_high;
  wire [63:0] sram_dout;

  reg  [7:0]  row_q;
  reg  [63:0] din_q;
  reg         men_q;
  reg         wen_q;
  reg         ren_q;
  reg         return_q;
  reg         select_q;
  reg  [63:0] dout_q;

  // bank decode
  assign hit = access_valid & (access_addr[10:8] == BANK);
  assign write_hit = hit & access_write;
  assign read_hit = hit & ~access_write;

  // input registers
  beq_clock_gate u_row_gate (
    .clk_i         (clk),
    .enable_i      (hit),
    .test_enable_i (scan_en),
    .gclk_o        (row_clk)
  );

  beq_clock_gate u_din_gate (
    .clk_i         (clk),
    .enable_i      (write_hit),
    .test_enable_i (scan_en),
    .gclk_o        (din_clk)
  );

  always @(posedge row_clk) begin
    row_q <= access_addr[7:0];
  end

  always @(posedge din_clk) begin
    din_q <= access_data;
  end

  // The enables take rst_n through D, never as an asynchronous clear. A clear just after
  // the SRAM edge would move the macro inputs inside their hold window during a write.
  always @(posedge clk) begin
    men_q <= rst_n & hit;
    wen_q <= rst_n & write_hit;
    ren_q <= rst_n & read_hit;
  end

  // macro
  sg13g2_tiehi u_bit_mask_tie (
    .L_HI (bit_mask_high)
  );

  beq_sram u_sram (
    .clk_i  (clk),
    .men_i  (men_q),
    .wen_i  (wen_q),
    .ren_i  (ren_q),
    .addr_i (row_q),
    .din_i  (din_q),
    .bm_i   ({64{bit_mask_high}}),
    .dout_o (sram_dout)
  );

  // read return
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_q <= 1'b0;
      select_q <= 1'b0;
    end else begin
      return_q <= ren_q;
      select_q <= return_q;
    end
  end

  // The output register sits at the DOUT pins with no logic in front, because the
  // macro's clock-to-output leaves little of the cycle. It loads only when its read returns.
  beq_clock_gate u_dout_gate (
    .clk_i         (clk),
    .enable_i      (return_q),
    .test_enable_i (scan_en),
    .gclk_o        (dout_clk)
  );

  always @(posedge dout_clk) begin
    dout_q <= sram_dout;
  end

  assign dout = dout_q;
  assign select = select_q;

endmodule
