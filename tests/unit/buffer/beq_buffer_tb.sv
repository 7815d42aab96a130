`timescale 1ns/1ps

module beq_buffer_tb;

  localparam int WORDS = 2048;
  localparam int LATENCY = 5;

  typedef enum int {
    MODE_IDLE,
    MODE_FILL,
    MODE_RANDOM,
    MODE_CHANNEL,
    MODE_SWEEP
  } mode_t;

  typedef struct {
    bit          eq;
    int          addr;
    logic [63:0] data;
    longint      issue;
  } read_t;

  real         period_ns;
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        wr_en;
  logic [10:0] wr_addr;
  logic [63:0] wr_data;
  logic        eq_rd_en;
  logic [10:0] eq_rd_addr;
  logic        sv_rd_en;
  logic [10:0] sv_rd_addr;
  wire  [2:0]  frame_phase;
  wire  [63:0] rd_data;
  wire         eq_rd_valid;
  wire         sv_rd_valid;
  wire  [3:0]  latency_cycles;
  wire         latency_valid;

  beq_buffer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .eq_rd_en       (eq_rd_en),
    .eq_rd_addr     (eq_rd_addr),
    .sv_rd_en       (sv_rd_en),
    .sv_rd_addr     (sv_rd_addr),
    .frame_phase    (frame_phase),
    .rd_data        (rd_data),
    .eq_rd_valid    (eq_rd_valid),
    .sv_rd_valid    (sv_rd_valid),
    .latency_cycles (latency_cycles),
    .latency_valid  (latency_valid)
  );

  // reference state
  logic [63:0] memory [WORDS];
  logic [63:0] held [8];
  bit          held_valid [8];
  read_t       pending [$];
  longint      latency_due [$];

  mode_t       mode;
  longint      cycle;
  int          phase;
  int          since_release;
  int          sweep_addr;
  int          first_addr;
  int          channel;
  int          errors;
  int          writes;
  int          eq_reads;
  int          sv_reads;
  int          latency_reports;
  int          sibling_cases;
  int          idle_checks;
  int          resets;
  int          latency_max;
  longint      rng;

  function automatic longint unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic logic [63:0] random_word();
    return next_random();
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // address for a read in the current mode
  function automatic int read_address(int slot);
    int bank;
    case (mode)
      MODE_CHANNEL: begin
        // alternate the two banks of one channel slot by slot, with random repeats
        bank = 2 * channel + ((slot + random_below(4)) % 2 == 0 ? 0 : 1);
        return bank * 256 + random_below(256);
      end
      MODE_SWEEP: begin
        sweep_addr = (sweep_addr + 1) % WORDS;
        return sweep_addr;
      end
      default: return random_below(WORDS);
    endcase
  endfunction

  // clock
  initial begin
    period_ns = 7.35;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // per-cycle checks, bookkeeping and requesters
  always @(posedge clk) begin
    int          next_phase;
    bit          expect_valid;
    read_t       head;
    int          bank;

    // outputs of the cycle that ends here
    if (rst_n) begin
      if (frame_phase != 3'(phase)) begin
        fail($sformatf("frame_phase %0d, expected %0d", frame_phase, phase));
      end

      expect_valid = pending.size() > 0 && pending[0].issue + LATENCY - 1 == cycle;
      if (expect_valid) begin
        head = pending.pop_front();
        bank = head.addr / 256;
        if (eq_rd_valid !== head.eq || sv_rd_valid !== !head.eq) begin
          fail($sformatf("valid eq %b sv %b for %s read of %0d issued in cycle %0d",
                         eq_rd_valid, sv_rd_valid, head.eq ? "eq" : "sv", head.addr, head.issue));
        end
        if (rd_data !== head.data) begin
          fail($sformatf("read of %0d: %h, expected %h", head.addr, rd_data, head.data));
        end
        if (held_valid[bank ^ 1] && (held[bank ^ 1] & ~head.data) != 64'd0) begin
          sibling_cases++;
        end
        held[bank] = head.data;
        held_valid[bank] = 1'b1;
      end else if (since_release > 0) begin
        if (eq_rd_valid !== 1'b0 || sv_rd_valid !== 1'b0) begin
          fail($sformatf("unexpected valid eq %b sv %b", eq_rd_valid, sv_rd_valid));
        end
        if (rd_data !== 64'd0) begin
          fail($sformatf("select register holds %h without a read", rd_data));
        end
        idle_checks++;
      end

      if (latency_due.size() > 0 && latency_due[0] == cycle) begin
        void'(latency_due.pop_front());
        if (latency_valid !== 1'b1 || latency_cycles !== 4'(LATENCY)) begin
          fail($sformatf("latency report valid %b value %0d", latency_valid, latency_cycles));
        end
        latency_reports++;
        if (int'(latency_cycles) > latency_max) begin
          latency_max = int'(latency_cycles);
        end
      end else if (since_release > 0 && latency_valid !== 1'b0) begin
        fail("unexpected latency report");
      end
    end

    // requests held in the cycle that ends here take effect
    if (rst_n) begin
      if ((phase == 0 || phase == 1) && wr_en) begin
        memory[wr_addr] = wr_data;
        writes++;
      end
      if (phase == 2 && eq_rd_en) begin
        pending.push_back('{1'b1, int'(eq_rd_addr), memory[eq_rd_addr], cycle});
        latency_due.push_back(cycle + LATENCY);
        eq_reads++;
      end
      if ((phase == 4 || phase == 6) && sv_rd_en) begin
        pending.push_back('{1'b0, int'(sv_rd_addr), memory[sv_rd_addr], cycle});
        sv_reads++;
      end
    end

    // next cycle
    next_phase = rst_n ? (phase + 1) % 8 : 0;
    since_release = rst_n ? since_release + 1 : 0;
    cycle++;
    phase = next_phase;

    wr_en <= 1'b0;
    eq_rd_en <= 1'b0;
    sv_rd_en <= 1'b0;
    wr_addr <= 11'(random_below(WORDS));
    wr_data <= random_word();
    eq_rd_addr <= 11'(random_below(WORDS));
    sv_rd_addr <= 11'(random_below(WORDS));

    case (mode)
      MODE_FILL: begin
        if (next_phase == 0) begin
          wr_en <= 1'b1;
          wr_addr <= 11'(sweep_addr);
          sweep_addr = (sweep_addr + 1) % WORDS;
        end
      end
      MODE_RANDOM, MODE_CHANNEL, MODE_SWEEP: begin
        if ((next_phase == 0 || next_phase == 1) && (mode == MODE_RANDOM || random_below(4) != 0)) begin
          wr_en <= random_below(4) != 0;
          if (mode == MODE_CHANNEL) begin
            wr_addr <= 11'((2 * channel + random_below(2)) * 256 + random_below(256));
          end
        end
        if (next_phase == 2) begin
          eq_rd_en <= mode == MODE_SWEEP || random_below(8) != 0;
          eq_rd_addr <= 11'(read_address(next_phase));
        end
        // write in the first cycle after a reset and read the word back at once
        if (since_release == 0) begin
          first_addr = random_below(WORDS);
          wr_en <= 1'b1;
          wr_addr <= 11'(first_addr);
        end
        if (since_release == 2) begin
          eq_rd_en <= 1'b1;
          eq_rd_addr <= 11'(first_addr);
        end
        if (next_phase == 4 || next_phase == 6) begin
          sv_rd_en <= mode == MODE_SWEEP || random_below(8) != 0;
          sv_rd_addr <= 11'(read_address(next_phase));
        end
      end
      default: begin
      end
    endcase
  end

  // Reset is asserted without regard to the clock and released at a falling edge. A release
  // at the rising edge would race the design's flops in the simulator.
  task automatic apply_reset(int start_phase, int hold_cycles);
    while (phase != start_phase) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    pending.delete();
    latency_due.delete();
    resets++;
    repeat (hold_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic run_frames(mode_t new_mode, int frames);
    mode = new_mode;
    repeat (frames * 8) @(posedge clk);
  endtask

  // watchdog
  initial begin
    #(2.0e6);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    longint seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = 64'h9E37_79B9_7F4A_7C15 ^ seed;
    errors = 0;
    cycle = 0;
    phase = 0;
    since_release = 0;
    sweep_addr = 0;
    channel = 0;
    mode = MODE_IDLE;
    scan_en = 1'b0;
    wr_en = 1'b0;
    eq_rd_en = 1'b0;
    sv_rd_en = 1'b0;
    wr_addr = 11'd0;
    wr_data = 64'd0;
    eq_rd_addr = 11'd0;
    sv_rd_addr = 11'd0;
    for (int bank = 0; bank < 8; bank++) begin
      held_valid[bank] = 1'b0;
    end

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // every word written once
    sweep_addr = 0;
    run_frames(MODE_FILL, WORDS);
    run_frames(MODE_IDLE, 2);

    // random traffic over all banks
    run_frames(MODE_RANDOM, 4000);

    // both banks of each channel, interleaved
    for (channel = 0; channel < 4; channel++) begin
      run_frames(MODE_CHANNEL, 600);
    end

    // reset in mid-traffic at every frame phase, with an access right after release
    mode = MODE_RANDOM;
    for (int start = 0; start < 8; start++) begin
      apply_reset(start, 1 + start % 3);
      repeat (40 + 8 * start) @(posedge clk);
    end

    // read back every word
    run_frames(MODE_IDLE, 2);
    sweep_addr = WORDS - 1;
    run_frames(MODE_SWEEP, WORDS / 3 + 2);
    run_frames(MODE_IDLE, 2);

    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE writes %0d", writes);
    $display("FIGURE eq_reads %0d", eq_reads);
    $display("FIGURE sv_reads %0d", sv_reads);
    $display("FIGURE latency_reports %0d", latency_reports);
    $display("FIGURE latency_max %0d", latency_max);
    $display("FIGURE sibling_stale_cases %0d", sibling_cases);
    $display("FIGURE idle_zero_checks %0d", idle_checks);
    $display("FIGURE resets %0d", resets);
    if (errors == 0 && pending.size() == 0 && latency_due.size() == 0 && latency_reports > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d, reads left %0d", errors, pending.size());
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
