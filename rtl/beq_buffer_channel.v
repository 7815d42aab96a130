module beq_buffer_channel #(
  parameter [1:0] CHANNEL = 2'd0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        access_valid,
  input  wire        access_write,
  input  wire [10:0] access_addr,
  input  wire [63:0] access_data,
  output wire [63:0] channel_data,
  output wire        channel_select
);

  wire [63:0] even_dout;
  wire [63:0] odd_dout;
  wire        even_select;
  wire        odd_select;

  beq_buffer_bank #(
    .BANK ({CHANNEL, 1'b0})
  ) u_bank_even (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_data  (access_data),
    .dout         (even_dout),
    .select       (even_select)
  );

  beq_buffer_bank #(
    .BANK ({CHANNEL, 1'b1})
  ) u_bank_odd (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_data  (access_data),
    .dout         (odd_dout),
    .select       (odd_select)
  );

  // A gated output register keeps the word of its last read, so both banks are
  // masked by their own select before the OR.
  assign channel_data = ({64{even_select}} & even_dout) | ({64{odd_select}} & odd_dout);
  assign channel_select = even_select | odd_select;

endmodule
