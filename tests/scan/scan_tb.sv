`timescale 1ns / 10ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int REG_CHAIN = 7;
  localparam int DEPTH = 16384;
  localparam int WINDOW = 64;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [0:DEPTH-1];
  logic [CHAINS-1:0] seen [0:DEPTH-1];
  int lengths [0:CHAINS-1];
  int flops;
  int cycles = 0;
  int seed = 7;
  int run [0:CHAINS-1];
  logic [CHAINS-1:0] level = '0;
  int failures = 0;

  beq dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .burst_valid   (1'b0),
    .burst_ready   (),
    .burst_i       (16'd0),
    .burst_q       (16'd0),
    .burst_sob     (1'b0),
    .burst_carrier (7'd0),
    .burst_length  (10'd0),
    .burst_mod     (1'b0),
    .sym_valid     (),
    .sym_ready     (1'b0),
    .sym_i         (),
    .sym_q         (),
    .sym_carrier   (),
    .sym_mod       (),
    .sym_last      (),
    .cc_in_data    (128'd0),
    .cc_in_valid   (1'b0),
    .cc_out_data   (),
    .cc_out_valid  (),
    .csr_req       (1'b0),
    .csr_we        (1'b0),
    .csr_addr      (12'd0),
    .csr_wdata     (32'd0),
    .csr_ack       (),
    .csr_rdata     ()
  );

  // shift clocks
  // reg_clk runs a quarter period behind clk, so a link from a clk flop to a reg_clk flop shortens its chain
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) reg_clk = ~reg_clk;
  end

  // chain length search
  // the smallest delay at which every bit seen equals the bit sent that many edges before
  function int delay_of(input int chain);
    int delay;
    int t;
    int match;
    delay_of = 0;
    for (delay = 1; delay + WINDOW <= cycles && delay_of == 0; delay = delay + 1) begin
      match = 1;
      for (t = delay; t < cycles && match; t = t + 1)
        if (seen[t][chain] !== sent[t - delay][chain])
          match = 0;
      if (match)
        delay_of = delay;
    end
  endfunction

  // shift pattern
  // random runs of 1 to 16 equal bits keep the logic behind the flops quieter than random bits,
  // which more than halves the run time, and every change of value still fixes the delay exactly
  function logic next_bit(input int chain);
    if (run[chain] == 0) begin
      level[chain] = ~level[chain];
      run[chain] = ($random(seed) >> 16) % 16 + 1;
    end
    run[chain] = run[chain] - 1;
    next_bit = level[chain];
  endfunction

  // shift
  // each chain is driven and observed on the falling edge of its own clock
  logic clk_done = 1'b0;
  logic reg_done = 1'b0;

  initial begin : clk_shift
    int t;
    int chain;
    wait (cycles > 0);
    for (t = 0; t < cycles; t = t + 1) begin
      @(negedge clk);
      for (chain = 0; chain < REG_CHAIN; chain = chain + 1) begin
        seen[t][chain] = scan_out[chain];
        sent[t][chain] = next_bit(chain);
        scan_in[chain] = sent[t][chain];
      end
    end
    clk_done = 1'b1;
  end

  initial begin : reg_shift
    int t;
    wait (cycles > 0);
    for (t = 0; t < cycles; t = t + 1) begin
      @(negedge reg_clk);
      seen[t][REG_CHAIN] = scan_out[REG_CHAIN];
      sent[t][REG_CHAIN] = next_bit(REG_CHAIN);
      scan_in[REG_CHAIN] = sent[t][REG_CHAIN];
    end
    reg_done = 1'b1;
  end

  initial begin : check
    int chain;
    int total;
    int shortest;
    int longest;
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("FAIL: +flops=N (scan flops in the netlist) is missing");
      $finish;
    end
    if (flops / (CHAINS - 1) + 4 * WINDOW > DEPTH) begin
      $display("FAIL: %0d scan flops need more than the testbench depth of %0d cycles", flops, DEPTH);
      $finish;
    end
    cycles = flops / (CHAINS - 1) + 4 * WINDOW;
    wait (clk_done && reg_done);

    // lengths and their sum
    total = 0;
    shortest = DEPTH;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lengths[chain] = delay_of(chain);
      total = total + lengths[chain];
      if (lengths[chain] == 0) begin
        $display("chain %0d: the pattern never reached scan_out[%0d] within %0d edges", chain, chain, cycles - WINDOW);
        failures = failures + 1;
      end else begin
        $display("chain %0d: %0d flops", chain, lengths[chain]);
      end
      if (chain != REG_CHAIN && lengths[chain] < shortest)
        shortest = lengths[chain];
      if (chain != REG_CHAIN && lengths[chain] > longest)
        longest = lengths[chain];
    end
    if (total != flops) begin
      $display("chains hold %0d flops, the netlist %0d", total, flops);
      failures = failures + 1;
    end
    if (longest - shortest > 1) begin
      $display("clk chains range from %0d to %0d flops", shortest, longest);
      failures = failures + 1;
    end

    if (failures == 0)
      $display("PASS: %0d scan flops shifted through %0d chains", flops, CHAINS);
    else
      $display("FAIL: %0d scan faults", failures);
    $finish;
  end

endmodule
