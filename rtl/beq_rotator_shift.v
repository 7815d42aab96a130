module beq_rotator_shift #(
  parameter FOLD = 2,
  parameter STAGE = 0
) (
  input  wire        second,
  input  wire [23:0] value,
  output wire [23:0] term,
  output wire        half
);

  // iteration FOLD*STAGE, or the one after it in the second cycle of a folded stage
  localparam M = FOLD * STAGE;

  wire [23:0] term_first = $signed(value) >>> M;
  wire [23:0] term_second = $signed(value) >>> (M + 1);
  wire        half_first;

  generate
    if (M == 0) begin : g_exact
      assign half_first = 1'b0;
    end else begin : g_round
      assign half_first = value[M-1];
    end
  endgenerate

  assign term = second ? term_second : term_first;
  assign half = second ? value[M] : half_first;

endmodule
