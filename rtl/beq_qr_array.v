module beq_qr_array #(
  parameter NUM_ROT = 2,
  parameter FOLD = 2,
  parameter HISTORY = 16
) (
  input  wire                  clk,

  input  wire [5:0]            slot,
  input  wire [5:0]            slot_next,
  input  wire [NUM_ROT*4+1:0]  phase_lead,
  input  wire [HISTORY-1:0]    history_valid,
  input  wire [HISTORY-1:0]    history_first,
  input  wire [255:0]          window,
  input  wire [47:0]           rhs,
  output wire [5:0]            period_last,
  output wire [9:0]            drain_cycles,

  output wire [NUM_ROT*6-1:0]  factor_read_entry,
  output wire [NUM_ROT*6-1:0]  factor_read_entry_next,
  input  wire [NUM_ROT*48-1:0] factor_read_data,
  output wire [NUM_ROT-1:0]    factor_write,
  output wire [NUM_ROT*6-1:0]  factor_write_entry,
  output wire [NUM_ROT*48-1:0] factor_write_data
);

  // delay line length from the schedule
  localparam DELAY = 4;
  localparam STAGES = 32 / FOLD;

  // folded elements take operations in even slots and advance their stages in odd slots,
  // and the phase select reaches the delay lines and direction bits through toggling copies
  wire [NUM_ROT*DELAY-1:0] delay_shift;
  wire [STAGES-1:0]        stage_second;
  wire [STAGES-1:0]        stage_second_next;

  generate
    if (FOLD == 2) begin : g_phase
      reg [NUM_ROT*DELAY-1:0] delay_copy;
      reg [STAGES-1:0]        stage_copy;

      always @(posedge clk) begin
        delay_copy <= ~({NUM_ROT*DELAY{phase_lead[NUM_ROT*4]}} & delay_copy);
        stage_copy <= ~({STAGES{phase_lead[NUM_ROT*4+1]}} & stage_copy);
      end

      assign delay_shift = delay_copy;
      assign stage_second = stage_copy;
      assign stage_second_next = ~({STAGES{phase_lead[NUM_ROT*4+1]}} & stage_copy);
    end else begin : g_single
      assign delay_shift = {NUM_ROT*DELAY{1'b1}};
      assign stage_second = {STAGES{1'b0}};
      assign stage_second_next = {STAGES{1'b0}};
    end
  endgenerate

  // the table is read a cycle ahead, so the operations of a slot start from flops
  wire [NUM_ROT-1:0]   table_valid;
  wire [NUM_ROT*3-1:0] table_row;
  wire [NUM_ROT*4-1:0] table_column;
  wire [NUM_ROT*4-1:0] table_depth;
  wire [NUM_ROT*2-1:0] table_source;
  wire [NUM_ROT*4-1:0] table_tap;

  beq_qr_schedule #(
    .NUM_ROT (NUM_ROT),
    .FOLD    (FOLD)
  ) u_schedule (
    .slot_i        (slot_next),
    .valid_o       (table_valid),
    .row_o         (table_row),
    .column_o      (table_column),
    .depth_o       (table_depth),
    .source_o      (table_source),
    .tap_o         (table_tap),
    .period_last_o (period_last),
    .drain_o       (drain_cycles)
  );

  reg [NUM_ROT-1:0]   op_valid;
  reg [NUM_ROT*3-1:0] op_row;
  reg [NUM_ROT*4-1:0] op_column;
  reg [NUM_ROT*4-1:0] op_depth;

  // one-hot source and tap, so each select bit drives a single 48-bit operand
  reg [NUM_ROT*NUM_ROT*DELAY-1:0] op_select;

  integer select_element;
  integer select_source;
  integer select_tap;

  always @(posedge clk) begin
    for (select_element = 0; select_element < NUM_ROT; select_element = select_element + 1) begin
      for (select_source = 0; select_source < NUM_ROT; select_source = select_source + 1) begin
        for (select_tap = 0; select_tap < DELAY; select_tap = select_tap + 1) begin
          op_select[NUM_ROT*DELAY*select_element + DELAY*select_source + select_tap] <=
            table_source[2*select_element +: 2] == select_source && table_tap[4*select_element +: 4] == select_tap;
        end
      end
    end
  end

  always @(posedge clk) begin
    op_valid <= table_valid;
    op_row <= table_row;
    op_column <= table_column;
    op_depth <= table_depth;
  end

  // outgoing elements wait in a short delay line behind each element
  wire [47:0] element_x [0:NUM_ROT-1];
  reg  [47:0] delay_line [0:NUM_ROT-1][1:DELAY-1];

  integer e;
  integer d;

  always @(posedge clk) begin
    for (e = 0; e < NUM_ROT; e = e + 1) begin
      if (delay_shift[DELAY*e + 1]) begin
        delay_line[e][1] <= element_x[e];
      end
      for (d = 2; d < DELAY; d = d + 1) begin
        if (delay_shift[DELAY*e + d]) begin
          delay_line[e][d] <= delay_line[e][d-1];
        end
      end
    end
  end

  // direction bits of each triangle row, written by its boundary operation iteration by iteration
  reg  [31:0] direction [0:7];

  wire [NUM_ROT*STAGES*3-1:0] stage_row;
  wire [NUM_ROT*STAGES*3-1:0] stage_row_next;
  wire [NUM_ROT*STAGES-1:0]   stage_boundary;
  wire [NUM_ROT*STAGES-1:0]   stage_decision;
  reg  [NUM_ROT*STAGES-1:0]   stage_direction;

  // direction bit that each stage works on in this cycle
  wire [4:0] stage_iteration [0:STAGES-1];
  wire [4:0] stage_iteration_next [0:STAGES-1];

  genvar t;
  generate
    for (t = 0; t < STAGES; t = t + 1) begin : g_iteration
      if (t < STAGES / 2) begin : g_first_pass
        assign stage_iteration[t] = FOLD * t + stage_second[t];
        assign stage_iteration_next[t] = FOLD * t + stage_second_next[t];
      end else begin : g_second_pass
        assign stage_iteration[t] = 16 + FOLD * (t - STAGES / 2) + stage_second[t];
        assign stage_iteration_next[t] = 16 + FOLD * (t - STAGES / 2) + stage_second_next[t];
      end
    end
  endgenerate

  integer write_element;
  integer write_stage;
  integer read_element;
  integer read_stage;
  integer bypass_element;

  always @(posedge clk) begin
    for (write_element = 0; write_element < NUM_ROT; write_element = write_element + 1) begin
      for (write_stage = 0; write_stage < STAGES; write_stage = write_stage + 1) begin
        if (stage_boundary[STAGES*write_element + write_stage]) begin
          direction[stage_row[3*(STAGES*write_element + write_stage) +: 3]][stage_iteration[write_stage]] <=
            stage_decision[STAGES*write_element + write_stage];
        end
      end
    end
  end

  // the direction bit is read a cycle ahead from the row and iteration the stage will hold
  // next, so the rotator adders start from a flop, and a bit written in this cycle is
  // forwarded because only the same stage of some element can write it
  always @(posedge clk) begin
    for (read_element = 0; read_element < NUM_ROT; read_element = read_element + 1) begin
      for (read_stage = 0; read_stage < STAGES; read_stage = read_stage + 1) begin
        stage_direction[STAGES*read_element + read_stage] <=
          direction[stage_row_next[3*(STAGES*read_element + read_stage) +: 3]][stage_iteration_next[read_stage]];
        for (bypass_element = 0; bypass_element < NUM_ROT; bypass_element = bypass_element + 1) begin
          if (stage_boundary[STAGES*bypass_element + read_stage] &&
              stage_row[3*(STAGES*bypass_element + read_stage) +: 3] ==
                stage_row_next[3*(STAGES*read_element + read_stage) +: 3] &&
              stage_iteration[read_stage] == stage_iteration_next[read_stage]) begin
            stage_direction[STAGES*read_element + read_stage] <= stage_decision[STAGES*bypass_element + read_stage];
          end
        end
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < NUM_ROT; g = g + 1) begin : g_element
      wire [2:0]  row = op_row[3*g +: 3];
      wire [3:0]  column = op_column[4*g +: 4];
      wire [3:0]  depth = op_depth[4*g +: 4];
      wire [NUM_ROT*DELAY-1:0] select = op_select[NUM_ROT*DELAY*g +: NUM_ROT*DELAY];

      reg  [5:0]  entry;
      reg  [47:0] x;
      reg  [47:0] earlier;
      reg  [31:0] sample;

      integer source_index;
      integer tap_index;

      always @(*) begin
        earlier = 48'd0;
        for (source_index = 0; source_index < NUM_ROT; source_index = source_index + 1) begin
          earlier = earlier | ({48{select[DELAY*source_index]}} & element_x[source_index]);
          for (tap_index = 1; tap_index < DELAY; tap_index = tap_index + 1) begin
            earlier = earlier | ({48{select[DELAY*source_index + tap_index]}} & delay_line[source_index][tap_index]);
          end
        end
      end

      always @(*) begin
        case (row)
          3'd0: entry = 6'd0;
          3'd1: entry = 6'd9;
          3'd2: entry = 6'd17;
          3'd3: entry = 6'd24;
          3'd4: entry = 6'd30;
          3'd5: entry = 6'd35;
          3'd6: entry = 6'd39;
          default: entry = 6'd42;
        endcase
        entry = entry + {2'b00, column} - {3'b000, row};
      end

      always @(*) begin
        sample = window[32*column[2:0] +: 32];
        if (row != 3'd0) begin
          x = earlier;
        end else if (column[3]) begin
          x = rhs;
        end else begin
          x = {{5{sample[31]}}, sample[31:16], 3'b000, {5{sample[15]}}, sample[15:0], 3'b000};
        end
      end

      beq_rotator #(
        .FOLD (FOLD)
      ) u_rotator (
        .clk                    (clk),
        .phase_lead             (phase_lead[4*g +: 4]),
        .issue_boundary         (op_valid[g] && row == column[2:0] && !column[3]),
        .issue_row              (row),
        .issue_entry            (entry),
        .issue_write            (op_valid[g] && history_valid[depth]),
        .issue_first            (history_first[depth]),
        .issue_x                (x),
        .stage_row              (stage_row[3*STAGES*g +: 3*STAGES]),
        .stage_row_next         (stage_row_next[3*STAGES*g +: 3*STAGES]),
        .stage_boundary         (stage_boundary[STAGES*g +: STAGES]),
        .stage_decision         (stage_decision[STAGES*g +: STAGES]),
        .stage_direction        (stage_direction[STAGES*g +: STAGES]),
        .factor_read_entry      (factor_read_entry[6*g +: 6]),
        .factor_read_entry_next (factor_read_entry_next[6*g +: 6]),
        .factor_read_data       (factor_read_data[48*g +: 48]),
        .factor_write           (factor_write[g]),
        .factor_write_entry     (factor_write_entry[6*g +: 6]),
        .factor_write_data      (factor_write_data[48*g +: 48]),
        .result_x               (element_x[g])
      );
    end
  endgenerate

endmodule
