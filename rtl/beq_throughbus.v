module beq_throughbus (
  input  wire         clk,
  input  wire [127:0] cc_in_data,
  input  wire         cc_in_valid,
  output wire [127:0] cc_out_data,
  output wire         cc_out_valid
);

  reg [127:0] stage_west_q;
  reg         stage_west_valid_q;
  reg [127:0] stage_east_q;
  reg         stage_east_valid_q;

  // No reset here, so that a reset of this block never drops a word of the neighbour's stream.
  always @(posedge clk) begin
    stage_west_q <= cc_in_data;
    stage_west_valid_q <= cc_in_valid;
  end

  always @(posedge clk) begin
    stage_east_q <= stage_west_q;
    stage_east_valid_q <= stage_west_valid_q;
  end

  assign cc_out_data = stage_east_q;
  assign cc_out_valid = stage_east_valid_q;

endmodule
