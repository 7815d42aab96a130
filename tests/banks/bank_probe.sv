// Bank coverage probes, bound into the RTL for the bench runs of tests/banks/run.sh.
// They only observe: every port is an input, and nothing in the design reads them.

// Buffer accesses by bank and kind, and pairs of reads in one channel where a read of one
// bank follows a read of the other bank, the case that the masked channel OR guards.
module beq_buffer_probe (
  input wire        clk,
  input wire        rst_n,
  input wire        write_access,
  input wire        eq_access,
  input wire        sv_access,
  input wire [10:0] access_addr
);

  longint cycle = 0;
  longint writes [8];
  longint eq_reads [8];
  longint sv_reads [8];
  // other-bank read pairs [earlier kind][later kind][earlier bank], kind 0 equalizer and
  // 1 solver, bank 0 even and 1 odd; next: the later read is the channel's next access slot
  longint pairs_next [2][2][2];
  longint pairs_any [2][2][2];
  bit     last_valid [4];
  bit     last_kind [4];
  bit     last_bank [4];
  longint last_cycle [4];

  initial begin
    for (int b = 0; b < 8; b++) begin
      writes[b] = 0;
      eq_reads[b] = 0;
      sv_reads[b] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        for (int k = 0; k < 2; k++) begin
          pairs_next[i][j][k] = 0;
          pairs_any[i][j][k] = 0;
        end
      end
    end
    for (int c = 0; c < 4; c++) last_valid[c] = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b1) begin
      if (write_access === 1'b1) begin
        writes[access_addr[10:8]] <= writes[access_addr[10:8]] + 1;
      end
      if (eq_access === 1'b1 || sv_access === 1'b1) begin
        automatic int channel = access_addr[10:9];
        automatic bit kind = sv_access;
        automatic bit bank = access_addr[8];
        if (kind) sv_reads[access_addr[10:8]] <= sv_reads[access_addr[10:8]] + 1;
        else eq_reads[access_addr[10:8]] <= eq_reads[access_addr[10:8]] + 1;
        if (last_valid[channel] && last_bank[channel] != bank) begin
          pairs_any[last_kind[channel]][kind][last_bank[channel]] <=
            pairs_any[last_kind[channel]][kind][last_bank[channel]] + 1;
          if (cycle - last_cycle[channel] == 2) begin
            pairs_next[last_kind[channel]][kind][last_bank[channel]] <=
              pairs_next[last_kind[channel]][kind][last_bank[channel]] + 1;
          end
        end
        last_valid[channel] <= 1'b1;
        last_kind[channel] <= kind;
        last_bank[channel] <= bank;
        last_cycle[channel] <= cycle;
      end
    end
  end

  final begin
    for (int b = 0; b < 8; b++) begin
      $display("BANKS buffer %0d writes %0d eq_reads %0d sv_reads %0d", b, writes[b], eq_reads[b],
        sv_reads[b]);
    end
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        for (int k = 0; k < 2; k++) begin
          $display("BANKS pair %0s_%0s_to_%0s_%0s next %0d any %0d", i ? "sv" : "eq", k ? "odd" : "even",
            j ? "sv" : "eq", k ? "even" : "odd", pairs_next[i][j][k], pairs_any[i][j][k]);
        end
      end
    end
  end

endmodule

// Accesses at one SRAM macro: writes and reads, and the rows that each touched.
module beq_sram_probe (
  input wire       clk_i,
  input wire       men_i,
  input wire       wen_i,
  input wire       ren_i,
  input wire [7:0] addr_i
);

  longint     writes = 0;
  longint     reads = 0;
  bit [255:0] rows_written = '0;
  bit [255:0] rows_read = '0;

  always @(posedge clk_i) begin
    if (men_i === 1'b1 && wen_i === 1'b1) begin
      writes <= writes + 1;
      rows_written[addr_i] <= 1'b1;
    end
    if (men_i === 1'b1 && ren_i === 1'b1 && wen_i !== 1'b1) begin
      reads <= reads + 1;
      rows_read[addr_i] <= 1'b1;
    end
  end

  final begin
    $display("BANKS sram %m writes %0d reads %0d rows_written %0d rows_read %0d", writes, reads,
      $countones(rows_written), $countones(rows_read));
  end

endmodule

bind beq_buffer beq_buffer_probe u_buffer_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .write_access (write_access),
  .eq_access    (eq_access),
  .sv_access    (sv_access),
  .access_addr  (access_addr)
);

bind beq_sram beq_sram_probe u_sram_probe (
  .clk_i  (clk_i),
  .men_i  (men_i),
  .wen_i  (wen_i),
  .ren_i  (ren_i),
  .addr_i (addr_i)
);
