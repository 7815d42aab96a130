`timescale 1ns / 1ps

module beq_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 16384;
  localparam int SCRIPT_DEPTH = 4096;
  localparam int MAX_ERRORS = 10;
  localparam int STALL_LIMIT = 200000;
  localparam int CYCLE_LIMIT = 1500000;
  localparam int ACK_LIMIT = 2000;
  localparam int FINISH_GRACE = 64;

  localparam logic [3:0] STIM_SAMPLE = 4'd0;
  localparam logic [3:0] STIM_PAUSE = 4'd1;
  localparam logic [3:0] STIM_SEGMENT = 4'd2;
  localparam logic [3:0] STIM_GATE = 4'd3;
  localparam logic [3:0] STIM_END = 4'd15;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READ_EITHER = 8'h03;
  localparam logic [7:0] OP_READ_SAME = 8'h04;
  localparam logic [7:0] OP_READ_RANGE = 8'h05;
  localparam logic [7:0] OP_READ_NONZERO = 8'h06;
  localparam logic [7:0] OP_READ_NEAR = 8'h07;
  localparam logic [7:0] OP_WAIT_SAMPLES = 8'h10;
  localparam logic [7:0] OP_WAIT_SYMBOLS = 8'h11;
  localparam logic [7:0] OP_WAIT_REG = 8'h12;
  localparam logic [7:0] OP_WAIT_DONE = 8'h13;
  localparam logic [7:0] OP_GATE = 8'h14;
  localparam logic [7:0] OP_WAIT_READY_LOW = 8'h15;
  localparam logic [7:0] OP_REPEAT = 8'h16;
  localparam logic [7:0] OP_SYM_STALL = 8'h20;
  localparam logic [7:0] OP_SYM_MODE = 8'h21;
  localparam logic [7:0] OP_CLK_RESET = 8'h30;
  localparam logic [7:0] OP_REG_RESET = 8'h31;
  localparam logic [7:0] OP_FIGURES = 8'h40;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam logic [11:0] ADDR_LATENCY_MAX = 12'h007;
  localparam logic [11:0] ADDR_SOLVE_MAX = 12'h008;

  // clocks and resets
  real period_ns = 7.35;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // design ports
  logic burst_valid = 1'b0;
  logic [15:0] burst_i = '0;
  logic [15:0] burst_q = '0;
  logic burst_sob = 1'b0;
  logic [6:0] burst_carrier = '0;
  logic [9:0] burst_length = '0;
  logic burst_mod = 1'b0;
  wire burst_ready;
  wire sym_valid;
  logic sym_ready = 1'b0;
  wire [11:0] sym_i;
  wire [11:0] sym_q;
  wire [6:0] sym_carrier;
  wire sym_mod;
  wire sym_last;
  logic [127:0] cc_in_data = '0;
  logic cc_in_valid = 1'b0;
  wire [127:0] cc_out_data;
  wire cc_out_valid;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire [7:0] scan_out;

  beq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .burst_valid   (burst_valid),
    .burst_ready   (burst_ready),
    .burst_i       (burst_i),
    .burst_q       (burst_q),
    .burst_sob     (burst_sob),
    .burst_carrier (burst_carrier),
    .burst_length  (burst_length),
    .burst_mod     (burst_mod),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .sym_carrier   (sym_carrier),
    .sym_mod       (sym_mod),
    .sym_last      (sym_last),
    .cc_in_data    (cc_in_data),
    .cc_in_valid   (cc_in_valid),
    .cc_out_data   (cc_out_data),
    .cc_out_valid  (cc_out_valid),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata)
  );

  // cases
  string test_name = "";
  logic [63:0] stim [0:STIM_DEPTH-1];
  logic [63:0] expected [0:EXPECT_DEPTH-1];
  logic [159:0] script [0:SCRIPT_DEPTH-1];

  int errors = 0;
  bit finishing = 1'b0;

  task automatic report_error(input string message);
    errors++;
    $display("BENCH FAIL %s at %0.1f ns: %s", test_name, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // shared state of the clk-side and register-side processes
  int cycle = 0;
  int sptr = 0;
  int eptr = 0;
  int gate_count = 0;
  int resets_seen = 0;
  int stall_request = 0;
  int sym_mode = 0;
  bit source_done = 1'b0;
  bit running = 1'b0;
  int samples_accepted = 0;
  int first_accept_cycle = -1;
  int last_accept_cycle = -1;
  int ready_low_cycles = 0;
  bit ready_low_now = 1'b0;
  bit ready_low_bad = 1'b0;
  int ready_low_stretches = 0;
  int symbols_checked = 0;
  int through_words = 0;
  int last_progress = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.35;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #10.0;
      reg_clk = ~reg_clk;
    end
  end

  // case files
  initial begin
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = {STIM_END, 60'd0};
    for (int i = 0; i < EXPECT_DEPTH; i++) expected[i] = {4'hF, 60'd0};
    for (int i = 0; i < SCRIPT_DEPTH; i++) script[i] = {OP_END, 152'd0};
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    $readmemh({"tests/cases/", test_name, "_stim.hex"}, stim);
    $readmemh({"tests/cases/", test_name, "_expect.hex"}, expected);
    $readmemh({"tests/cases/", test_name, "_script.hex"}, script);
  end

  // clk side: source, sink, through-bus and reset checks
  logic [127:0] cc_sent_data [0:1];
  logic cc_sent_valid [0:1];
  int cc_history = 0;
  logic [31:0] cc_random = 32'h1234_5679;
  logic [31:0] sym_random = 32'h0BEE_F00D;

  int last_offer = -100;
  int pause_left = 0;
  bit pause_started = 1'b0;
  bit burst_complete = 1'b1;
  int in_flight = 0;
  int finish_due [$];
  int cut_cycles [$];
  int passes_due = 0;
  bit cut_pending = 1'b0;
  bit ready_seen = 1'b0;
  int stall_left = 0;
  bit rst_previous = 1'b0;
  int burst_base = 0;

  function automatic int segment_start(input int from, input int segment);
    int index;
    index = from;
    while (expected[index][63:60] != 4'hF && int'(expected[index][59:56]) < segment) index++;
    return index;
  endfunction

  function automatic int marker_after(input int from, input int segment);
    int index;
    index = from;
    while (!(stim[index][63:60] == STIM_SEGMENT && int'(stim[index][31:0]) == segment)
           && stim[index][63:60] != STIM_END) index++;
    return index;
  endfunction

  task automatic through_bus_step();
    logic [127:0] data;
    if (cc_history >= 2) begin
      if (cc_out_valid !== cc_sent_valid[1]) begin
        report_error($sformatf("cc_out_valid %0b, sent %0b two cycles before", cc_out_valid, cc_sent_valid[1]));
      end else if (cc_out_data !== cc_sent_data[1]) begin
        report_error($sformatf("cc_out_data %h, sent %h two cycles before", cc_out_data, cc_sent_data[1]));
      end else begin
        through_words++;
      end
    end
    for (int w = 0; w < 4; w++) begin
      cc_random = next_random(cc_random);
      data[32*w +: 32] = cc_random;
    end
    cc_random = next_random(cc_random);
    cc_in_data = data;
    cc_in_valid = cc_random[7:0] >= 8'd24;
    cc_sent_data[1] = cc_sent_data[0];
    cc_sent_valid[1] = cc_sent_valid[0];
    cc_sent_data[0] = cc_in_data;
    cc_sent_valid[0] = cc_in_valid;
    if (cc_history < 2) cc_history++;
  endtask

  task automatic clk_reset_event();
    resets_seen++;
    eptr = segment_start(eptr, resets_seen);
    sptr = marker_after(sptr, resets_seen);
    if (stim[sptr][63:60] == STIM_SEGMENT) sptr++;
    burst_valid = 1'b0;
    burst_sob = 1'b0;
    pause_left = 0;
    pause_started = 1'b0;
    burst_complete = 1'b1;
    in_flight = 0;
    finish_due.delete();
    cut_cycles.delete();
    passes_due = 0;
    cut_pending = 1'b0;
    ready_seen = 1'b0;
  endtask

  task automatic source_step();
    logic [63:0] word;
    burst_valid = 1'b0;
    burst_sob = 1'b0;
    if (!rst_n || !running) return;
    forever begin
      word = stim[sptr];
      case (word[63:60])
        STIM_PAUSE: begin
          if (!pause_started) begin
            pause_started = 1'b1;
            pause_left = int'(word[31:0]);
          end
          if (pause_left > 0) begin
            pause_left--;
            return;
          end
          pause_started = 1'b0;
          sptr++;
        end
        STIM_GATE: begin
          if (gate_count < int'(word[31:0])) return;
          sptr++;
        end
        STIM_SEGMENT: begin
          if (resets_seen < int'(word[31:0])) return;
          sptr++;
        end
        STIM_END: begin
          source_done = 1'b1;
          return;
        end
        default: break;
      endcase
    end

    // one sample in four cycles, held until taken
    if (cycle - last_offer < 4) return;
    burst_valid = 1'b1;
    burst_sob = word[56];
    burst_mod = word[57];
    burst_carrier = word[54:48];
    burst_length = word[41:32];
    burst_i = word[31:16];
    burst_q = word[15:0];
    if (burst_ready) begin
      last_offer = cycle;
      samples_accepted++;
      if (first_accept_cycle < 0) first_accept_cycle = cycle;
      last_accept_cycle = cycle;
      last_progress = cycle;
      // bit 59 marks a complete burst, 55 a truncated one without symbols and 47 a late truncation
      if (word[56]) begin
        if (cut_pending) cut_cycles.push_back(cycle);
        cut_pending = word[55];
        burst_complete = !(word[59] || word[55] || word[47]);
        if (word[59] || word[55] || word[47]) in_flight++;
      end
      if (word[58]) burst_complete = 1'b1;
      sptr++;
    end
  endtask

  task automatic sink_step();
    logic [63:0] word;
    logic [11:0] want_i;
    logic [11:0] want_q;
    string got;
    string want;
    if (stall_request > 0) begin
      stall_left = stall_request;
      stall_request = 0;
    end
    if (stall_left > 0) begin
      stall_left--;
      sym_ready = 1'b0;
    end else if (sym_mode == 1) begin
      sym_random = next_random(sym_random);
      sym_ready = sym_random[1:0] != 2'b00;
    end else begin
      sym_ready = 1'b1;
    end

    if (!(sym_valid && sym_ready)) return;
    last_progress = cycle;
    word = expected[eptr];
    if (word[63:60] == 4'hF) begin
      report_error($sformatf("unexpected symbol (%0d, %0d) carrier %0d after the last expected one",
                             $signed(sym_i), $signed(sym_q), sym_carrier));
      return;
    end
    if (eptr == 0 || expected[eptr-1][55:48] != word[55:48] || expected[eptr-1][59:56] != word[59:56]) begin
      burst_base = eptr;
    end
    want_i = word[27:16];
    want_q = word[11:0];
    if (sym_i !== want_i || sym_q !== want_q || sym_carrier !== word[46:40] || sym_mod !== word[36]
        || sym_last !== word[32]) begin
      got = $sformatf("(%0d, %0d) carrier %0d mod %0b last %0b", $signed(sym_i), $signed(sym_q), sym_carrier,
                      sym_mod, sym_last);
      want = $sformatf("(%0d, %0d) carrier %0d mod %0b last %0b", $signed(want_i), $signed(want_q), word[46:40],
                       word[36], word[32]);
      report_error($sformatf("burst %0d symbol %0d: got %s, expected %s", word[55:48], 32 + eptr - burst_base,
                             got, want));
    end
    symbols_checked++;
    // a truncated burst leaves the count when the equalizer passes it, which is never before its cut
    if (word[32]) begin
      finish_due.push_back(cycle + FINISH_GRACE);
      passes_due += int'(word[39:37]);
    end
    eptr++;
  endtask

  task automatic ready_step();
    while (passes_due > 0 && cut_cycles.size() > 0) begin
      void'(cut_cycles.pop_front());
      finish_due.push_back(cycle + FINISH_GRACE);
      passes_due--;
    end
    while (finish_due.size() > 0 && finish_due[0] <= cycle) begin
      void'(finish_due.pop_front());
      if (in_flight > 0) in_flight--;
    end
    if (!rst_n) begin
      if (cycle > 2 && (burst_ready !== 1'b0 || sym_valid !== 1'b0)) begin
        report_error($sformatf("burst_ready %0b sym_valid %0b while rst_n is asserted", burst_ready, sym_valid));
      end
      return;
    end
    ready_low_now = 1'b0;
    if (!running) return;
    if (burst_ready) begin
      ready_seen = 1'b1;
      ready_low_bad = 1'b0;
    end else if (ready_seen) begin
      ready_low_now = 1'b1;
      ready_low_cycles++;
      // low is allowed between bursts with three in flight, and in mid-burst only with four, which
      // takes a truncation; one report for each stretch of unexpected low cycles
      if (!(in_flight >= 3 && burst_complete) && in_flight < 4 && !ready_low_bad) begin
        ready_low_bad = 1'b1;
        ready_low_stretches++;
        if (ready_low_stretches <= 3) begin
          report_error($sformatf("burst_ready low with %0d bursts in flight (complete %0b) at stim word %0d",
                                 in_flight, burst_complete, sptr));
        end
      end
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    through_bus_step();
    if (rst_previous && !rst_n && running) clk_reset_event();
    rst_previous = rst_n;
    ready_step();
    source_step();
    sink_step();
    if (cycle - last_progress > STALL_LIMIT || cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d, %0d samples taken, symbol %0d of the expected stream",
               test_name, cycle, samples_accepted, eptr);
      $finish;
    end
  end

  // register side: host checks
  bit ack_previous = 1'b0;
  bit req_at_edge = 1'b0;
  int clk_reset_reg_cycles = 0;

  always @(posedge reg_clk) req_at_edge = csr_req;

  always @(negedge reg_clk) begin
    if (!reg_rst_n && csr_ack !== 1'b0) report_error("csr_ack high while reg_rst_n is asserted");
    if (rst_n) clk_reset_reg_cycles = 0;
    else clk_reset_reg_cycles++;
    if (running && csr_ack && !ack_previous) begin
      if (!req_at_edge) report_error("csr_ack rose with no request");
      if (clk_reset_reg_cycles > 4) report_error("csr_ack rose while rst_n is asserted");
    end
    ack_previous = csr_ack;
  end

  // register side: host accesses
  bit host_abort = 1'b0;
  logic [31:0] last_value = '0;

  task automatic csr_start(input logic write, input logic [11:0] addr, input logic [31:0] data);
    csr_we = write;
    csr_addr = addr;
    csr_wdata = data;
    csr_req = 1'b1;
  endtask

  task automatic csr_finish(output logic [31:0] data, output bit done);
    int waited;
    done = 1'b0;
    data = '0;
    waited = 0;
    forever begin
      @(negedge reg_clk or posedge host_abort);
      if (host_abort) return;
      if (csr_ack) break;
      waited++;
      if (waited > ACK_LIMIT) begin
        report_error($sformatf("no csr_ack for address %h", csr_addr));
        csr_req = 1'b0;
        return;
      end
    end
    data = csr_rdata;
    last_progress = cycle;
    csr_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge reg_clk or posedge host_abort);
      if (host_abort) return;
      if (!csr_ack) break;
      waited++;
      if (waited > ACK_LIMIT) begin
        report_error($sformatf("csr_ack stays high for address %h", csr_addr));
        return;
      end
    end
    done = 1'b1;
  endtask

  task automatic csr_access(input logic write, input logic [11:0] addr, input logic [31:0] data_in,
                            output logic [31:0] data_out);
    bit done;
    @(negedge reg_clk);
    csr_start(write, addr, data_in);
    csr_finish(data_out, done);
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] want,
                            input logic [31:0] mask);
    if ((value & mask) !== (want & mask)) begin
      report_error($sformatf("read of %h gave %h, expected %h under mask %h", addr, value, want, mask));
    end
  endtask

  task automatic clk_reset_step(input logic [23:0] field, input logic [31:0] data, input logic [31:0] want,
                                input logic [31:0] delay_ps, input logic [31:0] width_ps);
    logic [31:0] value;
    bit done;
    if (field[17]) begin
      #(real'(delay_ps) / 1000.0);
      rst_n = 1'b0;
      #(real'(width_ps) / 1000.0);
      rst_n = 1'b1;
      return;
    end
    @(negedge reg_clk);
    csr_start(field[16], field[11:0], data);
    fork
      begin
        #(real'(delay_ps) / 1000.0);
        rst_n = 1'b0;
        #(real'(width_ps) / 1000.0);
        rst_n = 1'b1;
      end
      csr_finish(value, done);
    join
    if (!done) report_error($sformatf("access to %h across a clk reset did not complete", field[11:0]));
    else if (!field[16]) check_read(field[11:0], value, want, 32'hFFFF_FFFF);
  endtask

  task automatic reg_reset_step(input logic [23:0] field, input logic [31:0] data, input logic [31:0] delay_ps,
                                input logic [31:0] width_ps);
    logic [31:0] value;
    bit done;
    @(negedge reg_clk);
    csr_start(field[16], field[11:0], data);
    fork
      begin
        #(real'(delay_ps) / 1000.0);
        reg_rst_n = 1'b0;
        csr_req = 1'b0;
        host_abort = 1'b1;
        #(real'(width_ps) / 1000.0);
        reg_rst_n = 1'b1;
      end
      csr_finish(value, done);
    join
    host_abort = 1'b0;
  endtask

  task automatic print_figures();
    logic [31:0] value;
    real rate;
    csr_access(1'b0, ADDR_LATENCY_MAX, '0, value);
    $display("FIGURE read_latency_cycles %0d", value[3:0]);
    csr_access(1'b0, ADDR_SOLVE_MAX, '0, value);
    $display("FIGURE solve_cycles %0d", value[15:0]);
    $display("FIGURE ready_low_cycles %0d", ready_low_cycles);
    rate = 0.0;
    if (samples_accepted > 1 && last_accept_cycle > first_accept_cycle) begin
      rate = real'(samples_accepted - 1) * 1000.0 / (real'(last_accept_cycle - first_accept_cycle) * period_ns);
    end
    $display("FIGURE sample_rate_msps %0.3f", rate);
  endtask

  task automatic finish_test();
    if (!source_done) report_error($sformatf("source stopped at stim word %0d", sptr));
    if (expected[eptr][63:60] != 4'hF) report_error($sformatf("symbol %0d of the expected stream never came", eptr));
    $display("beq_tb %s: %0d samples, %0d symbols checked, %0d through-bus words, %0d cycles, burst_ready low %0d cycles",
             test_name, samples_accepted, symbols_checked, through_words, cycle, ready_low_cycles);
    if (ready_low_stretches > 3) begin
      report_error($sformatf("burst_ready was low unexpectedly in %0d stretches", ready_low_stretches));
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
    forever @(negedge reg_clk);
  endtask

  initial begin
    logic [159:0] step;
    logic [7:0] op;
    logic [23:0] field;
    logic [11:0] addr;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] value;
    int pc;
    int loop_start;
    int loop_end;
    int loop_target;
    bit loop_samples;

    // both resets fall after time 0, so that the asynchronous clears see an edge
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #99.3;
    rst_n = 1'b1;
    #20.4;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    running = 1'b1;

    pc = 0;
    loop_end = -1;
    forever begin
      step = script[pc];
      op = step[159:152];
      field = step[151:128];
      addr = field[11:0];
      a = step[127:96];
      b = step[95:64];
      c = step[63:32];
      d = step[31:0];
      case (op)
        OP_WRITE: csr_access(1'b1, addr, a, value);
        OP_READ: begin
          csr_access(1'b0, addr, '0, value);
          check_read(addr, value, a, b);
          last_value = value;
        end
        OP_READ_EITHER: begin
          csr_access(1'b0, addr, '0, value);
          if (value !== a && value !== b) begin
            report_error($sformatf("read of %h gave %h, expected %h or %h", addr, value, a, b));
          end
          last_value = value;
        end
        OP_READ_SAME: begin
          csr_access(1'b0, addr, '0, value);
          check_read(addr, value, last_value, 32'hFFFF_FFFF);
        end
        OP_READ_NEAR: begin
          csr_access(1'b0, addr, '0, value);
          if (value > last_value + a || last_value > value + a) begin
            report_error($sformatf("read of %h gave %0d, expected within %0d of %0d", addr, value, a, last_value));
          end
        end
        OP_READ_RANGE: begin
          csr_access(1'b0, addr, '0, value);
          if (value < a || value > b) begin
            report_error($sformatf("read of %h gave %0d, expected %0d to %0d", addr, value, a, b));
          end
          last_value = value;
        end
        OP_READ_NONZERO: begin
          csr_access(1'b0, addr, '0, value);
          if ((value & b) == 0) report_error($sformatf("read of %h gave %h, expected nonzero under %h", addr, value, b));
        end
        OP_WAIT_SAMPLES: while (sptr < int'(a)) @(negedge reg_clk);
        OP_WAIT_SYMBOLS: while (eptr < int'(a)) @(negedge reg_clk);
        OP_WAIT_REG: repeat (int'(a)) @(negedge reg_clk);
        OP_WAIT_DONE: while (!source_done || expected[eptr][63:60] != 4'hF) @(negedge reg_clk);
        OP_GATE: gate_count++;
        OP_WAIT_READY_LOW: begin
          int waited;
          waited = 0;
          while (!ready_low_now && waited < int'(a)) begin
            @(negedge reg_clk);
            waited++;
          end
          if (!ready_low_now) report_error($sformatf("burst_ready did not drop within %0d reg_clk cycles", a));
        end
        OP_SYM_STALL: stall_request = int'(a);
        OP_SYM_MODE: sym_mode = int'(a);
        OP_CLK_RESET: clk_reset_step(field, a, b, c, d);
        OP_REG_RESET: reg_reset_step(field, a, c, d);
        OP_REPEAT: begin
          loop_start = pc + 1;
          loop_end = pc + int'(b);
          loop_target = int'(a);
          loop_samples = c[0];
        end
        OP_FIGURES: print_figures();
        OP_END: finish_test();
        default: begin
          report_error($sformatf("unknown script step %h", op));
          finish_test();
        end
      endcase

      // the steps after a repeat run again until the sample or symbol stream reaches its target
      if (pc == loop_end) begin
        if ((loop_samples ? sptr : eptr) < loop_target) pc = loop_start - 1;
        else loop_end = -1;
      end
      pc++;
    end
  end

endmodule
