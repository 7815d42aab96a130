module beq_booth_mac (
  input  wire        clk,

  input  wire        clear,
  input  wire [43:0] init_value,
  input  wire        load,
  input  wire [23:0] multiplicand,
  input  wire [17:0] multiplier,
  input  wire        subtract,
  input  wire        step,

  output reg  [43:0] accumulator
);

  // radix-4 Booth, one digit a cycle from the low end
  reg [43:0] shifted;
  reg [17:0] digits;
  reg        previous;

  wire [2:0] triple = {digits[1:0], previous};
  wire       one = triple[1] ^ triple[0];
  wire       two = (triple == 3'b011) || (triple == 3'b100);
  wire       negative = triple[2] ^ subtract;
  wire       zero = !one && !two;

  wire [43:0] magnitude = two ? {shifted[42:0], 1'b0} : shifted;
  wire [43:0] addend = zero ? 44'd0 : (negative ? ~magnitude : magnitude);
  wire        carry = negative && !zero;

  always @(posedge clk) begin
    if (clear) begin
      accumulator <= init_value;
    end else if (step) begin
      accumulator <= accumulator + addend + carry;
    end

    if (load) begin
      shifted <= {{20{multiplicand[23]}}, multiplicand};
      digits <= multiplier;
      previous <= 1'b0;
    end else if (step) begin
      shifted <= {shifted[41:0], 2'b00};
      digits <= {{2{digits[17]}}, digits[17:2]};
      previous <= digits[1];
    end
  end

endmodule
