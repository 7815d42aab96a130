module beq_reset_sync (
  input  wire clk_i,
  input  wire arst_ni,
  input  wire test_mode_i,
  output wire rst_no
);

  reg stage1_q;
  reg stage2_q;

  always @(posedge clk_i or negedge arst_ni) begin
    if (!arst_ni) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // scan test drives the reset straight from the pin so that shift never resets flops
  assign rst_no = test_mode_i ? arst_ni : stage2_q;

endmodule
