module beq_solver #(
  parameter NUM_ROT = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         start,
  input  wire [10:0]  start_base,
  input  wire [10:0]  words_written,
  input  wire         abort,
  input  wire [2:0]   frame_phase,
  input  wire [63:0]  rd_data,
  input  wire         rd_valid,
  input  wire [15:0]  cond_fraction,
  input  wire [21:0]  cond_min,
  input  wire         result_ready,
  output reg          busy,
  output reg          rd_en,
  output reg  [10:0]  rd_addr,
  output reg          result_valid,
  output reg  [223:0] result_taps,
  output reg          result_flag,
  output reg          result_abort
);

  localparam integer WORDS = 35;
  localparam integer DELAY = 600;

  reg [10:0] base;
  integer    issued;
  integer    returned;
  integer    wait_count;
  reg [63:0] first_word;
  reg [10:0] last_written;
  integer    t;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      rd_en <= 1'b0;
      result_valid <= 1'b0;
      result_abort <= 1'b0;
      issued = 0;
      returned = 0;
      wait_count = 0;
    end else begin
      rd_en <= 1'b0;
      if (start) begin
        if (busy) $error("solver model: start while busy");
        busy <= 1'b1;
        base = start_base;
        issued = 0;
        returned = 0;
        wait_count = 0;
      end else if (busy & ~result_valid) begin
        if (abort) begin
          result_valid <= 1'b1;
          result_abort <= 1'b1;
        end else begin
          if ((frame_phase == 3'd3) && (issued < WORDS) && (issued < words_written)) begin
            if (issued >= words_written) $error("solver model: read of word %0d with %0d written", issued, words_written);
            rd_en <= 1'b1;
            rd_addr <= base + issued[10:0];
            issued = issued + 1;
          end
          if (rd_valid) begin
            if (returned == 0) first_word = rd_data;
            returned = returned + 1;
          end
          if (returned == WORDS) begin
            wait_count = wait_count + 1;
            if (wait_count == DELAY) begin
              // taps made from sample 0, flagged when its I bit 0 is set
              for (t = 0; t < 8; t = t + 1) begin
                result_taps[28*t +: 28] <= {first_word[29:16] + t[13:0], first_word[13:0]};
              end
              result_flag <= first_word[16];
              result_abort <= 1'b0;
              result_valid <= 1'b1;
            end
          end
        end
      end else if (result_valid & result_ready) begin
        result_valid <= 1'b0;
        result_abort <= 1'b0;
        busy <= 1'b0;
      end
      if (busy && !abort && words_written < last_written) begin
        $error("solver model: words written fell from %0d to %0d", last_written, words_written);
      end
      last_written = start ? 11'd0 : words_written;
    end
  end

endmodule
