module beq_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        wr_en,
  input  wire [10:0] wr_addr,
  input  wire [63:0] wr_data,
  input  wire        eq_rd_en,
  input  wire [10:0] eq_rd_addr,
  input  wire        sv_rd_en,
  input  wire [10:0] sv_rd_addr,
  output wire [2:0]  frame_phase,
  output wire [63:0] rd_data,
  output wire        eq_rd_valid,
  output wire        sv_rd_valid,
  output wire [3:0]  latency_cycles,
  output wire        latency_valid
);

  reg  [2:0]  phase_q;
  reg  [2:0]  eq_track_q;
  reg  [2:0]  sv_track_q;
  reg         eq_valid_q;
  reg         sv_valid_q;
  reg  [63:0] rd_data_q;
  reg         clear_q;
  reg         latency_run_q;
  reg  [3:0]  latency_count_q;
  reg  [3:0]  latency_cycles_q;
  reg         latency_valid_q;

  wire        write_access;
  wire        eq_access;
  wire        sv_access;
  wire        access_valid;
  wire [10:0] access_addr;
  wire [63:0] channel0_data;
  wire [63:0] channel1_data;
  wire [63:0] channel2_data;
  wire [63:0] channel3_data;
  wire        channel0_select;
  wire        channel1_select;
  wire        channel2_select;
  wire        channel3_select;
  wire        read_returns;
  wire        eq_arrives;
  wire        count_full;
  wire        select_load;
  wire        select_clk;

  // access frame
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 3'd0;
    end else begin
      phase_q <= phase_q + 3'd1;
    end
  end

  assign frame_phase = phase_q;

  // slot multiplexing
  assign write_access = wr_en & (phase_q[2:1] == 2'b00);
  assign eq_access = eq_rd_en & (phase_q == 3'd2);
  assign sv_access = sv_rd_en & phase_q[2] & ~phase_q[0];
  assign access_valid = write_access | eq_access | sv_access;
  assign access_addr = phase_q[2] ? sv_rd_addr : (phase_q[1] ? eq_rd_addr : wr_addr);

  // channels
  beq_buffer_channel #(
    .CHANNEL (2'd0)
  ) u_channel_0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (write_access),
    .access_addr    (access_addr),
    .access_data    (wr_data),
    .channel_data   (channel0_data),
    .channel_select (channel0_select)
  );

  beq_buffer_channel #(
    .CHANNEL (2'd1)
  ) u_channel_1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (write_access),
    .access_addr    (access_addr),
    .access_data    (wr_data),
    .channel_data   (channel1_data),
    .channel_select (channel1_select)
  );

  beq_buffer_channel #(
    .CHANNEL (2'd2)
  ) u_channel_2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (write_access),
    .access_addr    (access_addr),
    .access_data    (wr_data),
    .channel_data   (channel2_data),
    .channel_select (channel2_select)
  );

  beq_buffer_channel #(
    .CHANNEL (2'd3)
  ) u_channel_3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (write_access),
    .access_addr    (access_addr),
    .access_data    (wr_data),
    .channel_data   (channel3_data),
    .channel_select (channel3_select)
  );

  // requester of each read in flight
  assign read_returns = channel0_select | channel1_select | channel2_select | channel3_select;

  // select register
  // The OR of the channels is zero unless a read returns, so the register loads on a
  // return and on the cycle after it, which clears it as the free-running load did.
  // clear_q is set by reset, so the register is also cleared during and after reset.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b1;
    end else begin
      clear_q <= read_returns;
    end
  end

  assign select_load = read_returns | clear_q;

  beq_clock_gate u_select_gate (
    .clk_i         (clk),
    .enable_i      (select_load),
    .test_enable_i (scan_en),
    .gclk_o        (select_clk)
  );

  always @(posedge select_clk) begin
    rd_data_q <= channel0_data | channel1_data | channel2_data | channel3_data;
  end

  assign rd_data = rd_data_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_track_q <= 3'd0;
      sv_track_q <= 3'd0;
      eq_valid_q <= 1'b0;
      sv_valid_q <= 1'b0;
    end else begin
      eq_track_q <= {eq_track_q[1:0], eq_access};
      sv_track_q <= {sv_track_q[1:0], sv_access};
      eq_valid_q <= eq_track_q[2] & read_returns;
      sv_valid_q <= sv_track_q[2] & read_returns;
    end
  end

  assign eq_rd_valid = eq_valid_q;
  assign sv_rd_valid = sv_valid_q;

  // read latency monitor
  assign eq_arrives = latency_run_q & eq_valid_q;
  assign count_full = &latency_count_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_run_q <= 1'b0;
      latency_count_q <= 4'd0;
      latency_cycles_q <= 4'd0;
      latency_valid_q <= 1'b0;
    end else begin
      latency_valid_q <= eq_arrives;
      if (eq_arrives) begin
        // the consumer's input register loads at this same edge
        latency_cycles_q <= count_full ? latency_count_q : latency_count_q + 4'd1;
      end
      if (eq_access) begin
        latency_run_q <= 1'b1;
        latency_count_q <= 4'd1;
      end else if (eq_valid_q) begin
        latency_run_q <= 1'b0;
      end else if (latency_run_q & ~count_full) begin
        latency_count_q <= latency_count_q + 4'd1;
      end
    end
  end

  assign latency_cycles = latency_cycles_q;
  assign latency_valid = latency_valid_q;

endmodule
