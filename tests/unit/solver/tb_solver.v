`timescale 1ns/1ps

module tb_solver;

  parameter NUM_ROT = 2;
  parameter FOLD = 2;

  localparam RECORD = 32;
  localparam WORDS = 34;
  localparam MAX_CASES = 64;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg          rst_n = 1'b0;
  reg          start = 1'b0;
  reg  [10:0]  start_base = 11'd0;
  reg  [10:0]  words_written = 11'd0;
  reg          abort = 1'b0;
  reg  [2:0]   frame_phase = 3'd0;
  reg  [63:0]  rd_data = 64'd0;
  reg          rd_valid = 1'b0;
  reg  [15:0]  cond_fraction = 16'd0;
  reg  [21:0]  cond_min = 22'd0;
  reg          result_ready = 1'b0;

  wire         busy;
  wire         rd_en;
  wire [10:0]  rd_addr;
  wire         result_valid;
  wire [223:0] result_taps;
  wire         result_flag;
  wire         result_abort;

  beq_solver #(
    .NUM_ROT (NUM_ROT),
    .FOLD    (FOLD)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .start_base    (start_base),
    .words_written (words_written),
    .abort         (abort),
    .busy          (busy),
    .frame_phase   (frame_phase),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .cond_fraction (cond_fraction),
    .cond_min      (cond_min),
    .result_valid  (result_valid),
    .result_taps   (result_taps),
    .result_flag   (result_flag),
    .result_abort  (result_abort),
    .result_ready  (result_ready)
  );

  reg [63:0] words [0:MAX_CASES*WORDS-1];
  reg [31:0] cases [0:MAX_CASES*RECORD-1];

  integer case_count;
  integer errors = 0;
  integer global_cycle = 0;
  integer index;
  integer cycle;
  integer expected_word;
  integer return_at [0:3];
  reg [63:0] return_data [0:3];
  reg [1023:0] path;

  // per-case record fields
  integer exp_flag;
  integer exp_cycles;
  integer abort_at;
  integer gap;
  integer offset;
  integer hold;
  reg [223:0] exp_taps;

  integer k;
  integer seen_valid;
  integer held;
  integer done;
  integer min_cycles;
  integer max_cycles;

  function integer written;
    input integer c;
    integer w;
    begin
      written = 0;
      for (w = 0; w < 600; w = w + 1) begin
        if (offset + gap * w <= c) begin
          written = w + 1;
        end
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL no +vectors");
      $finish;
    end
    if (!$value$plusargs("cases=%d", case_count)) begin
      case_count = 1;
    end
    $readmemh({path, "/words.hex"}, words);
    if (NUM_ROT == 3 && FOLD == 2) begin
      $readmemh({path, "/cases_3_2.hex"}, cases);
    end else if (NUM_ROT == 3) begin
      $readmemh({path, "/cases_3_1.hex"}, cases);
    end else if (FOLD == 2) begin
      $readmemh({path, "/cases_2_2.hex"}, cases);
    end else begin
      $readmemh({path, "/cases_2_1.hex"}, cases);
    end
    min_cycles = 100000;
    max_cycles = 0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (index = 0; index < case_count; index = index + 1) begin
      cond_fraction = cases[index*RECORD + 0][15:0];
      cond_min = cases[index*RECORD + 1][21:0];
      exp_flag = cases[index*RECORD + 2];
      exp_cycles = cases[index*RECORD + 3];
      abort_at = cases[index*RECORD + 4];
      gap = cases[index*RECORD + 6];
      offset = cases[index*RECORD + 7];
      start_base = cases[index*RECORD + 8][10:0];
      hold = cases[index*RECORD + 9];
      for (k = 0; k < 7; k = k + 1) begin
        exp_taps[32*k +: 32] = cases[index*RECORD + 10 + k];
      end

      // align the start with the recorded frame phase
      while (frame_phase != cases[index*RECORD + 5][2:0] + 3'd7) begin
        @(negedge clk);
        frame_phase = frame_phase + 3'd1;
        global_cycle = global_cycle + 1;
      end

      cycle = 0;
      expected_word = 0;
      seen_valid = -1;
      held = 0;
      done = 0;
      for (k = 0; k < 4; k = k + 1) begin
        return_at[k] = -1;
      end

      while (!done) begin
        @(negedge clk);
        frame_phase = frame_phase + 3'd1;
        global_cycle = global_cycle + 1;

        // inputs of this cycle
        start = (cycle == 0);
        words_written = written(cycle);
        abort = (abort_at != 0) && (cycle == abort_at);
        rd_valid = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
          if (return_at[k] == cycle) begin
            rd_valid = 1'b1;
            rd_data = return_data[k];
            return_at[k] = -1;
          end
        end

        // read requests
        if (rd_en) begin
          if (frame_phase != 3'd4 && frame_phase != 3'd6) begin
            $display("case %0d: read in frame phase %0d", index, frame_phase);
            errors = errors + 1;
          end
          if (((rd_addr - start_base) & 11'h7FF) != expected_word) begin
            $display("case %0d: read word %0d, expected %0d", index, (rd_addr - start_base) & 11'h7FF, expected_word);
            errors = errors + 1;
          end
          if (expected_word >= words_written || expected_word >= WORDS) begin
            $display("case %0d: word %0d read before it was written", index, expected_word);
            errors = errors + 1;
          end
          for (k = 0; k < 4; k = k + 1) begin
            if (return_at[k] < 0 && rd_en) begin
              return_at[k] = cycle + 4;
              return_data[k] = words[index*WORDS + expected_word];
              k = 4;
            end
          end
          expected_word = expected_word + 1;
        end

        if (cycle > 0 && !busy) begin
          $display("case %0d: busy low at cycle %0d", index, cycle);
          errors = errors + 1;
          done = 1;
        end

        // result and hand-off
        result_ready = 1'b0;
        if (result_valid) begin
          if (seen_valid < 0) begin
            seen_valid = cycle;
            if (abort_at != 0 && abort_at < cycle) begin
              if (!result_abort) begin
                $display("case %0d: aborted solve without result_abort", index);
                errors = errors + 1;
              end
            end else begin
              if (result_abort || result_flag != exp_flag[0] || result_taps != exp_taps) begin
                $display("case %0d: result flag %0d abort %0d, expected flag %0d", index, result_flag, result_abort, exp_flag);
                $display("  taps     %h", result_taps);
                $display("  expected %h", exp_taps);
                errors = errors + 1;
              end
              if (cycle != exp_cycles) begin
                $display("case %0d: result after %0d cycles, model %0d", index, cycle, exp_cycles);
                errors = errors + 1;
              end
              if (cycle < min_cycles) min_cycles = cycle;
              if (cycle > max_cycles) max_cycles = cycle;
            end
          end else if (abort_at == 0 && result_taps != exp_taps) begin
            $display("case %0d: taps changed while held", index);
            errors = errors + 1;
          end
          if (held >= hold) begin
            result_ready = 1'b1;
            done = 1;
            if (abort_at != 0 && !result_abort) begin
              $display("case %0d: result handed off without result_abort", index);
              errors = errors + 1;
            end
          end
          held = held + 1;
        end

        if (cycle > 8000) begin
          $display("case %0d: no result", index);
          errors = errors + 1;
          done = 1;
        end
        cycle = cycle + 1;
      end

      if (abort_at == 0) begin
        $display("case %0d: %0d cycles, flag %0d", index, seen_valid, exp_flag);
      end else begin
        $display("case %0d: aborted at cycle %0d, result after %0d cycles", index, abort_at, seen_valid);
      end

      @(negedge clk);
      frame_phase = frame_phase + 3'd1;
      result_ready = 1'b0;
      abort = 1'b0;
      start = 1'b0;
      rd_valid = 1'b0;
      if (busy || result_valid) begin
        $display("case %0d: still busy after the hand-off", index);
        errors = errors + 1;
      end
    end

    $display("FIGURE solve_cycles_min %0d", min_cycles);
    $display("FIGURE solve_cycles_max %0d", max_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
