module beq_complex_mult #(
  parameter A_WIDTH = 16,
  parameter B_WIDTH = 14,
  parameter WIDTH = 34,
  parameter CONJUGATE = 0,
  parameter SUM_ONES = 0
) (
  input  wire               clk,
  input  wire               enable_real,
  input  wire               enable_imaginary,
  input  wire               a_load,
  input  wire [A_WIDTH-1:0] a_next_i,
  input  wire [A_WIDTH-1:0] a_next_q,
  input  wire [B_WIDTH-1:0] b_i,
  input  wire [B_WIDTH-1:0] b_q,
  input  wire [B_WIDTH-1:0] cross_i,
  input  wire [B_WIDTH-1:0] cross_q,
  output wire [WIDTH-1:0]   sum_i,
  output reg  [WIDTH-1:0]   carry_i,
  output wire [WIDTH-1:0]   sum_q,
  output reg  [WIDTH-1:0]   carry_q
);

  localparam DIGITS = A_WIDTH / 2;
  localparam ROW = B_WIDTH + 2;
  localparam ROWS = 2 * DIGITS + 1;

  // radix-4 Booth digits of a
  // The digits are encoded on the way into the operand register, so the wide select
  // fanout starts at a flop instead of behind the encoder.
  wire [A_WIDTH:0] next_code_i = {a_next_i, 1'b0};
  wire [A_WIDTH:0] next_code_q = {a_next_q, 1'b0};
  reg  [DIGITS-1:0] single_i;
  reg  [DIGITS-1:0] double_i;
  reg  [DIGITS-1:0] negative_i;
  reg  [DIGITS-1:0] single_q;
  reg  [DIGITS-1:0] double_q;
  reg  [DIGITS-1:0] negative_q;

  genvar k;

  generate
    for (k = 0; k < DIGITS; k = k + 1) begin : encode
      wire [2:0] bits_i = next_code_i[2*k +: 3];
      wire [2:0] bits_q = next_code_q[2*k +: 3];

      always @(posedge clk) begin
        if (a_load) begin
          single_i[k] <= bits_i[1] ^ bits_i[0];
          double_i[k] <= (bits_i == 3'b100) || (bits_i == 3'b011);
          negative_i[k] <= bits_i[2];
          single_q[k] <= bits_q[1] ^ bits_q[0];
          double_q[k] <= (bits_q == 3'b100) || (bits_q == 3'b011);
          negative_q[k] <= bits_q[2];
        end
      end
    end
  endgenerate

  // partial product k of a * b is {~sign, B_WIDTH+1 bits} at bit 2k plus a negate bit at
  // bit 2k. The real part sums ii and qq, the imaginary part iq and qi, and CONJUGATE
  // takes the conjugate of a. The imaginary rows take b from cross_i and cross_q, which
  // carry the same value as b_i and b_q from a register of their own.
  localparam NEGATE_QQ = (CONJUGATE == 0) ? 1'b1 : 1'b0;
  localparam NEGATE_QI = (CONJUGATE == 0) ? 1'b0 : 1'b1;

  wire [ROW-1:0] once_i = {{2{b_i[B_WIDTH-1]}}, b_i};
  wire [ROW-1:0] twice_i = {b_i[B_WIDTH-1], b_i, 1'b0};
  wire [ROW-1:0] once_q = {{2{b_q[B_WIDTH-1]}}, b_q};
  wire [ROW-1:0] twice_q = {b_q[B_WIDTH-1], b_q, 1'b0};
  wire [ROW-1:0] cross_once_i = {{2{cross_i[B_WIDTH-1]}}, cross_i};
  wire [ROW-1:0] cross_twice_i = {cross_i[B_WIDTH-1], cross_i, 1'b0};
  wire [ROW-1:0] cross_once_q = {{2{cross_q[B_WIDTH-1]}}, cross_q};
  wire [ROW-1:0] cross_twice_q = {cross_q[B_WIDTH-1], cross_q, 1'b0};

  wire [WIDTH-1:0] real_row [0:ROWS-1];
  wire [WIDTH-1:0] imaginary_row [0:ROWS-1];
  wire [DIGITS-1:0] negative_ii = negative_i;
  wire [DIGITS-1:0] negative_iq = negative_i;
  wire [DIGITS-1:0] negative_qq = negative_q ^ {DIGITS{NEGATE_QQ}};
  wire [DIGITS-1:0] negative_qi = negative_q ^ {DIGITS{NEGATE_QI}};

  generate
    for (k = 0; k < DIGITS; k = k + 1) begin : digit
      wire [ROW-1:0] value_ii = (({ROW{single_i[k]}} & once_i) | ({ROW{double_i[k]}} & twice_i)) ^ {ROW{negative_ii[k]}};
      wire [ROW-1:0] value_qq = (({ROW{single_q[k]}} & once_q) | ({ROW{double_q[k]}} & twice_q)) ^ {ROW{negative_qq[k]}};
      wire [ROW-1:0] value_iq = (({ROW{single_i[k]}} & cross_once_q) | ({ROW{double_i[k]}} & cross_twice_q)) ^
                                {ROW{negative_iq[k]}};
      wire [ROW-1:0] value_qi = (({ROW{single_q[k]}} & cross_once_i) | ({ROW{double_q[k]}} & cross_twice_i)) ^
                                {ROW{negative_qi[k]}};

      wire [WIDTH-1:0] row_ii = {{(WIDTH-ROW){1'b0}}, ~value_ii[ROW-1], value_ii[ROW-2:0]} << (2*k);
      wire [WIDTH-1:0] row_qq = {{(WIDTH-ROW){1'b0}}, ~value_qq[ROW-1], value_qq[ROW-2:0]} << (2*k);
      wire [WIDTH-1:0] row_iq = {{(WIDTH-ROW){1'b0}}, ~value_iq[ROW-1], value_iq[ROW-2:0]} << (2*k);
      wire [WIDTH-1:0] row_qi = {{(WIDTH-ROW){1'b0}}, ~value_qi[ROW-1], value_qi[ROW-2:0]} << (2*k);

      // the negate bit of the digit before goes into the free bit below this row
      if (k == 0) begin : lowest
        assign real_row[0] = row_ii;
        assign real_row[1] = row_qq;
        assign imaginary_row[0] = row_iq;
        assign imaginary_row[1] = row_qi;
      end else begin : higher
        assign real_row[2*k] = row_ii | ({{(WIDTH-1){1'b0}}, negative_ii[k-1]} << (2*k-2));
        assign real_row[2*k+1] = row_qq | ({{(WIDTH-1){1'b0}}, negative_qq[k-1]} << (2*k-2));
        assign imaginary_row[2*k] = row_iq | ({{(WIDTH-1){1'b0}}, negative_iq[k-1]} << (2*k-2));
        assign imaginary_row[2*k+1] = row_qi | ({{(WIDTH-1){1'b0}}, negative_qi[k-1]} << (2*k-2));
      end
    end
  endgenerate

  // the constant row holds the sign corrections of both products and the two last negate
  // bits, which sit below the lowest correction bit because 2 * DIGITS < ROW + 2
  localparam [63:0] CORRECTION = 64'd0 - ((((64'd1 << (2*DIGITS)) - 64'd1) / 64'd3) << ROW);

  wire [1:0] last_real = {1'b0, negative_ii[DIGITS-1]} + {1'b0, negative_qq[DIGITS-1]};
  wire [1:0] last_imaginary = {1'b0, negative_iq[DIGITS-1]} + {1'b0, negative_qi[DIGITS-1]};

  assign real_row[ROWS-1] = CORRECTION[WIDTH-1:0] | ({{(WIDTH-2){1'b0}}, last_real} << (2*DIGITS-2));
  assign imaginary_row[ROWS-1] = CORRECTION[WIDTH-1:0] | ({{(WIDTH-2){1'b0}}, last_imaginary} << (2*DIGITS-2));

  // each 3:2 compressor takes the three oldest rows of the queue and appends its sum and
  // carry, so the queue ends in two rows
  localparam QUEUE = 3 * ROWS - 4;

  wire [WIDTH-1:0] real_queue [0:QUEUE-1];
  wire [WIDTH-1:0] imaginary_queue [0:QUEUE-1];

  genvar n;

  generate
    for (n = 0; n < ROWS; n = n + 1) begin : load
      assign real_queue[n] = real_row[n];
      assign imaginary_queue[n] = imaginary_row[n];
    end

    for (n = 0; n < ROWS - 2; n = n + 1) begin : compress
      wire [WIDTH-1:0] real_a = real_queue[3*n];
      wire [WIDTH-1:0] real_b = real_queue[3*n+1];
      wire [WIDTH-1:0] real_c = real_queue[3*n+2];
      wire [WIDTH-1:0] real_majority = (real_a & real_b) | (real_a & real_c) | (real_b & real_c);
      wire [WIDTH-1:0] imaginary_a = imaginary_queue[3*n];
      wire [WIDTH-1:0] imaginary_b = imaginary_queue[3*n+1];
      wire [WIDTH-1:0] imaginary_c = imaginary_queue[3*n+2];
      wire [WIDTH-1:0] imaginary_majority = (imaginary_a & imaginary_b) | (imaginary_a & imaginary_c) |
                                            (imaginary_b & imaginary_c);

      assign real_queue[ROWS+2*n] = real_a ^ real_b ^ real_c;
      assign real_queue[ROWS+2*n+1] = {real_majority[WIDTH-2:0], 1'b0};
      assign imaginary_queue[ROWS+2*n] = imaginary_a ^ imaginary_b ^ imaginary_c;
      assign imaginary_queue[ROWS+2*n+1] = {imaginary_majority[WIDTH-2:0], 1'b0};
    end
  endgenerate

  // carry-save result, the consumer does the final add
  // The top SUM_ONES bits of the sum row are one after every product, whatever the
  // operands, so they are driven as constants and not held in flops. make sum-constant
  // proves this for the filter's widths on the fully registered form (SUM_ONES = 0).
  localparam HELD = WIDTH - SUM_ONES;

  wire [WIDTH-1:0] real_sum = real_queue[QUEUE-2];
  wire [WIDTH-1:0] imaginary_sum = imaginary_queue[QUEUE-2];
  reg  [HELD-1:0]  sum_held_i;
  reg  [HELD-1:0]  sum_held_q;

  always @(posedge clk) begin
    if (enable_real) begin
      sum_held_i <= real_sum[HELD-1:0];
      carry_i <= real_queue[QUEUE-1];
    end
    if (enable_imaginary) begin
      sum_held_q <= imaginary_sum[HELD-1:0];
      carry_q <= imaginary_queue[QUEUE-1];
    end
  end

  generate
    if (SUM_ONES > 0) begin : ones
      assign sum_i = {{SUM_ONES{1'b1}}, sum_held_i};
      assign sum_q = {{SUM_ONES{1'b1}}, sum_held_q};

      // dropped sum bits
      always @(posedge clk) begin
        if (enable_real) begin
          assert (&real_sum[WIDTH-1:HELD]);
        end
        if (enable_imaginary) begin
          assert (&imaginary_sum[WIDTH-1:HELD]);
        end
      end
    end else begin : held
      assign sum_i = sum_held_i;
      assign sum_q = sum_held_q;
    end
  endgenerate

endmodule
