module beq_complex_mult #(
  parameter A_WIDTH = 14,
  parameter WIDTH = 34,
  parameter CONJUGATE = 0
) (
  input  wire               clk,
  input  wire               enable,
  input  wire [A_WIDTH-1:0] a_i,
  input  wire [A_WIDTH-1:0] a_q,
  input  wire [15:0]        b_i,
  input  wire [15:0]        b_q,
  output reg  [WIDTH-1:0]   sum_i,
  output reg  [WIDTH-1:0]   carry_i,
  output reg  [WIDTH-1:0]   sum_q,
  output reg  [WIDTH-1:0]   carry_q
);

  // radix-4 Booth digits of a, seven for up to 14 bits
  wire signed [13:0] wide_i = $signed(a_i);
  wire signed [13:0] wide_q = $signed(a_q);
  wire [14:0]        code_i = {wide_i, 1'b0};
  wire [14:0]        code_q = {wide_q, 1'b0};

  // partial product k of a * b (k = 0..6) is {~sign, 17 bits} at bit 2k plus a negate bit
  // at bit 2k. The real part sums ii and qq, the imaginary part iq and qi.
  localparam NEGATE_QQ = (CONJUGATE == 0) ? 1'b1 : 1'b0;
  localparam NEGATE_IQ = (CONJUGATE == 0) ? 1'b0 : 1'b1;

  wire [17:0] single_i = {{2{b_i[15]}}, b_i};
  wire [17:0] double_i = {b_i[15], b_i, 1'b0};
  wire [17:0] single_q = {{2{b_q[15]}}, b_q};
  wire [17:0] double_q = {b_q[15], b_q, 1'b0};

  wire [WIDTH-1:0] real_row [0:14];
  wire [WIDTH-1:0] imaginary_row [0:14];
  wire [6:0]       negative_ii;
  wire [6:0]       negative_qq;
  wire [6:0]       negative_iq;
  wire [6:0]       negative_qi;

  genvar k;

  generate
    for (k = 0; k < 7; k = k + 1) begin : digit
      wire [2:0]  bits_i = code_i[2*k +: 3];
      wire [2:0]  bits_q = code_q[2*k +: 3];
      wire        single_by_i = bits_i[1] ^ bits_i[0];
      wire        double_by_i = (bits_i == 3'b100) || (bits_i == 3'b011);
      wire        single_by_q = bits_q[1] ^ bits_q[0];
      wire        double_by_q = (bits_q == 3'b100) || (bits_q == 3'b011);

      assign negative_ii[k] = bits_i[2];
      assign negative_qq[k] = bits_q[2] ^ NEGATE_QQ;
      assign negative_iq[k] = bits_i[2] ^ NEGATE_IQ;
      assign negative_qi[k] = bits_q[2];

      wire [17:0] value_ii = (({18{single_by_i}} & single_i) | ({18{double_by_i}} & double_i)) ^ {18{negative_ii[k]}};
      wire [17:0] value_qq = (({18{single_by_q}} & single_q) | ({18{double_by_q}} & double_q)) ^ {18{negative_qq[k]}};
      wire [17:0] value_iq = (({18{single_by_i}} & single_q) | ({18{double_by_i}} & double_q)) ^ {18{negative_iq[k]}};
      wire [17:0] value_qi = (({18{single_by_q}} & single_i) | ({18{double_by_q}} & double_i)) ^ {18{negative_qi[k]}};

      wire [WIDTH-1:0] row_ii = {{(WIDTH-18){1'b0}}, ~value_ii[17], value_ii[16:0]} << (2*k);
      wire [WIDTH-1:0] row_qq = {{(WIDTH-18){1'b0}}, ~value_qq[17], value_qq[16:0]} << (2*k);
      wire [WIDTH-1:0] row_iq = {{(WIDTH-18){1'b0}}, ~value_iq[17], value_iq[16:0]} << (2*k);
      wire [WIDTH-1:0] row_qi = {{(WIDTH-18){1'b0}}, ~value_qi[17], value_qi[16:0]} << (2*k);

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

  // the constant row holds the sign corrections of both products and the two last negate bits
  localparam [63:0] CORRECTION = 64'd0 - ((((64'd1 << 14) - 64'd1) / 64'd3) << 18);

  wire [1:0] last_real = {1'b0, negative_ii[6]} + {1'b0, negative_qq[6]};
  wire [1:0] last_imaginary = {1'b0, negative_iq[6]} + {1'b0, negative_qi[6]};

  assign real_row[14] = CORRECTION[WIDTH-1:0] | {{(WIDTH-14){1'b0}}, last_real, 12'd0};
  assign imaginary_row[14] = CORRECTION[WIDTH-1:0] | {{(WIDTH-14){1'b0}}, last_imaginary, 12'd0};

  // each 3:2 compressor takes the three oldest rows of the queue and appends its sum and
  // carry, which brings fifteen rows to two in six levels
  wire [WIDTH-1:0] real_queue [0:40];
  wire [WIDTH-1:0] imaginary_queue [0:40];

  genvar n;

  generate
    for (n = 0; n < 15; n = n + 1) begin : load
      assign real_queue[n] = real_row[n];
      assign imaginary_queue[n] = imaginary_row[n];
    end

    for (n = 0; n < 13; n = n + 1) begin : compress
      wire [WIDTH-1:0] real_a = real_queue[3*n];
      wire [WIDTH-1:0] real_b = real_queue[3*n+1];
      wire [WIDTH-1:0] real_c = real_queue[3*n+2];
      wire [WIDTH-1:0] real_majority = (real_a & real_b) | (real_a & real_c) | (real_b & real_c);
      wire [WIDTH-1:0] imaginary_a = imaginary_queue[3*n];
      wire [WIDTH-1:0] imaginary_b = imaginary_queue[3*n+1];
      wire [WIDTH-1:0] imaginary_c = imaginary_queue[3*n+2];
      wire [WIDTH-1:0] imaginary_majority = (imaginary_a & imaginary_b) | (imaginary_a & imaginary_c) |
                                            (imaginary_b & imaginary_c);

      assign real_queue[15+2*n] = real_a ^ real_b ^ real_c;
      assign real_queue[16+2*n] = {real_majority[WIDTH-2:0], 1'b0};
      assign imaginary_queue[15+2*n] = imaginary_a ^ imaginary_b ^ imaginary_c;
      assign imaginary_queue[16+2*n] = {imaginary_majority[WIDTH-2:0], 1'b0};
    end
  endgenerate

  // carry-save result, the consumer does the final add
  always @(posedge clk) begin
    if (enable) begin
      sum_i <= real_queue[39];
      carry_i <= real_queue[40];
      sum_q <= imaginary_queue[39];
      carry_q <= imaginary_queue[40];
    end
  end

endmodule
