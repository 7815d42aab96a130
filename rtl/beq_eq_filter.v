module beq_eq_filter (
  input  wire        clk,
  input  wire        enable,
  input  wire        first,
  input  wire        accumulate,
  input  wire [27:0] tap,
  input  wire [31:0] sample,
  output reg  [11:0] y_i,
  output reg  [11:0] y_q
);

  wire [33:0] sum_i;
  wire [33:0] carry_i;
  wire [33:0] sum_q;
  wire [33:0] carry_q;

  beq_complex_mult #(
    .A_WIDTH   (14),
    .WIDTH     (34),
    .CONJUGATE (0)
  ) u_mult (
    .clk     (clk),
    .enable  (enable),
    .a_i     (tap[27:14]),
    .a_q     (tap[13:0]),
    .b_i     (sample[31:16]),
    .b_q     (sample[15:0]),
    .sum_i   (sum_i),
    .carry_i (carry_i),
    .sum_q   (sum_q),
    .carry_q (carry_q)
  );

  // accumulate in two parts so that no adder is wider than 22 bits. The low part keeps
  // the carries of its 16 terms and joins the high part in the output stage.
  reg  [15:0] low_i;
  reg  [15:0] low_q;
  reg  [21:0] high_i;
  reg  [21:0] high_q;
  wire [15:0] low_base_i = accumulate ? low_i : 16'd2048;
  wire [15:0] low_base_q = accumulate ? low_q : 16'd2048;
  wire [21:0] high_base_i = accumulate ? high_i : 22'd0;
  wire [21:0] high_base_q = accumulate ? high_q : 22'd0;

  always @(posedge clk) begin
    if (enable) begin
      low_i <= low_base_i + {4'd0, sum_i[11:0]} + {4'd0, carry_i[11:0]};
      low_q <= low_base_q + {4'd0, sum_q[11:0]} + {4'd0, carry_q[11:0]};
      high_i <= high_base_i + sum_i[33:12] + carry_i[33:12];
      high_q <= high_base_q + sum_q[33:12] + carry_q[33:12];
    end
  end

  // round and saturate to 12 bits, the rounding half was preloaded
  wire [21:0] scaled_i = high_i + {18'd0, low_i[15:12]};
  wire [21:0] scaled_q = high_q + {18'd0, low_q[15:12]};
  wire        over_i = (scaled_i[21:11] != {11{scaled_i[21]}});
  wire        over_q = (scaled_q[21:11] != {11{scaled_q[21]}});

  always @(posedge clk) begin
    if (enable && first) begin
      y_i <= over_i ? {scaled_i[21], {11{~scaled_i[21]}}} : scaled_i[11:0];
      y_q <= over_q ? {scaled_q[21], {11{~scaled_q[21]}}} : scaled_q[11:0];
    end
  end

endmodule
