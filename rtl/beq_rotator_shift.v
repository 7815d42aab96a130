module beq_rotator_shift #(
  parameter FOLD = 2,
  parameter STAGE = 0,
  parameter COPIES = 1
) (
  input  wire [COPIES-1:0] second,
  input  wire [23:0]       value,
  output wire [23:0]       term,
  output wire              half
);

  // iteration FOLD*STAGE, or the one after it in the second cycle of a folded stage
  localparam M = FOLD * STAGE;

  // the 23 - M term bits that differ between the iterations and the rounding bit are shared
  // out evenly over the copies of the select, about eight to a copy
  localparam GROUP = (24 - M + COPIES - 1) / COPIES;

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

  genvar k;
  generate
    for (k = 0; k < 24; k = k + 1) begin : g_term
      localparam SELECT = (k / GROUP < COPIES) ? k / GROUP : COPIES - 1;
      assign term[k] = second[SELECT] ? term_second[k] : term_first[k];
    end
  endgenerate

  localparam HALF_SELECT = ((23 - M) / GROUP < COPIES) ? (23 - M) / GROUP : COPIES - 1;

  assign half = second[HALF_SELECT] ? value[M] : half_first;

endmodule
