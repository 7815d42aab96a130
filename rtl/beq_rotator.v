module beq_rotator #(
  parameter FOLD = 2
) (
  input  wire        clk,
  input  wire [3:0]  phase_lead,

  input  wire        issue_boundary,
  input  wire [2:0]  issue_row,
  input  wire [5:0]  issue_entry,
  input  wire        issue_write,
  input  wire        issue_first,
  input  wire [47:0] issue_x,

  output wire [3*32/FOLD-1:0] stage_row,
  output wire [3*32/FOLD-1:0] stage_row_next,
  output wire [32/FOLD-1:0]   stage_boundary,
  output wire [32/FOLD-1:0]   stage_decision,
  input  wire [32/FOLD-1:0]   stage_direction,

  output wire [5:0]  factor_read_entry,
  output wire [5:0]  factor_read_entry_next,
  input  wire [47:0] factor_read_data,

  output wire        factor_write,
  output wire [5:0]  factor_write_entry,
  output wire [47:0] factor_write_data,

  output reg  [47:0] result_x
);

  // 24-bit two's complement, a sample enters as sample * 8
  localparam W = 24;

  // a folded stage runs two iterations, taking the operation from the stage before it in
  // one cycle and iterating on its own result in the next
  localparam S = 16 / FOLD;

  // copies of the shift select in each stage, eight loads at most
  function integer shift_copies;
    input integer stage;
    begin
      if (FOLD == 1) begin
        shift_copies = 1;
      end else begin
        shift_copies = (24 - FOLD * stage + 7) / 8;
      end
    end
  endfunction

  function integer shift_offset;
    input integer stage;
    integer j;
    begin
      shift_offset = 0;
      for (j = 0; j < stage; j = j + 1) begin
        shift_offset = shift_offset + shift_copies(j);
      end
    end
  endfunction

  localparam SHIFT_SELECTS = shift_offset(S);

  // phase selects
  wire [SHIFT_SELECTS-1:0] p1_second_u;
  wire [SHIFT_SELECTS-1:0] p1_second_v;
  wire [S-1:0] p1_take;
  wire [S-1:0] p1_advance;
  wire [SHIFT_SELECTS-1:0] p2_second_ar;
  wire [SHIFT_SELECTS-1:0] p2_second_ai;
  wire [SHIFT_SELECTS-1:0] p2_second_br;
  wire [SHIFT_SELECTS-1:0] p2_second_bi;
  wire [S-1:0] p2_take_a;
  wire [S-1:0] p2_take_b;
  wire [S-1:0] p2_advance;
  wire         scale_advance;
  wire         hold_result;
  wire [S-1:0] p1_advance_next;
  wire [S-1:0] p2_advance_next;

  // phase copies
  generate
    if (FOLD == 2) begin : g_phase
      // each copy toggles on its own output and is set while phase_lead is low at the start
      // of a solve, which keeps synthesis from merging the copies back into one flop
      reg [SHIFT_SELECTS-1:0] p1_copy_u;
      reg [SHIFT_SELECTS-1:0] p1_copy_v;
      reg [S-1:0] p1_copy_take;
      reg [S-1:0] p1_copy_control;
      reg [SHIFT_SELECTS-1:0] p2_copy_ar;
      reg [SHIFT_SELECTS-1:0] p2_copy_ai;
      reg [SHIFT_SELECTS-1:0] p2_copy_br;
      reg [SHIFT_SELECTS-1:0] p2_copy_bi;
      reg [S-1:0] p2_copy_take_a;
      reg [S-1:0] p2_copy_take_b;
      reg [S-1:0] p2_copy_control;
      reg [1:0]   scale_copy;

      always @(posedge clk) begin
        p1_copy_u <= ~({SHIFT_SELECTS{phase_lead[0]}} & p1_copy_u);
        p1_copy_v <= ~({SHIFT_SELECTS{phase_lead[0]}} & p1_copy_v);
        p1_copy_take <= ~({S{phase_lead[0]}} & p1_copy_take);
        p1_copy_control <= ~({S{phase_lead[0]}} & p1_copy_control);
        p2_copy_ar <= ~({SHIFT_SELECTS{phase_lead[1]}} & p2_copy_ar);
        p2_copy_ai <= ~({SHIFT_SELECTS{phase_lead[1]}} & p2_copy_ai);
        p2_copy_take_a <= ~({S{phase_lead[1]}} & p2_copy_take_a);
        p2_copy_br <= ~({SHIFT_SELECTS{phase_lead[2]}} & p2_copy_br);
        p2_copy_bi <= ~({SHIFT_SELECTS{phase_lead[2]}} & p2_copy_bi);
        p2_copy_take_b <= ~({S{phase_lead[2]}} & p2_copy_take_b);
        p2_copy_control <= ~({S{phase_lead[3]}} & p2_copy_control);
        scale_copy <= ~({2{phase_lead[3]}} & scale_copy);
      end

      // the cycle of a second iteration is also the one in which the stage before finishes
      assign p1_second_u = p1_copy_u;
      assign p1_second_v = p1_copy_v;
      assign p1_take = p1_copy_take;
      assign p1_advance = ~p1_copy_control;
      assign p2_second_ar = p2_copy_ar;
      assign p2_second_ai = p2_copy_ai;
      assign p2_second_br = p2_copy_br;
      assign p2_second_bi = p2_copy_bi;
      assign p2_take_a = p2_copy_take_a;
      assign p2_take_b = p2_copy_take_b;
      assign p2_advance = ~p2_copy_control;
      assign scale_advance = ~scale_copy[0];
      assign hold_result = scale_copy[1];
      assign p1_advance_next = {S{phase_lead[0]}} & p1_copy_control;
      assign p2_advance_next = {S{phase_lead[3]}} & p2_copy_control;
    end else begin : g_single
      assign p1_second_u = {SHIFT_SELECTS{1'b0}};
      assign p1_second_v = {SHIFT_SELECTS{1'b0}};
      assign p1_take = {S{1'b1}};
      assign p1_advance = {S{1'b1}};
      assign p2_second_ar = {SHIFT_SELECTS{1'b0}};
      assign p2_second_ai = {SHIFT_SELECTS{1'b0}};
      assign p2_second_br = {SHIFT_SELECTS{1'b0}};
      assign p2_second_bi = {SHIFT_SELECTS{1'b0}};
      assign p2_take_a = {S{1'b1}};
      assign p2_take_b = {S{1'b1}};
      assign p2_advance = {S{1'b1}};
      assign scale_advance = 1'b1;
      assign hold_result = 1'b1;
      assign p1_advance_next = {S{1'b1}};
      assign p2_advance_next = {S{1'b1}};
    end
  endgenerate

  integer p1_index;
  integer p2_index;

  // issue register of the control fields
  reg [2:0]   in_row;
  reg [5:0]   in_entry;
  reg         in_write;
  reg         in_first;

  always @(posedge clk) begin
    in_row <= issue_row;
    in_entry <= issue_entry;
    in_write <= issue_write;
    in_first <= issue_first;
  end

  // pass one, phase of the incoming element
  reg [W-1:0] p1_u [0:S-1];
  reg [W-1:0] p1_v [0:S-1];
  reg         p1_boundary [0:S-1];
  reg         p1_flip [0:S-1];
  reg         p1_sign_n [0:S-1];
  reg [2:0]   p1_row [0:S-1];
  reg [5:0]   p1_entry [0:S-1];
  reg         p1_write [0:S-1];
  reg         p1_first [0:S-1];

  wire [W-1:0] p1_u_result [0:S-1];
  wire [W-1:0] p1_v_result [0:S-1];
  wire [W-1:0] p1_u_next [0:S-1];
  wire [W-1:0] p1_v_next [0:S-1];
  wire         p1_boundary_next [0:S-1];
  wire         p1_flip_next [0:S-1];

  genvar m;
  generate
    for (m = 0; m < S; m = m + 1) begin : g_pass1
      localparam OFFSET = shift_offset(m);
      localparam COPIES = shift_copies(m);

      wire [W-1:0] u = p1_u[m];
      wire [W-1:0] v = p1_v[m];

      // shifted terms and their rounding bits for both iterations of the stage
      wire [W-1:0] u_shift;
      wire [W-1:0] v_shift;
      wire u_half;
      wire v_half;

      beq_rotator_shift #(
        .FOLD   (FOLD),
        .STAGE  (m),
        .COPIES (COPIES)
      ) u_shift_u (
        .second (p1_second_u[OFFSET +: COPIES]),
        .value  (u),
        .term   (u_shift),
        .half   (u_half)
      );
      beq_rotator_shift #(
        .FOLD   (FOLD),
        .STAGE  (m),
        .COPIES (COPIES)
      ) u_shift_v (
        .second (p1_second_v[OFFSET +: COPIES]),
        .value  (v),
        .term   (v_shift),
        .half   (v_half)
      );

      // an element left of the imaginary axis is vectored onto the negative real axis
      wire decision = p1_sign_n[m] ^ p1_flip[m];
      wire d = p1_boundary[m] ? decision : stage_direction[m];

      // both directions are added and d picks the result, so the buffer tree of d runs
      // beside the carry chain, the rounding bit of the shifted term being the carry input
      wire [W-1:0] u_plus = u + v_shift + {{W-1{1'b0}}, v_half};
      wire [W-1:0] u_minus = u + ~v_shift + {{W-1{1'b0}}, ~v_half};
      wire [W-1:0] v_plus = v + u_shift + {{W-1{1'b0}}, u_half};
      wire [W-1:0] v_minus = v + ~u_shift + {{W-1{1'b0}}, ~u_half};
      assign p1_u_result[m] = d ? u_plus : u_minus;
      assign p1_v_result[m] = d ? v_minus : v_plus;

      // an operand register holds what its stage works on in the current cycle, so the
      // select between the stage before and the stage itself sits behind the adders
      wire [W-1:0] u_before;
      wire [W-1:0] v_before;
      wire         boundary_before;
      wire         flip_before;
      wire [2:0]   row_before;
      if (m == 0) begin : g_head
        assign u_before = issue_x[47:24];
        assign v_before = issue_x[23:0];
        assign boundary_before = issue_boundary;
        assign flip_before = issue_x[47];
        assign row_before = in_row;
      end else begin : g_body
        assign u_before = p1_u_result[m-1];
        assign v_before = p1_v_result[m-1];
        assign boundary_before = p1_boundary[m-1];
        assign flip_before = p1_flip[m-1];
        assign row_before = p1_row[m-1];
      end

      assign p1_u_next[m] = p1_take[m] ? u_before : p1_u_result[m];
      assign p1_v_next[m] = p1_take[m] ? v_before : p1_v_result[m];
      assign p1_boundary_next[m] = p1_take[m] ? boundary_before : p1_boundary[m];
      assign p1_flip_next[m] = p1_take[m] ? flip_before : p1_flip[m];

      assign stage_row[3*m +: 3] = p1_advance[m] ? row_before : p1_row[m];
      if (m == 0) begin : g_next_head
        assign stage_row_next[2:0] = p1_advance_next[0] ? issue_row : stage_row[2:0];
      end else begin : g_next_body
        assign stage_row_next[3*m +: 3] = p1_advance_next[m] ? stage_row[3*(m-1) +: 3] : stage_row[3*m +: 3];
      end
      assign stage_boundary[m] = p1_boundary[m];
      assign stage_decision[m] = decision;
    end
  endgenerate

  // the inverted sign is kept apart from the operand, whose sign bit has a wide fanout
  always @(posedge clk) begin
    for (p1_index = 0; p1_index < S; p1_index = p1_index + 1) begin
      p1_u[p1_index] <= p1_u_next[p1_index];
      p1_v[p1_index] <= p1_v_next[p1_index];
      p1_sign_n[p1_index] <= ~p1_v_next[p1_index][W-1];
      p1_boundary[p1_index] <= p1_boundary_next[p1_index];
      p1_flip[p1_index] <= p1_flip_next[p1_index];
    end
    if (p1_advance[0]) begin
      p1_row[0] <= in_row;
      p1_entry[0] <= in_entry;
      p1_write[0] <= in_write;
      p1_first[0] <= in_first;
    end
    for (p1_index = 1; p1_index < S; p1_index = p1_index + 1) begin
      if (p1_advance[p1_index]) begin
        p1_row[p1_index] <= p1_row[p1_index-1];
        p1_entry[p1_index] <= p1_entry[p1_index-1];
        p1_write[p1_index] <= p1_write[p1_index-1];
        p1_first[p1_index] <= p1_first[p1_index-1];
      end
    end
  end

  // factor entry read in the last cycle of pass one, the first row reads zero
  wire first_row;

  generate
    if (FOLD == 1) begin : g_read_unfolded
      assign factor_read_entry = p1_entry[S-2];
      assign factor_read_entry_next = p1_advance[S-2] ? p1_entry[S-3] : p1_entry[S-2];
      assign first_row = p1_first[S-2];
    end else begin : g_read_folded
      assign factor_read_entry = p1_entry[S-1];
      assign factor_read_entry_next = p1_advance[S-1] ? p1_entry[S-2] : p1_entry[S-1];
      assign first_row = p1_first[S-1];
    end
  endgenerate

  wire [W-1:0] read_r = first_row ? {W{1'b0}} : factor_read_data[47:24];
  wire [W-1:0] read_i = first_row ? {W{1'b0}} : factor_read_data[23:0];

  // pass two, real rotation of the factor row
  reg [W-1:0] p2_ar [0:S-1];
  reg [W-1:0] p2_ai [0:S-1];
  reg [W-1:0] p2_br [0:S-1];
  reg [W-1:0] p2_bi [0:S-1];
  reg         p2_boundary [0:S-1];
  reg         p2_decision [0:S-1];
  reg [2:0]   p2_row [0:S-1];
  reg [5:0]   p2_entry [0:S-1];
  reg         p2_write [0:S-1];

  wire [W-1:0] p2_ar_result [0:S-1];
  wire [W-1:0] p2_ai_result [0:S-1];
  wire [W-1:0] p2_br_result [0:S-1];
  wire [W-1:0] p2_bi_result [0:S-1];
  wire [W-1:0] p2_ar_next [0:S-1];
  wire [W-1:0] p2_ai_next [0:S-1];
  wire [W-1:0] p2_br_next [0:S-1];
  wire [W-1:0] p2_bi_next [0:S-1];
  wire         p2_boundary_next [0:S-1];

  generate
    for (m = 0; m < S; m = m + 1) begin : g_pass2
      localparam OFFSET = shift_offset(m);
      localparam COPIES = shift_copies(m);

      wire [W-1:0] ar = p2_ar[m];
      wire [W-1:0] ai = p2_ai[m];
      wire [W-1:0] br = p2_br[m];
      wire [W-1:0] bi = p2_bi[m];

      wire [W-1:0] ar_shift;
      wire [W-1:0] ai_shift;
      wire [W-1:0] br_shift;
      wire [W-1:0] bi_shift;
      wire ar_half;
      wire ai_half;
      wire br_half;
      wire bi_half;

      beq_rotator_shift #(
        .FOLD   (FOLD),
        .STAGE  (m),
        .COPIES (COPIES)
      ) u_shift_ar (
        .second (p2_second_ar[OFFSET +: COPIES]),
        .value  (ar),
        .term   (ar_shift),
        .half   (ar_half)
      );
      beq_rotator_shift #(
        .FOLD   (FOLD),
        .STAGE  (m),
        .COPIES (COPIES)
      ) u_shift_ai (
        .second (p2_second_ai[OFFSET +: COPIES]),
        .value  (ai),
        .term   (ai_shift),
        .half   (ai_half)
      );
      beq_rotator_shift #(
        .FOLD   (FOLD),
        .STAGE  (m),
        .COPIES (COPIES)
      ) u_shift_br (
        .second (p2_second_br[OFFSET +: COPIES]),
        .value  (br),
        .term   (br_shift),
        .half   (br_half)
      );
      beq_rotator_shift #(
        .FOLD   (FOLD),
        .STAGE  (m),
        .COPIES (COPIES)
      ) u_shift_bi (
        .second (p2_second_bi[OFFSET +: COPIES]),
        .value  (bi),
        .term   (bi_shift),
        .half   (bi_half)
      );

      wire d = p2_boundary[m] ? p2_decision[m] : stage_direction[S+m];

      wire [W-1:0] ar_plus = ar + br_shift + {{W-1{1'b0}}, br_half};
      wire [W-1:0] ar_minus = ar + ~br_shift + {{W-1{1'b0}}, ~br_half};
      wire [W-1:0] br_plus = br + ar_shift + {{W-1{1'b0}}, ar_half};
      wire [W-1:0] br_minus = br + ~ar_shift + {{W-1{1'b0}}, ~ar_half};
      wire [W-1:0] ai_plus = ai + bi_shift + {{W-1{1'b0}}, bi_half};
      wire [W-1:0] ai_minus = ai + ~bi_shift + {{W-1{1'b0}}, ~bi_half};
      wire [W-1:0] bi_plus = bi + ai_shift + {{W-1{1'b0}}, ai_half};
      wire [W-1:0] bi_minus = bi + ~ai_shift + {{W-1{1'b0}}, ~ai_half};
      assign p2_ar_result[m] = d ? ar_plus : ar_minus;
      assign p2_br_result[m] = d ? br_minus : br_plus;
      assign p2_ai_result[m] = d ? ai_plus : ai_minus;
      assign p2_bi_result[m] = d ? bi_minus : bi_plus;

      // operands of the next cycle
      wire [W-1:0] ar_before;
      wire [W-1:0] ai_before;
      wire [W-1:0] br_before;
      wire [W-1:0] bi_before;
      wire         boundary_before;
      wire [2:0]   row_before;
      if (m == 0) begin : g_head
        assign ar_before = read_r;
        assign ai_before = read_i;
        assign br_before = p1_u_result[S-1];
        assign bi_before = p1_v_result[S-1];
        assign boundary_before = p1_boundary[S-1];
        assign row_before = p1_row[S-1];
      end else begin : g_body
        assign ar_before = p2_ar_result[m-1];
        assign ai_before = p2_ai_result[m-1];
        assign br_before = p2_br_result[m-1];
        assign bi_before = p2_bi_result[m-1];
        assign boundary_before = p2_boundary[m-1];
        assign row_before = p2_row[m-1];
      end

      assign p2_ar_next[m] = p2_take_a[m] ? ar_before : p2_ar_result[m];
      assign p2_ai_next[m] = p2_take_a[m] ? ai_before : p2_ai_result[m];
      assign p2_br_next[m] = p2_take_b[m] ? br_before : p2_br_result[m];
      assign p2_bi_next[m] = p2_take_b[m] ? bi_before : p2_bi_result[m];
      assign p2_boundary_next[m] = p2_take_b[m] ? boundary_before : p2_boundary[m];

      assign stage_row[3*(S+m) +: 3] = p2_advance[m] ? row_before : p2_row[m];
      assign stage_row_next[3*(S+m) +: 3] =
        p2_advance_next[m] ? stage_row[3*(S+m-1) +: 3] : stage_row[3*(S+m) +: 3];
      assign stage_boundary[S+m] = p2_boundary[m];
      assign stage_decision[S+m] = p2_decision[m];
    end
  endgenerate

  always @(posedge clk) begin
    for (p2_index = 0; p2_index < S; p2_index = p2_index + 1) begin
      p2_ar[p2_index] <= p2_ar_next[p2_index];
      p2_ai[p2_index] <= p2_ai_next[p2_index];
      p2_br[p2_index] <= p2_br_next[p2_index];
      p2_bi[p2_index] <= p2_bi_next[p2_index];
      p2_decision[p2_index] <= ~p2_br_next[p2_index][W-1];
      p2_boundary[p2_index] <= p2_boundary_next[p2_index];
    end
    if (p2_advance[0]) begin
      p2_row[0] <= p1_row[S-1];
      p2_entry[0] <= p1_entry[S-1];
      p2_write[0] <= p1_write[S-1];
    end
    for (p2_index = 1; p2_index < S; p2_index = p2_index + 1) begin
      if (p2_advance[p2_index]) begin
        p2_row[p2_index] <= p2_row[p2_index-1];
        p2_entry[p2_index] <= p2_entry[p2_index-1];
        p2_write[p2_index] <= p2_write[p2_index-1];
      end
    end
  end

  // result of the last stage
  reg [W-1:0] ar_end;
  reg [W-1:0] ai_end;
  reg [W-1:0] br_end;
  reg [W-1:0] bi_end;

  always @(posedge clk) begin
    ar_end <= p2_ar_result[S-1];
    ai_end <= p2_ai_result[S-1];
    br_end <= p2_br_result[S-1];
    bi_end <= p2_bi_result[S-1];
  end

  // plus_a + plus_b + plus_round - minus_a - minus_b - minus_round as two carry-save rows,
  // the negations and minus_round entering through the free carry bits, so that the sum
  // of the rows plus one is the result
  function [2*W-1:0] scale_rows;
    input [W-1:0] plus_a;
    input [W-1:0] plus_b;
    input         plus_round;
    input [W-1:0] minus_a;
    input [W-1:0] minus_b;
    input         minus_round;
    reg   [W-1:0] first_sum;
    reg   [W-2:0] first_carry;
    reg   [W-1:0] second_in;
    reg   [W-1:0] second_sum;
    reg   [W-2:0] second_carry;
    begin
      first_sum = plus_a ^ plus_b ^ ~minus_a;
      first_carry = (plus_a[W-2:0] & plus_b[W-2:0]) | (plus_a[W-2:0] & ~minus_a[W-2:0]) |
                    (plus_b[W-2:0] & ~minus_a[W-2:0]);
      second_in = {first_carry, plus_round};
      second_sum = first_sum ^ second_in ^ ~minus_b;
      second_carry = (first_sum[W-2:0] & second_in[W-2:0]) | (first_sum[W-2:0] & ~minus_b[W-2:0]) |
                     (second_in[W-2:0] & ~minus_b[W-2:0]);
      scale_rows = {second_sum, second_carry, ~minus_round};
    end
  endfunction

  // gain correction by shift-and-add with fixed coefficients, as in "Design and Analysis of
  // Efficient Reconfigurable Wavelet Filters", section IV: 1/K on the factor, 1/K^2 outgoing
  wire [W-1:0] ar_1 = $signed(ar_end) >>> 1;
  wire [W-1:0] ar_3 = $signed(ar_end) >>> 3;
  wire [W-1:0] ar_6 = $signed(ar_end) >>> 6;
  wire [W-1:0] ar_9 = $signed(ar_end) >>> 9;
  wire [W-1:0] ai_1 = $signed(ai_end) >>> 1;
  wire [W-1:0] ai_3 = $signed(ai_end) >>> 3;
  wire [W-1:0] ai_6 = $signed(ai_end) >>> 6;
  wire [W-1:0] ai_9 = $signed(ai_end) >>> 9;
  wire [W-1:0] br_1 = $signed(br_end) >>> 1;
  wire [W-1:0] br_3 = $signed(br_end) >>> 3;
  wire [W-1:0] br_7 = $signed(br_end) >>> 7;
  wire [W-1:0] br_9 = $signed(br_end) >>> 9;
  wire [W-1:0] bi_1 = $signed(bi_end) >>> 1;
  wire [W-1:0] bi_3 = $signed(bi_end) >>> 3;
  wire [W-1:0] bi_7 = $signed(bi_end) >>> 7;
  wire [W-1:0] bi_9 = $signed(bi_end) >>> 9;

  wire [2*W-1:0] factor_rows_r = scale_rows(ar_1, ar_3, ar_end[2], ar_6, ar_9, ar_end[8]);
  wire [2*W-1:0] factor_rows_i = scale_rows(ai_1, ai_3, ai_end[2], ai_6, ai_9, ai_end[8]);
  wire [2*W-1:0] out_rows_r = scale_rows(br_1, br_9, br_end[8], br_3, br_7, br_end[6]);
  wire [2*W-1:0] out_rows_i = scale_rows(bi_1, bi_9, bi_end[8], bi_3, bi_7, bi_end[6]);

  reg [11:0]  factor_low_r;
  reg [11:0]  factor_low_i;
  reg         factor_carry_r;
  reg         factor_carry_i;
  reg [23:12] factor_sum_r;
  reg [23:12] factor_sum_i;
  reg [23:12] factor_row_r;
  reg [23:12] factor_row_i;
  reg [W-1:0] out_sum_r;
  reg [W-1:0] out_carry_r;
  reg [W-1:0] out_sum_i;
  reg [W-1:0] out_carry_i;
  reg         scale_write;
  reg [5:0]   scale_entry;

  // the low half of the factor is added here and the high half in front of the write,
  // because the write can't move to a later edge: the array clock stops one edge after the
  // write of the last operation
  wire [12:0] factor_add_r = {1'b0, factor_rows_r[35:24]} + {1'b0, factor_rows_r[11:0]} + 13'd1;
  wire [12:0] factor_add_i = {1'b0, factor_rows_i[35:24]} + {1'b0, factor_rows_i[11:0]} + 13'd1;

  // loaded in every cycle, because each value is taken only in the cycle after its last
  // stage, and the outgoing value waits in carry-save form for the adder in front of result_x
  always @(posedge clk) begin
    factor_low_r <= factor_add_r[11:0];
    factor_low_i <= factor_add_i[11:0];
    factor_carry_r <= factor_add_r[12];
    factor_carry_i <= factor_add_i[12];
    factor_sum_r <= factor_rows_r[47:36];
    factor_sum_i <= factor_rows_i[47:36];
    factor_row_r <= factor_rows_r[23:12];
    factor_row_i <= factor_rows_i[23:12];
    out_sum_r <= out_rows_r[2*W-1:W];
    out_carry_r <= out_rows_r[W-1:0];
    out_sum_i <= out_rows_i[2*W-1:W];
    out_carry_i <= out_rows_i[W-1:0];
    if (scale_advance) begin
      scale_entry <= p2_entry[S-1];
    end
    scale_write <= scale_advance && p2_write[S-1];
  end

  // the factor is written 34 cycles after issue, so the same operation of the next row can
  // follow 19 cycles later
  wire [23:12] factor_high_r = factor_sum_r + factor_row_r + {11'd0, factor_carry_r};
  wire [23:12] factor_high_i = factor_sum_i + factor_row_i + {11'd0, factor_carry_i};

  assign factor_write = scale_write;
  assign factor_write_entry = scale_entry;
  assign factor_write_data = {factor_high_r, factor_low_r, factor_high_i, factor_low_i};

  wire [W-1:0] out_r = out_sum_r + out_carry_r + {{W-1{1'b0}}, 1'b1};
  wire [W-1:0] out_i = out_sum_i + out_carry_i + {{W-1{1'b0}}, 1'b1};

  // a folded element holds its output for two cycles
  always @(posedge clk) begin
    if (hold_result) begin
      result_x <= {out_r, out_i};
    end
  end

endmodule
