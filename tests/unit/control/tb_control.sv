`timescale 1ps/1ps

module tb_control;

  localparam integer CLK_HALF = 3675;
  localparam integer REG_HALF = 10000;

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_COND_FRACTION = 12'h001;
  localparam [11:0] ADDR_COND_MIN = 12'h002;
  localparam [11:0] ADDR_STATUS = 12'h003;
  localparam [11:0] ADDR_BURST_COUNT = 12'h004;
  localparam [11:0] ADDR_ERROR_COUNT = 12'h005;
  localparam [11:0] ADDR_FLAG_COUNT = 12'h006;
  localparam [11:0] ADDR_LATENCY_MAX = 12'h007;
  localparam [11:0] ADDR_SOLVE_MAX = 12'h008;
  localparam [11:0] ADDR_SOLVE_LAST = 12'h009;
  localparam [11:0] ADDR_TAP_VALID = 12'h010;

  reg          clk = 1'b0;
  reg          reg_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          reg_rst_n = 1'b0;
  reg          burst_valid = 1'b0;
  reg  [15:0]  burst_i = 16'd0;
  reg  [15:0]  burst_q = 16'd0;
  reg          burst_sob = 1'b0;
  reg  [6:0]   burst_carrier = 7'd0;
  reg  [9:0]   burst_length = 10'd0;
  reg          burst_mod = 1'b0;
  reg          sym_ready = 1'b1;
  reg  [127:0] cc_in_data = 128'd0;
  reg          cc_in_valid = 1'b0;
  reg          csr_req = 1'b0;
  reg          csr_we = 1'b0;
  reg  [11:0]  csr_addr = 12'd0;
  reg  [31:0]  csr_wdata = 32'd0;

  wire         burst_ready;
  wire         sym_valid;
  wire [11:0]  sym_i;
  wire [11:0]  sym_q;
  wire [6:0]   sym_carrier;
  wire         sym_mod;
  wire         sym_last;
  wire [127:0] cc_out_data;
  wire         cc_out_valid;
  wire         csr_ack;
  wire [31:0]  csr_rdata;
  wire [7:0]   scan_out;

  // +clk_half_ps slows clk against reg_clk, which widens the window in which the
  // clk side is still busy after a short reg_rst_n pulse
  integer clk_half = CLK_HALF;

  initial begin
    if (!$value$plusargs("clk_half_ps=%d", clk_half)) clk_half = CLK_HALF;
  end

  always #(clk_half) clk = ~clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  beq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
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

  integer errors = 0;
  integer cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR @%0t: %s", $time, message);
  endtask

  // port rules during reset
  always @(posedge clk) begin
    #10;
    if (!rst_n && burst_ready) fail("burst_ready high during rst_n");
    if (!rst_n && sym_valid) fail("sym_valid high during rst_n");
  end

  always @(posedge reg_clk) begin
    #10;
    if (!reg_rst_n && csr_ack) fail("csr_ack high during reg_rst_n");
  end

  // ------------------------------------------------------------------
  // register port host
  // ------------------------------------------------------------------
  bit csr_aborted;

  task automatic csr_access(input bit we, input [11:0] addr, input [31:0] wdata, output [31:0] rdata);
    integer wait_cycles;
    csr_aborted = 0;
    @(posedge reg_clk);
    #1000;
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1'b1;
    wait_cycles = 0;
    while (1) begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        csr_aborted = 1;
        break;
      end
      if (csr_ack) break;
      wait_cycles = wait_cycles + 1;
      if (wait_cycles > 20000) begin
        fail($sformatf("csr access to %03h never acknowledged", addr));
        break;
      end
    end
    rdata = csr_rdata;
    #1000;
    csr_req = 1'b0;
    if (csr_aborted) return;
    while (csr_ack) begin
      @(posedge reg_clk);
      if (!reg_rst_n) break;
    end
  endtask

  task automatic csr_write(input [11:0] addr, input [31:0] wdata);
    reg [31:0] unused;
    csr_access(1'b1, addr, wdata, unused);
  endtask

  task automatic csr_read(input [11:0] addr, output [31:0] rdata);
    csr_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic csr_expect(input [11:0] addr, input [31:0] expected, input string what);
    reg [31:0] value;
    csr_read(addr, value);
    if (value !== expected) fail($sformatf("%s: read %03h = %08h, expected %08h", what, addr, value, expected));
  endtask

  // ------------------------------------------------------------------
  // reference of the control plane, evaluated in burst order
  // ------------------------------------------------------------------
  typedef struct {
    int        id;
    bit [6:0]  carrier;
    bit [9:0]  length;
    bit        mod;
    bit        flag;
    int        send;
    int        extra;
    int        gap;
    bit        started;
  } burst_t;

  typedef struct {
    bit [11:0] i;
    bit [11:0] q;
    bit [6:0]  carrier;
    bit        mod;
    bit        last;
    bit        first;
  } symbol_t;

  bit [31:0]  plan [0:127];
  bit [223:0] stored_taps [0:127];
  bit [223:0] tap_history [128][$];
  bit         tap_valid [0:127];
  bit [223:0] last_taps;
  bit [6:0]   last_carrier;
  bit         last_valid;
  int         count_good;
  int         count_length;
  int         count_disabled;
  int         count_mod;
  int         count_truncated;
  int         count_flag;
  symbol_t    expected [$];
  burst_t     bursts [$];
  int         symbols_seen;
  bit         check_symbols = 1;

  function automatic bit [15:0] sample_i(burst_t b, int n);
    if (n == 0) return {4'd0, b.id[10:0], b.flag};
    return {4'ha, n[11:0]};
  endfunction

  function automatic bit [15:0] sample_q(int n);
    return ~n[15:0];
  endfunction

  function automatic bit [223:0] solved_taps(burst_t b);
    bit [223:0] taps;
    bit [13:0]  i0;
    bit [13:0]  q0;
    i0 = sample_i(b, 0);
    q0 = sample_q(0);
    for (int t = 0; t < 8; t++) taps[28*t +: 28] = {i0 + t[13:0], q0};
    return taps;
  endfunction

  function automatic void model_reset();
    for (int c = 0; c < 128; c++) tap_valid[c] = 0;
    last_valid = 0;
  endfunction

  bit producing;

  function automatic void model_burst(burst_t b);
    bit [31:0]  entry;
    bit [223:0] used;
    bit [223:0] final_taps;
    producing = 0;
    entry = plan[b.carrier];
    if (b.length < 536 || b.length > 640 || b.length < entry[15:6] || b.length > entry[25:16]) begin
      count_length++;
      return;
    end
    if (!entry[0]) begin
      count_disabled++;
      return;
    end
    if (entry[1] != b.mod) begin
      count_mod++;
      return;
    end
    count_good++;
    if (b.send < 2 * b.length) begin
      count_truncated++;
      if (!b.started) return;
    end
    if (b.flag) count_flag++;
    producing = 1;
    if (!b.flag) used = solved_taps(b);
    else if (last_valid && last_carrier == b.carrier) used = last_taps;
    else if (tap_valid[b.carrier]) used = stored_taps[b.carrier];
    else used = 224'd1 << 166;
    final_taps = used;
    final_taps[27:14] = used[27:14] + 14'd1;
    // a burst cut after its equalization started reads zeros from the cut on
    for (int k = 32; k < b.length; k++) begin
      symbol_t s;
      s.i = (2 * k < b.send) ? 12'(2 * k) : 12'd0;
      s.q = used[25:14];
      s.carrier = b.carrier;
      s.mod = b.mod;
      s.last = (k == b.length - 1);
      s.first = (k == 32);
      expected.push_back(s);
    end
    if (b.send < 2 * b.length) return;
    last_taps = final_taps;
    last_carrier = b.carrier;
    last_valid = 1;
    stored_taps[b.carrier] = final_taps;
    tap_history[b.carrier].push_back(final_taps);
    tap_valid[b.carrier] = 1;
  endfunction

  function automatic bit [31:0] plan_entry(bit enable, bit mod, bit [3:0] mu, bit [9:0] min_length, bit [9:0] max_length);
    return {6'd0, max_length, min_length, mu, mod, enable};
  endfunction

  // ------------------------------------------------------------------
  // burst source
  // ------------------------------------------------------------------
  int  sent_bursts = 0;
  bit  source_busy = 0;
  bit  source_abort = 0;
  int  first_ready = -1;
  int  ready_low_cycles = 0;
  int  accepted_samples = 0;
  int  first_accept = -1;
  int  last_accept = -1;

  // at the nominal rate the skid buffer never fills, so burst_ready may only drop in
  // front of a burst_sob that would start a fourth burst in flight
  bit ready_at_boundary = 0;

  always @(posedge clk) begin
    if (ready_at_boundary && first_ready >= 0 && rst_n && !burst_ready && burst_valid && !burst_sob) begin
      fail("burst_ready low in mid-burst");
    end
    if (burst_ready && first_ready < 0 && rst_n) first_ready = cycle;
    if (first_ready >= 0 && !burst_ready && rst_n) ready_low_cycles++;
    if (burst_valid && burst_ready) begin
      accepted_samples++;
      if (first_accept < 0) first_accept = cycle;
      last_accept = cycle;
    end
  end

  int first_sample_cycles [$];

  task automatic send_sample(input burst_t b, input int n, input bit sob);
    burst_i = sample_i(b, n);
    burst_q = sample_q(n);
    burst_sob = sob;
    burst_carrier = sob ? b.carrier : 7'h7f;
    burst_length = sob ? b.length : 10'h3ff;
    burst_mod = sob ? b.mod : 1'b0;
    burst_valid = 1'b1;
    do @(posedge clk); while (!burst_ready && !source_abort);
    if (sob && burst_ready && producing) begin
      first_sample_cycles.push_back(cycle);
    end
    #100;
    burst_valid = 1'b0;
    burst_sob = 1'b0;
  endtask

  task automatic send_burst(input burst_t b);
    for (int n = 0; n < b.send + b.extra; n++) begin
      if (source_abort) break;
      if (n == 0) model_burst(b);
      send_sample(b, n, n == 0);
      repeat (b.gap - 1) @(posedge clk);
      #100;
    end
    sent_bursts++;
  endtask

  task automatic run_source();
    source_busy = 1;
    while (bursts.size() > 0 && !source_abort) begin
      burst_t b;
      b = bursts.pop_front();
      send_burst(b);
    end
    source_busy = 0;
  endtask

  function automatic burst_t make_burst(int id, bit [6:0] carrier, int length, bit mod, bit flag);
    burst_t b;
    b.id = id;
    b.carrier = carrier;
    b.length = length[9:0];
    b.mod = mod;
    b.flag = flag;
    b.send = 2 * length;
    b.extra = 0;
    b.gap = 4;
    b.started = 0;
    return b;
  endfunction

  // ------------------------------------------------------------------
  // symbol sink
  // ------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && sym_valid && sym_ready && check_symbols) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected symbol i=%03h q=%03h carrier=%0d", sym_i, sym_q, sym_carrier));
      end else begin
        symbol_t s;
        s = expected.pop_front();
        if (s.first) begin
          int start;
          start = first_sample_cycles.pop_front();
          if (cycle < start + 4352) fail($sformatf("first symbol %0d cycles after the first sample", cycle - start));
        end
        if (sym_i !== s.i || sym_q !== s.q || sym_carrier !== s.carrier || sym_mod !== s.mod || sym_last !== s.last) begin
          fail($sformatf("symbol %0d: got i=%03h q=%03h c=%0d m=%0d l=%0d, expected i=%03h q=%03h c=%0d m=%0d l=%0d",
                         symbols_seen, sym_i, sym_q, sym_carrier, sym_mod, sym_last, s.i, s.q, s.carrier, s.mod, s.last));
        end
      end
      symbols_seen++;
    end
  end

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((source_busy || expected.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("traffic not drained, %0d symbols missing", expected.size()));
    repeat (200) @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // checks shared by the tests
  // ------------------------------------------------------------------
  function automatic bit [31:0] tap_register(bit [223:0] taps, int t);
    bit [27:0] tap;
    tap = taps[28*t +: 28];
    return {{2{tap[27]}}, tap[27:14], {2{tap[13]}}, tap[13:0]};
  endfunction

  task automatic check_counters(input string what);
    csr_expect(ADDR_BURST_COUNT, count_good, {what, " BURST_COUNT"});
    csr_expect(ADDR_ERROR_COUNT, {8'(count_truncated), 8'(count_mod), 8'(count_disabled), 8'(count_length)}, {what, " ERROR_COUNT"});
    csr_expect(ADDR_FLAG_COUNT, count_flag, {what, " FLAG_COUNT"});
    csr_expect(ADDR_STATUS, 32'd0, {what, " STATUS idle"});
  endtask

  task automatic check_store(input bit [6:0] carrier, input string what);
    bit [31:0] valid_word;
    csr_expect(12'h400 + carrier, plan[carrier], {what, " TIME_PLAN"});
    csr_read(ADDR_TAP_VALID + carrier[6:5], valid_word);
    if (valid_word[carrier[4:0]] !== tap_valid[carrier]) fail($sformatf("%s: TAP_VALID bit %0d", what, carrier));
    if (tap_valid[carrier]) begin
      for (int t = 0; t < 8; t++) begin
        csr_expect(12'h800 + 8 * carrier + t, tap_register(stored_taps[carrier], t), $sformatf("%s TAP[%0d][%0d]", what, carrier, t));
      end
    end
  endtask

  task automatic write_plan(input bit [6:0] carrier, input bit [31:0] value);
    csr_write(12'h400 + carrier, value);
    plan[carrier] = value;
  endtask

  task automatic start_up();
    rst_n = 0;
    reg_rst_n = 0;
    model_reset();
    repeat (5) @(posedge reg_clk);
    #3000;
    rst_n = 1;
    reg_rst_n = 1;
    repeat (4) @(posedge reg_clk);
  endtask

  // ------------------------------------------------------------------
  // test: registers, descriptor outcomes, tap choice and store collisions
  // ------------------------------------------------------------------
  task automatic test_basic();
    bit [31:0] value;
    int id;

    start_up();
    csr_expect(ADDR_ID, 32'h4245_5101, "ID");
    csr_expect(ADDR_COND_FRACTION, 32'h0000_0400, "COND_FRACTION reset");
    csr_expect(ADDR_COND_MIN, 32'd64, "COND_MIN reset");
    csr_write(ADDR_COND_FRACTION, 32'hdead_1234);
    csr_expect(ADDR_COND_FRACTION, 32'h0000_1234, "COND_FRACTION write");
    csr_write(ADDR_COND_MIN, 32'hffff_ffff);
    csr_expect(ADDR_COND_MIN, 32'h003f_ffff, "COND_MIN write");
    csr_write(ADDR_ID, 32'h0);
    csr_expect(ADDR_ID, 32'h4245_5101, "ID after write");
    csr_expect(12'h00a, 32'd0, "unlisted 0x00a");
    csr_expect(12'h014, 32'd0, "unlisted 0x014");
    csr_expect(12'h480, 32'd0, "unlisted 0x480");
    csr_expect(12'hc00, 32'd0, "unlisted 0xc00");
    csr_expect(ADDR_TAP_VALID, 32'd0, "TAP_VALID reset");

    for (int c = 0; c < 128; c++) begin
      write_plan(c[6:0], plan_entry(c[0] | c[1], c[2], c[6:3], 10'd536, 10'd640) | {6'(c), 26'd0});
    end
    for (int c = 0; c < 128; c += 9) csr_expect(12'h400 + c, plan[c], $sformatf("TIME_PLAN[%0d]", c));
    write_plan(7'd3, plan_entry(1, 0, 4'd3, 10'd536, 10'd640));
    write_plan(7'd5, plan_entry(1, 1, 4'd5, 10'd536, 10'd640));
    write_plan(7'd9, plan_entry(1, 0, 4'd2, 10'd600, 10'd620));
    write_plan(7'd12, plan_entry(0, 0, 4'd2, 10'd536, 10'd640));
    write_plan(7'd20, plan_entry(1, 0, 4'd2, 10'd536, 10'd640));
    write_plan(7'd21, plan_entry(1, 0, 4'd2, 10'd0, 10'd1023));

    id = 1;
    // good bursts and the three fallback paths
    bursts.push_back(make_burst(id++, 7'd3, 540, 0, 0));
    bursts.push_back(make_burst(id++, 7'd3, 560, 0, 1));
    bursts.push_back(make_burst(id++, 7'd5, 600, 1, 1));
    bursts.push_back(make_burst(id++, 7'd9, 610, 0, 0));
    bursts.push_back(make_burst(id++, 7'd3, 536, 0, 1));
    // descriptor errors
    bursts.push_back(make_burst(id++, 7'd3, 535, 0, 0));
    bursts.push_back(make_burst(id++, 7'd3, 641, 0, 0));
    bursts.push_back(make_burst(id++, 7'd9, 599, 0, 0));
    bursts.push_back(make_burst(id++, 7'd9, 621, 0, 0));
    bursts.push_back(make_burst(id++, 7'd12, 560, 0, 0));
    bursts.push_back(make_burst(id++, 7'd5, 560, 0, 0));
    bursts.push_back(make_burst(id++, 7'd12, 20, 1, 0));
    bursts.push_back(make_burst(id++, 7'd21, 535, 0, 0));
    bursts.push_back(make_burst(id++, 7'd21, 641, 0, 0));
    bursts.push_back(make_burst(id++, 7'd21, 1023, 0, 0));
    // truncated bursts, one very short and one late
    begin
      burst_t b;
      b = make_burst(id++, 7'd20, 580, 0, 0);
      b.send = 3;
      bursts.push_back(b);
      b = make_burst(id++, 7'd20, 580, 0, 0);
      b.send = 700;
      bursts.push_back(b);
      b = make_burst(id++, 7'd20, 580, 0, 1);
      b.extra = 9;
      bursts.push_back(b);
      b = make_burst(id++, 7'd3, 640, 0, 1);
      b.send = 1;
      bursts.push_back(b);
    end
    bursts.push_back(make_burst(id++, 7'd20, 640, 0, 1));
    bursts.push_back(make_burst(id++, 7'd5, 536, 1, 0));
    bursts.push_back(make_burst(id++, 7'd3, 600, 0, 1));
    // a source faster than the block fills the skid buffer
    begin
      burst_t b;
      b = make_burst(id++, 7'd9, 612, 0, 0);
      b.gap = 1;
      bursts.push_back(b);
      b = make_burst(id++, 7'd21, 600, 0, 1);
      b.gap = 2;
      bursts.push_back(b);
      b = make_burst(id++, 7'd21, 560, 0, 0);
      b.gap = 1;
      b.send = 5;
      bursts.push_back(b);
      b = make_burst(id++, 7'd5, 570, 1, 1);
      b.gap = 1;
      bursts.push_back(b);
    end

    source_busy = 1;
    fork
      run_source();
    join_none

    // time-plan write during a burst of that carrier, old_value its write-back
    wait (sent_bursts == 1);
    repeat (800) @(posedge clk);
    write_plan(7'd3, plan_entry(1, 0, 4'd7, 10'd536, 10'd640) | 32'hfc00_0000);

    wait_drained(400000);
    check_counters("basic");
    csr_expect(ADDR_LATENCY_MAX, 32'd5, "LATENCY_MAX");
    csr_read(ADDR_SOLVE_MAX, value);
    if (value == 0 || value > 4288) fail($sformatf("SOLVE_MAX %0d", value));
    csr_write(ADDR_SOLVE_MAX, 32'd0);
    csr_expect(ADDR_SOLVE_MAX, 32'd0, "SOLVE_MAX clear");
    csr_write(ADDR_LATENCY_MAX, 32'd0);
    csr_expect(ADDR_LATENCY_MAX, 32'd0, "LATENCY_MAX clear");
    csr_read(ADDR_SOLVE_LAST, value);
    if (value == 0 || value > 4288) fail($sformatf("SOLVE_LAST %0d", value));
    foreach (plan[c]) begin
      if (c == 3 || c == 5 || c == 9 || c == 12 || c == 20 || c == 21 || c == 0 || c == 127) check_store(c[6:0], "basic");
    end
  endtask

  // ------------------------------------------------------------------
  // test: each reset alone at several phases of a register access
  // ------------------------------------------------------------------
  task automatic pulse_reg_reset(input int delay_ps, input int width_cycles);
    #(delay_ps);
    reg_rst_n = 0;
    repeat (width_cycles) @(posedge reg_clk);
    #(3000 + 1700 * width_cycles);
    reg_rst_n = 1;
  endtask

  task automatic pulse_clk_reset(input int delay_ps, input int width_cycles);
    #(delay_ps);
    rst_n = 0;
    repeat (width_cycles) @(posedge clk);
    #(1100 * width_cycles);
    rst_n = 1;
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] written;
    int        trial;

    start_up();
    for (int c = 0; c < 128; c++) write_plan(c[6:0], 32'h1234_0000 ^ {c[6:0], 3'd0, c[6:0], 3'd0, c[6:0]});

    // reg_rst_n alone during an access A, and an access B raised in the first
    // reg_clk cycle after the reset ends, which must get its own answer
    trial = 0;
    for (int delay = 0; delay < 260000; delay += 5300) begin
      for (int kind = 0; kind < 3; kind++) begin
        int        width;
        bit [11:0] target;
        bit [31:0] answer;
        width = (trial % 4 == 0) ? 2000 : ((trial % 4 == 1) ? 7000 : ((trial % 4 == 2) ? 26000 : 47000));
        target = (kind == 0) ? ADDR_COND_MIN : (12'h400 + 7'(trial));
        written = (kind == 0) ? {10'd0, 22'(trial * 977 + 5)} : 32'hc0de_0000 + trial;
        csr_read(target, old_value);
        fork
          begin
            if (kind == 2) csr_read(12'h800 + 8 * 7'(trial % 128) + 3'(trial), answer);
            else csr_write(target, written);
          end
          begin
            wait (csr_req);
            #(delay);
            reg_rst_n = 0;
            #(width);
            reg_rst_n = 1;
            csr_read((trial % 2) ? ADDR_ID : 12'h400 + 7'(trial + 64), answer);
            if (csr_aborted) fail("first access after reg_rst_n aborted");
            if (answer !== ((trial % 2) ? 32'h4245_5101 : plan[7'(trial + 64)])) begin
              fail($sformatf("reg reset trial %0d: access after reset read %08h", trial, answer));
            end
          end
        join
        if (kind < 2) begin
          csr_read(target, value);
          if (value !== old_value && value !== written) begin
            fail($sformatf("reg reset trial %0d: %03h = %08h, neither %08h nor %08h", trial, target, value, old_value, written));
          end
          if (target[10]) plan[target[6:0]] = value;
        end
        trial++;
      end
    end
    $display("reg_rst_n trials %0d", trial);

    // rst_n alone during a write; a pending request is executed once after the release
    trial = 0;
    for (int delay = 0; delay < 300000; delay += 13100) begin
      for (int width = 1; width <= 9; width += 8) begin
        bit [11:0] target;
        target = (trial % 2 == 0) ? ADDR_COND_FRACTION : (12'h400 + 7'(trial + 60));
        written = (trial % 2 == 0) ? 32'(16'(trial * 331 + 7)) : 32'h5a5a_0000 + trial;
        csr_read(target, old_value);
        fork
          csr_write(target, written);
          pulse_clk_reset(delay, width);
        join
        wait (rst_n);
        csr_read(target, value);
        if (target == ADDR_COND_FRACTION) begin
          if (value !== written && value !== 32'h400) fail($sformatf("clk reset trial %0d: COND_FRACTION %08h", trial, value));
        end else begin
          if (value !== written) fail($sformatf("clk reset trial %0d: TIME_PLAN %08h, expected %08h", trial, value, written));
          plan[target[6:0]] = written;
        end
        trial++;
      end
    end

    // an access in the first reg_clk cycle after rst_n ends
    for (int delay = 0; delay < 40000; delay += 3700) begin
      fork
        pulse_clk_reset(delay, 2);
        begin
          wait (!rst_n);
          wait (rst_n);
          csr_write(ADDR_COND_MIN, 32'(delay + 11));
        end
      join
      csr_expect(ADDR_COND_MIN, 32'(delay + 11), "COND_MIN written at rst_n release");
    end

    // every time-plan entry survived
    for (int c = 0; c < 128; c++) csr_expect(12'h400 + c, plan[c], $sformatf("TIME_PLAN[%0d] after resets", c));
  endtask

  // ------------------------------------------------------------------
  // test: resets in mid-traffic
  // ------------------------------------------------------------------
  bit [31:0] initial_tap [16][8];

  task automatic test_traffic_resets();
    bit [31:0] value;
    int        id;

    start_up();
    for (int c = 0; c < 128; c++) write_plan(c[6:0], plan_entry(1, c[0], 4'd4, 10'd536, 10'd640));

    // tap words held before the first write-back of each carrier
    for (int c = 0; c < 16; c++) begin
      for (int t = 1; t < 6; t += 2) csr_read(12'h800 + 8 * c + t, initial_tap[c][t]);
    end

    // register traffic and reg_rst_n pulses while bursts flow
    id = 1;
    for (int n = 0; n < 8; n++) bursts.push_back(make_burst(id++, 7'(n * 5 % 16), 536 + 13 * n, n % 2, n % 3 == 2));
    source_busy = 1;
    fork
      run_source();
    join_none
    for (int n = 0; n < 40; n++) begin
      fork
        begin
          reg [31:0] tap_word;
          bit [6:0]  carrier;
          int        tap;
          bit        known;
          carrier = 7'((n * 5) % 16);
          tap = 1 + 2 * (n % 3);
          csr_read(12'h800 + 8 * carrier + tap, tap_word);
          // a tap spanning two store words comes from one tap set, never half of each
          known = (tap_word == initial_tap[carrier][tap]) || csr_aborted;
          foreach (tap_history[carrier][h]) if (tap_register(tap_history[carrier][h], tap) == tap_word) known = 1;
          if (!known) fail($sformatf("TAP[%0d][%0d] = %08h matches no tap set of the carrier", carrier, tap, tap_word));
        end
        if (n % 4 == 1) pulse_reg_reset(n * 7100 % 90000, 1 + n % 3);
      join
      repeat (300) @(posedge clk);
    end
    wait_drained(400000);
    check_counters("reg reset in traffic");

    // rst_n in mid-traffic at several phases, then fresh traffic
    for (int trial = 0; trial < 4; trial++) begin
      for (int n = 0; n < 3; n++) bursts.push_back(make_burst(id++, 7'(trial * 3 + n), 600, trial % 2 == 0 ? n % 2 : 1 - n % 2, n == 1));
      source_busy = 1;
      fork
        run_source();
      join_none
      repeat (2000 + trial * 3111) @(posedge clk);
      source_abort = 1;
      pulse_clk_reset(trial * 1900, 1 + trial);
      wait (!source_busy);
      bursts.delete();
      source_abort = 0;
      // nothing from old_value the reset may come out
      expected.delete();
      repeat (12000) @(posedge clk);
      model_reset();
      count_good = 0;
      count_length = 0;
      count_disabled = 0;
      count_mod = 0;
      count_truncated = 0;
      count_flag = 0;
      for (int n = 0; n < 3; n++) bursts.push_back(make_burst(id++, 7'(trial * 3 + n), 560, trial % 2 == 0 ? n % 2 : 1 - n % 2, n == 2));
      source_busy = 1;
      fork
        run_source();
      join_none
      wait_drained(200000);
      check_counters($sformatf("after rst_n trial %0d", trial));
      csr_read(ADDR_TAP_VALID, value);
    end
    for (int c = 0; c < 128; c++) csr_expect(12'h400 + c, plan[c], $sformatf("TIME_PLAN[%0d] after traffic resets", c));
  endtask

  // ------------------------------------------------------------------
  // buffer words of a queued burst are never overwritten
  // ------------------------------------------------------------------
  int starts = 0;
  int starts_at_done = 0;
  int ready_low_full = 0;

  always @(posedge clk) begin
    if (rst_n && dut.wr_en) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (dut.u_scheduler.valid_q[slot] && slot != dut.u_scheduler.newest_q &&
            11'(dut.wr_addr - dut.u_scheduler.base_q[slot]) < dut.u_scheduler.written_q[slot]) begin
          fail($sformatf("write to word %0d overwrites queue slot %0d", dut.wr_addr, slot));
        end
      end
    end
    if (rst_n && dut.eq_start) begin
      starts++;
      if (dut.eq_done) starts_at_done++;
    end
    if (rst_n && first_ready >= 0 && !burst_ready && burst_valid && !burst_sob && dut.bursts_queued == 2'd3) begin
      ready_low_full++;
    end
  end

  // ------------------------------------------------------------------
  // test: sustained workload and demapper stall
  // ------------------------------------------------------------------
  task automatic test_workload(input bit stall);
    bit [31:0] value;
    int        id;
    int        seed;
    int        offset;

    start_up();
    for (int c = 0; c < 128; c++) write_plan(c[6:0], plan_entry(1, c[1], 4'd4, 10'd536, 10'd640));
    seed = 7;
    id = 1;
    for (int n = 0; n < 24; n++) begin
      int length;
      length = (n % 4 == 0) ? 536 : ((n % 4 == 1) ? 640 : 536 + $urandom(seed + n) % 105);
      bursts.push_back(make_burst(id++, 7'($urandom(seed * 3 + n) % 128), length, 0, n % 5 == 3));
      bursts[$].mod = bursts[$].carrier[1];
    end
    first_ready = -1;
    ready_low_cycles = 0;
    ready_at_boundary = 1;
    if (!$value$plusargs("offset=%d", offset)) offset = 0;
    repeat (offset) @(posedge clk);
    #100;
    source_busy = 1;
    fork
      run_source();
    join_none
    if (stall) begin
      repeat (30000) @(posedge clk);
      sym_ready = 0;
      repeat (6000) @(posedge clk);
      sym_ready = 1;
      repeat (3000) @(posedge clk);
      for (int n = 0; n < 400; n++) begin
        sym_ready = n[0] ^ n[3];
        @(posedge clk);
      end
      sym_ready = 1;
    end
    wait_drained(600000);
    check_counters("workload");
    csr_expect(ADDR_LATENCY_MAX, 32'd5, "LATENCY_MAX");
    csr_read(ADDR_SOLVE_MAX, value);
    $display("FIGURE ready_low_cycles %0d", ready_low_cycles);
    $display("FIGURE solve_cycles %0d", value);
    $display("FIGURE sample_rate_msps %0.2f", 1.0e6 * (accepted_samples - 1) / ((last_accept - first_accept) * 2.0 * clk_half));
    $display("equalizer starts %0d, in the done cycle of the burst before %0d", starts, starts_at_done);
    if (!stall && ready_low_cycles != 0) fail($sformatf("burst_ready low for %0d cycles", ready_low_cycles));
    if (stall && ready_low_cycles == 0) fail("stall did not drop burst_ready");
  endtask

  // ------------------------------------------------------------------
  // test: truncation after the equalizer start, a full queue in mid-burst
  // and a store read behind a write-back
  // ------------------------------------------------------------------
  task automatic test_truncate();
    int id;

    start_up();
    for (int c = 0; c < 128; c++) write_plan(c[6:0], plan_entry(1, 0, 4'd4, 10'd536, 10'd640));
    id = 1;

    // cut after the equalizer start, so the burst runs on zeros and is not written back
    bursts.push_back(make_burst(id++, 7'd10, 600, 0, 0));
    begin
      burst_t b;
      b = make_burst(id++, 7'd10, 640, 0, 0);
      b.send = 1240;
      b.started = 1;
      bursts.push_back(b);
    end
    bursts.push_back(make_burst(id++, 7'd10, 560, 0, 1));
    begin
      burst_t b;
      b = make_burst(id++, 7'd11, 640, 0, 1);
      b.send = 1251;
      b.started = 1;
      bursts.push_back(b);
    end
    bursts.push_back(make_burst(id++, 7'd11, 580, 0, 1));
    source_busy = 1;
    fork
      run_source();
    join_none
    wait_drained(200000);
    check_store(7'd10, "cut after start");
    check_store(7'd11, "cut after start");

    // with the demapper stalled the cut lets a fourth burst start, which waits
    // in the skid buffer with burst_ready low until the oldest burst leaves
    sym_ready = 0;
    bursts.push_back(make_burst(id++, 7'd20, 536, 0, 0));
    bursts.push_back(make_burst(id++, 7'd21, 536, 0, 0));
    begin
      burst_t b;
      b = make_burst(id++, 7'd22, 600, 0, 0);
      b.send = 600;
      bursts.push_back(b);
    end
    bursts.push_back(make_burst(id++, 7'd20, 560, 0, 1));
    bursts.push_back(make_burst(id++, 7'd21, 540, 0, 1));
    ready_low_full = 0;
    source_busy = 1;
    fork
      run_source();
    join_none
    wait (sent_bursts == 8);
    repeat (4000) @(posedge clk);
    if (ready_low_full == 0) fail("burst_ready never low in mid-burst with a full queue");
    sym_ready = 1;
    wait_drained(200000);

    // the flagged third burst reads its carrier's taps only after the first one's write-back
    sym_ready = 0;
    bursts.push_back(make_burst(id++, 7'd30, 536, 0, 0));
    bursts.push_back(make_burst(id++, 7'd31, 536, 0, 0));
    bursts.push_back(make_burst(id++, 7'd30, 540, 0, 1));
    source_busy = 1;
    fork
      run_source();
    join_none
    wait (!source_busy);
    repeat (6000) @(posedge clk);
    starts_at_done = 0;
    sym_ready = 1;
    wait_drained(200000);
    if (starts_at_done != 2) fail($sformatf("%0d of 2 backlogged bursts started in the done cycle", starts_at_done));
    check_counters("truncate");
    for (int c = 20; c < 23; c++) check_store(c[6:0], "full queue");
    check_store(7'd30, "write-back order");
    check_store(7'd31, "write-back order");
  endtask

  // ------------------------------------------------------------------
  // test: one-sample bursts back to back at the input rate
  // ------------------------------------------------------------------
  int buffer_writes = 0;

  always @(posedge clk) begin
    if (dut.wr_en && dut.frame_phase == 3'd0) buffer_writes++;
  end

  task automatic test_short();
    int id;

    start_up();
    write_plan(7'd1, plan_entry(1, 0, 4'd3, 10'd536, 10'd640));
    write_plan(7'd2, plan_entry(0, 0, 4'd3, 10'd536, 10'd640));
    id = 1;
    for (int n = 0; n < 60; n++) begin
      burst_t b;
      b = make_burst(id++, (n % 3 == 2) ? 7'd2 : 7'd1, (n % 3 == 0) ? 1000 : 600, 0, 0);
      b.send = 1;
      // faster than the input rate, which leaves one cycle of margin per burst_sob
      b.gap = 3;
      bursts.push_back(b);
    end
    // failing bursts of three samples leave a word behind while they are checked
    for (int n = 0; n < 12; n++) begin
      burst_t b;
      b = make_burst(id++, (n % 2) ? 7'd2 : 7'd1, 1000, 0, 0);
      b.send = 3;
      b.gap = 1;
      bursts.push_back(b);
    end
    bursts.push_back(make_burst(id++, 7'd1, 560, 0, 0));
    first_ready = -1;
    ready_low_cycles = 0;
    buffer_writes = 0;
    source_busy = 1;
    fork
      run_source();
    join_none
    wait_drained(100000);
    check_counters("short");
    // only the good burst reaches the buffer
    if (buffer_writes != 560) fail($sformatf("%0d buffer writes, expected 560", buffer_writes));
    if (ready_low_cycles != 0) fail($sformatf("burst_ready low for %0d cycles", ready_low_cycles));
  endtask

  // ------------------------------------------------------------------
  string test;

  task automatic finish();
    $display("symbols checked %0d, errors %0d", symbols_seen, errors);
    if (errors == 0) $display("TEST PASS %s", test);
    else $display("TEST FAIL %s", test);
    $finish;
  endtask

  initial begin
    #(64'd40_000_000_000);
    fail("watchdog");
    finish();
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "basic";
    case (test)
      "basic": test_basic();
      "resets": test_resets();
      "traffic_resets": test_traffic_resets();
      "workload": test_workload(0);
      "stall": test_workload(1);
      "short": test_short();
      "truncate": test_truncate();
      default: fail({"unknown test ", test});
    endcase
    finish();
  end

endmodule
