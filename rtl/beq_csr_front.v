module beq_csr_front (
  input  wire        reg_clk,
  input  wire        reg_rst_n,

  input  wire        csr_req,
  input  wire        csr_we,
  input  wire [11:0] csr_addr,
  input  wire [31:0] csr_wdata,
  output reg         csr_ack,
  output reg  [31:0] csr_rdata,

  output reg         request_flag,
  output reg         hold_we,
  output reg  [11:0] hold_addr,
  output reg  [31:0] hold_wdata,
  input  wire        acknowledge_flag,
  input  wire        idle_flag,
  input  wire [31:0] read_data
);

  reg  request_q;

  wire acknowledge;
  wire idle;
  wire launch;

  beq_sync u_acknowledge_sync (
    .clk_i  (reg_clk),
    .rst_ni (reg_rst_n),
    .d_i    (acknowledge_flag),
    .q_o    (acknowledge)
  );

  // This synchronizer comes out of reset reading busy. After a short reg_rst_n pulse
  // the clk side may still finish an older access, and its acknowledge must not be
  // taken for the next request, so nothing is launched before the clk side reads idle.
  // A request cut short by the reset reaches the clk-side state within two clk cycles,
  // before the first idle sample after the reset, as long as clk is faster than reg_clk.
  beq_sync u_idle_sync (
    .clk_i  (reg_clk),
    .rst_ni (reg_rst_n),
    .d_i    (idle_flag),
    .q_o    (idle)
  );

  assign launch = request_q & ~request_flag & ~csr_ack & idle & ~acknowledge;

  // handshake
  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
      request_flag <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      request_q <= csr_req;
      if (launch) begin
        request_flag <= 1'b1;
      end else if (request_flag & acknowledge) begin
        request_flag <= 1'b0;
        csr_ack <= 1'b1;
      end else if (csr_ack & ~request_q) begin
        csr_ack <= 1'b0;
      end
    end
  end

  // holding registers
  always @(posedge reg_clk) begin
    if (launch) begin
      hold_we <= csr_we;
      hold_addr <= csr_addr;
      hold_wdata <= csr_wdata;
    end
    if (request_flag & acknowledge) begin
      csr_rdata <= read_data;
    end
  end

endmodule
