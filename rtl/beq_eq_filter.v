module beq_eq_filter (
  input  wire        clk,
  input  wire        enable,
  input  wire        first,
  input  wire        accumulate,
  input  wire [27:0] tap,
  input  wire        sample_load,
  input  wire [31:0] sample,
  output reg  [11:0] y_i,
  output reg  [11:0] y_q
);

  wire [33:0] sum_i;
  wire [33:0] carry_i;
  wire [33:0] sum_q;
  wire [33:0] carry_q;

  beq_complex_mult #(
    .A_WIDTH   (16),
    .B_WIDTH   (14),
    .WIDTH     (34),
    .CONJUGATE (0)
  ) u_mult (
    .clk      (clk),
    .enable   (enable),
    .a_load   (sample_load),
    .a_next_i (sample[31:16]),
    .a_next_q (sample[15:0]),
    .b_i      (tap[27:14]),
    .b_q      (tap[13:0]),
    .sum_i    (sum_i),
    .carry_i  (carry_i),
    .sum_q    (sum_q),
    .carry_q  (carry_q)
  );

  // carry-save accumulator, two 3:2 levels per part
  // The first product of a symbol starts from the rounding half instead of the old sum.
  reg  [33:0] total_sum_i;
  reg  [33:0] total_carry_i;
  reg  [33:0] total_sum_q;
  reg  [33:0] total_carry_q;
  wire [33:0] base_sum_i = accumulate ? total_sum_i : 34'd2048;
  wire [33:0] base_carry_i = accumulate ? total_carry_i : 34'd0;
  wire [33:0] base_sum_q = accumulate ? total_sum_q : 34'd2048;
  wire [33:0] base_carry_q = accumulate ? total_carry_q : 34'd0;

  wire [33:0] partial_i = sum_i ^ carry_i ^ base_sum_i;
  wire [33:0] partial_q = sum_q ^ carry_q ^ base_sum_q;
  wire [33:0] spill_i = (sum_i & carry_i) | (sum_i & base_sum_i) | (carry_i & base_sum_i);
  wire [33:0] spill_q = (sum_q & carry_q) | (sum_q & base_sum_q) | (carry_q & base_sum_q);
  wire [33:0] shifted_i = {spill_i[32:0], 1'b0};
  wire [33:0] shifted_q = {spill_q[32:0], 1'b0};
  wire [33:0] last_spill_i = (partial_i & shifted_i) | (partial_i & base_carry_i) | (shifted_i & base_carry_i);
  wire [33:0] last_spill_q = (partial_q & shifted_q) | (partial_q & base_carry_q) | (shifted_q & base_carry_q);

  always @(posedge clk) begin
    if (enable) begin
      total_sum_i <= partial_i ^ shifted_i ^ base_carry_i;
      total_sum_q <= partial_q ^ shifted_q ^ base_carry_q;
      total_carry_i <= {last_spill_i[32:0], 1'b0};
      total_carry_q <= {last_spill_q[32:0], 1'b0};
    end
  end

  // round and saturate to 12 bits, the rounding half was preloaded
  // The final add is split into carry-select blocks of at most twelve bits. Synthesis
  // turns a plain 34-bit add into a ripple chain that misses the cycle after placement.
  wire [12:0] bottom_i = {1'b0, total_sum_i[11:0]} + {1'b0, total_carry_i[11:0]};
  wire [12:0] bottom_q = {1'b0, total_sum_q[11:0]} + {1'b0, total_carry_q[11:0]};
  wire [11:0] middle_zero_i = {1'b0, total_sum_i[22:12]} + {1'b0, total_carry_i[22:12]};
  wire [11:0] middle_one_i = {1'b0, total_sum_i[22:12]} + {1'b0, total_carry_i[22:12]} + 12'd1;
  wire [11:0] middle_zero_q = {1'b0, total_sum_q[22:12]} + {1'b0, total_carry_q[22:12]};
  wire [11:0] middle_one_q = {1'b0, total_sum_q[22:12]} + {1'b0, total_carry_q[22:12]} + 12'd1;
  wire [10:0] top_zero_i = total_sum_i[33:23] + total_carry_i[33:23];
  wire [10:0] top_one_i = total_sum_i[33:23] + total_carry_i[33:23] + 11'd1;
  wire [10:0] top_zero_q = total_sum_q[33:23] + total_carry_q[33:23];
  wire [10:0] top_one_q = total_sum_q[33:23] + total_carry_q[33:23] + 11'd1;
  wire [11:0] middle_i = bottom_i[12] ? middle_one_i : middle_zero_i;
  wire [11:0] middle_q = bottom_q[12] ? middle_one_q : middle_zero_q;
  wire        top_carry_i = bottom_i[12] ? middle_one_i[11] : middle_zero_i[11];
  wire        top_carry_q = bottom_q[12] ? middle_one_q[11] : middle_zero_q[11];
  wire [10:0] top_i = top_carry_i ? top_one_i : top_zero_i;
  wire [10:0] top_q = top_carry_q ? top_one_q : top_zero_q;
  wire [21:0] scaled_i = {top_i, middle_i[10:0]};
  wire [21:0] scaled_q = {top_q, middle_q[10:0]};
  wire        over_i = (scaled_i[21:11] != {11{scaled_i[21]}});
  wire        over_q = (scaled_q[21:11] != {11{scaled_q[21]}});

  always @(posedge clk) begin
    if (enable && first) begin
      y_i <= over_i ? {scaled_i[21], {11{~scaled_i[21]}}} : scaled_i[11:0];
      y_q <= over_q ? {scaled_q[21], {11{~scaled_q[21]}}} : scaled_q[11:0];
    end
  end

endmodule
