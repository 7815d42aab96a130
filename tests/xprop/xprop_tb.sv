`timescale 1ns / 10ps

module xprop_tb;

  localparam real CLK_PERIOD = 7.35;
  localparam real REG_PERIOD = 20.0;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic checking = 1'b0;
  int unknown = 0;
  int samples = 0;

  wire burst_ready;
  wire sym_valid;
  wire csr_ack;

  beq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (),
    .burst_valid   (1'b0),
    .burst_ready   (burst_ready),
    .burst_i       (16'd0),
    .burst_q       (16'd0),
    .burst_sob     (1'b0),
    .burst_carrier (7'd0),
    .burst_length  (10'd0),
    .burst_mod     (1'b0),
    .sym_valid     (sym_valid),
    .sym_ready     (1'b1),
    .sym_i         (),
    .sym_q         (),
    .sym_carrier   (),
    .sym_mod       (),
    .sym_last      (),
    .cc_in_data    (128'd0),
    .cc_in_valid   (1'b0),
    .cc_out_data   (),
    .cc_out_valid  (),
    .csr_req       (1'b0),
    .csr_we        (1'b0),
    .csr_addr      (12'd0),
    .csr_wdata     (32'd0),
    .csr_ack       (csr_ack),
    .csr_rdata     ()
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // control outputs
  // sampled on the falling edge of their own clock once the reset has reached every flop
  always @(negedge clk)
    if (checking) begin
      samples = samples + 1;
      if ((^{burst_ready, sym_valid}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("%t: burst_ready %b sym_valid %b", $realtime, burst_ready, sym_valid);
      end
    end

  always @(negedge reg_clk)
    if (checking) begin
      samples = samples + 1;
      if ((^csr_ack) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("%t: csr_ack %b", $realtime, csr_ack);
      end
    end

  // both resets asserted from power-up, released apart and off the clock edges
  initial begin
    repeat (2) @(posedge reg_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #3.1 reg_rst_n = 1'b1;
    repeat (7) @(posedge clk);
    #1.3 rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    if (samples == 0)
      $display("FAIL: no samples");
    else if (unknown != 0)
      $display("FAIL: %0d of %0d samples of burst_ready, sym_valid and csr_ack unknown", unknown, samples);
    else
      $display("PASS: burst_ready %b, sym_valid %b, csr_ack %b, no unknown in %0d samples", burst_ready, sym_valid,
               csr_ack, samples);
    $finish;
  end

endmodule
