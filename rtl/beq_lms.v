module beq_lms (
  input  wire               clk,
  input  wire               rst_n,
  input  wire [4:0]         enable,
  input  wire               issue,
  input  wire [3:0]         mu_shift,
  input  wire [12:0]        error_i,
  input  wire [12:0]        error_q,
  input  wire [31:0]        sample,
  output reg                step_valid,
  output reg  [18:0]        step_i,
  output reg  [18:0]        step_q
);

  wire [29:0] sum_i;
  wire [29:0] carry_i;
  wire [29:0] sum_q;
  wire [29:0] carry_q;

  // the sample takes the Booth side, and CONJUGATE gives error * conj(sample)
  // enable copies: digits and flags, real products, imaginary products, gradient, step
  beq_complex_mult #(
    .A_WIDTH   (16),
    .B_WIDTH   (14),
    .WIDTH     (30),
    .CONJUGATE (1)
  ) u_mult (
    .clk              (clk),
    .enable_real      (enable[1]),
    .enable_imaginary (enable[2]),
    .a_load           (enable[0]),
    .a_next_i         (sample[31:16]),
    .a_next_q         (sample[15:0]),
    .b_i              ({error_i[12], error_i}),
    .b_q              ({error_q[12], error_q}),
    .cross_i          ({error_i[12], error_i}),
    .cross_q          ({error_q[12], error_q}),
    .sum_i            (sum_i),
    .carry_i          (carry_i),
    .sum_q            (sum_q),
    .carry_q          (carry_q)
  );

  reg [29:0] gradient_i;
  reg [29:0] gradient_q;

  always @(posedge clk) begin
    if (enable[3]) begin
      gradient_i <= sum_i + carry_i;
      gradient_q <= sum_q + carry_q;
    end
  end

  reg product_valid;
  reg gradient_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      gradient_valid <= 1'b0;
      step_valid <= 1'b0;
    end else if (enable[0]) begin
      product_valid <= issue;
      gradient_valid <= product_valid;
      step_valid <= gradient_valid;
    end
  end

  // shift by mu_shift + 11, the last bit of the rounding shift is taken in the tap adder
  wire signed [18:0] coarse_i = gradient_i[29:11];
  wire signed [18:0] coarse_q = gradient_q[29:11];

  always @(posedge clk) begin
    if (enable[4]) begin
      step_i <= coarse_i >>> mu_shift;
      step_q <= coarse_q >>> mu_shift;
    end
  end

endmodule
