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
  // one cycle and iterating on its own register in the next
  localparam S = 16 / FOLD;

  // the phase select drives every operand bit, so each stage and operand gets its own
  // copy, which toggles on its own output and is set while phase_lead is low at the start
  // of a solve to keep synthesis from merging the copies back into one flop
  wire [S-1:0] p1_second_u;
  wire [S-1:0] p1_second_v;
  wire [S-1:0] p1_advance;
  wire [S-1:0] p2_second_ar;
  wire [S-1:0] p2_second_ai;
  wire [S-1:0] p2_second_br;
  wire [S-1:0] p2_second_bi;
  wire [S-1:0] p2_advance;
  wire [3:0]   scale_advance;
  wire         hold_result;
  wire [S-1:0] p1_advance_next;
  wire [S-1:0] p2_advance_next;

  generate
    if (FOLD == 2) begin : g_phase
      reg [S-1:0] p1_copy_u;
      reg [S-1:0] p1_copy_v;
      reg [S-1:0] p1_copy_control;
      reg [S-1:0] p2_copy_ar;
      reg [S-1:0] p2_copy_ai;
      reg [S-1:0] p2_copy_br;
      reg [S-1:0] p2_copy_bi;
      reg [S-1:0] p2_copy_control;
      reg [4:0]   scale_copy;

      always @(posedge clk) begin
        p1_copy_u <= ~({S{phase_lead[0]}} & p1_copy_u);
        p1_copy_v <= ~({S{phase_lead[0]}} & p1_copy_v);
        p1_copy_control <= ~({S{phase_lead[0]}} & p1_copy_control);
        p2_copy_ar <= ~({S{phase_lead[1]}} & p2_copy_ar);
        p2_copy_ai <= ~({S{phase_lead[1]}} & p2_copy_ai);
        p2_copy_br <= ~({S{phase_lead[2]}} & p2_copy_br);
        p2_copy_bi <= ~({S{phase_lead[2]}} & p2_copy_bi);
        p2_copy_control <= ~({S{phase_lead[3]}} & p2_copy_control);
        scale_copy <= ~({5{phase_lead[3]}} & scale_copy);
      end

      assign p1_second_u = p1_copy_u;
      assign p1_second_v = p1_copy_v;
      assign p1_advance = ~p1_copy_control;
      assign p2_second_ar = p2_copy_ar;
      assign p2_second_ai = p2_copy_ai;
      assign p2_second_br = p2_copy_br;
      assign p2_second_bi = p2_copy_bi;
      assign p2_advance = ~p2_copy_control;
      assign scale_advance = ~scale_copy[3:0];
      assign hold_result = scale_copy[4];
      assign p1_advance_next = {S{phase_lead[0]}} & p1_copy_control;
      assign p2_advance_next = {S{phase_lead[3]}} & p2_copy_control;
    end else begin : g_single
      assign p1_second_u = {S{1'b0}};
      assign p1_second_v = {S{1'b0}};
      assign p1_advance = {S{1'b1}};
      assign p2_second_ar = {S{1'b0}};
      assign p2_second_ai = {S{1'b0}};
      assign p2_second_br = {S{1'b0}};
      assign p2_second_bi = {S{1'b0}};
      assign p2_advance = {S{1'b1}};
      assign scale_advance = 4'b1111;
      assign hold_result = 1'b1;
      assign p1_advance_next = {S{1'b1}};
      assign p2_advance_next = {S{1'b1}};
    end
  endgenerate

  integer p1_index;
  integer p2_index;

  // issue register
  reg [W-1:0] in_u;
  reg [W-1:0] in_v;
  reg         in_boundary;
  reg [2:0]   in_row;
  reg [5:0]   in_entry;
  reg         in_write;
  reg         in_first;

  always @(posedge clk) begin
    in_u <= issue_x[47:24];
    in_v <= issue_x[23:0];
    in_boundary <= issue_boundary;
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
  reg [2:0]   p1_row [0:S-1];
  reg [5:0]   p1_entry [0:S-1];
  reg         p1_write [0:S-1];
  reg         p1_first [0:S-1];

  wire [W-1:0] p1_u_next [0:S-1];
  wire [W-1:0] p1_v_next [0:S-1];

  genvar m;
  generate
    for (m = 0; m < S; m = m + 1) begin : g_pass1
      wire [W-1:0] u_before;
      wire [W-1:0] v_before;
      wire         boundary_before;
      wire         flip_before;
      wire [2:0]   row_before;
      if (m == 0) begin : g_head
        assign u_before = in_u;
        assign v_before = in_v;
        assign boundary_before = in_boundary;
        assign flip_before = in_u[W-1];
        assign row_before = in_row;
      end else begin : g_body
        assign u_before = p1_u[m-1];
        assign v_before = p1_v[m-1];
        assign boundary_before = p1_boundary[m-1];
        assign flip_before = p1_flip[m-1];
        assign row_before = p1_row[m-1];
      end

      wire [W-1:0] u = p1_second_u[m] ? p1_u[m] : u_before;
      wire [W-1:0] v = p1_second_v[m] ? p1_v[m] : v_before;
      wire boundary = p1_second_u[m] ? p1_boundary[m] : boundary_before;
      wire flip = p1_second_v[m] ? p1_flip[m] : flip_before;

      // shifted terms and their rounding bits for both iterations of the stage
      wire [W-1:0] u_shift;
      wire [W-1:0] v_shift;
      wire u_half;
      wire v_half;
      beq_rotator_shift #(
        .FOLD  (FOLD),
        .STAGE (m)
      ) u_shift_u (
        .second (p1_second_v[m]),
        .value  (u),
        .term   (u_shift),
        .half   (u_half)
      );
      beq_rotator_shift #(
        .FOLD  (FOLD),
        .STAGE (m)
      ) u_shift_v (
        .second (p1_second_u[m]),
        .value  (v),
        .term   (v_shift),
        .half   (v_half)
      );

      // an element left of the imaginary axis is vectored onto the negative real axis
      wire decision = ~v[W-1] ^ flip;
      wire d = boundary ? decision : stage_direction[m];

      // both directions are added and d picks the result, because d arrives late from the
      // boundary decision and its buffer tree would otherwise sit in front of the carry chain,
      // the rounding bit of the shifted term being the carry input
      wire [W-1:0] u_plus = u + v_shift + {{W-1{1'b0}}, v_half};
      wire [W-1:0] u_minus = u + ~v_shift + {{W-1{1'b0}}, ~v_half};
      wire [W-1:0] v_plus = v + u_shift + {{W-1{1'b0}}, u_half};
      wire [W-1:0] v_minus = v + ~u_shift + {{W-1{1'b0}}, ~u_half};
      assign p1_u_next[m] = d ? u_plus : u_minus;
      assign p1_v_next[m] = d ? v_minus : v_plus;

      assign stage_row[3*m +: 3] = p1_advance[m] ? row_before : p1_row[m];
      if (m == 0) begin : g_next_head
        assign stage_row_next[2:0] = p1_advance_next[0] ? issue_row : stage_row[2:0];
      end else begin : g_next_body
        assign stage_row_next[3*m +: 3] = p1_advance_next[m] ? stage_row[3*(m-1) +: 3] : stage_row[3*m +: 3];
      end
      assign stage_boundary[m] = boundary;
      assign stage_decision[m] = decision;
    end
  endgenerate

  always @(posedge clk) begin
    for (p1_index = 0; p1_index < S; p1_index = p1_index + 1) begin
      p1_u[p1_index] <= p1_u_next[p1_index];
      p1_v[p1_index] <= p1_v_next[p1_index];
    end
    if (p1_advance[0]) begin
      p1_boundary[0] <= in_boundary;
      p1_flip[0] <= in_u[W-1];
      p1_row[0] <= in_row;
      p1_entry[0] <= in_entry;
      p1_write[0] <= in_write;
      p1_first[0] <= in_first;
    end
    for (p1_index = 1; p1_index < S; p1_index = p1_index + 1) begin
      if (p1_advance[p1_index]) begin
        p1_boundary[p1_index] <= p1_boundary[p1_index-1];
        p1_flip[p1_index] <= p1_flip[p1_index-1];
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
      assign factor_read_entry_next = p1_entry[S-3];
      assign first_row = p1_first[S-2];
    end else begin : g_read_folded
      assign factor_read_entry = p1_entry[S-1];
      assign factor_read_entry_next = p1_advance[S-1] ? p1_entry[S-2] : p1_entry[S-1];
      assign first_row = p1_first[S-1];
    end
  endgenerate

  reg [W-1:0] read_r;
  reg [W-1:0] read_i;

  always @(posedge clk) begin
    read_r <= first_row ? {W{1'b0}} : factor_read_data[47:24];
    read_i <= first_row ? {W{1'b0}} : factor_read_data[23:0];
  end

  // pass two, real rotation of the factor row
  reg [W-1:0] p2_ar [0:S-1];
  reg [W-1:0] p2_ai [0:S-1];
  reg [W-1:0] p2_br [0:S-1];
  reg [W-1:0] p2_bi [0:S-1];
  reg         p2_boundary [0:S-1];
  reg [2:0]   p2_row [0:S-1];
  reg [5:0]   p2_entry [0:S-1];
  reg         p2_write [0:S-1];

  wire [W-1:0] p2_ar_next [0:S-1];
  wire [W-1:0] p2_ai_next [0:S-1];
  wire [W-1:0] p2_br_next [0:S-1];
  wire [W-1:0] p2_bi_next [0:S-1];

  generate
    for (m = 0; m < S; m = m + 1) begin : g_pass2
      wire [W-1:0] ar_before;
      wire [W-1:0] ai_before;
      wire [W-1:0] br_before;
      wire [W-1:0] bi_before;
      wire         boundary_before;
      wire [2:0]   row_before;
      if (m == 0) begin : g_head
        assign ar_before = read_r;
        assign ai_before = read_i;
        assign br_before = p1_u[S-1];
        assign bi_before = p1_v[S-1];
        assign boundary_before = p1_boundary[S-1];
        assign row_before = p1_row[S-1];
      end else begin : g_body
        assign ar_before = p2_ar[m-1];
        assign ai_before = p2_ai[m-1];
        assign br_before = p2_br[m-1];
        assign bi_before = p2_bi[m-1];
        assign boundary_before = p2_boundary[m-1];
        assign row_before = p2_row[m-1];
      end

      wire [W-1:0] ar = p2_second_ar[m] ? p2_ar[m] : ar_before;
      wire [W-1:0] ai = p2_second_ai[m] ? p2_ai[m] : ai_before;
      wire [W-1:0] br = p2_second_br[m] ? p2_br[m] : br_before;
      wire [W-1:0] bi = p2_second_bi[m] ? p2_bi[m] : bi_before;
      wire boundary = p2_advance[m] ? boundary_before : p2_boundary[m];

      wire [W-1:0] ar_shift;
      wire [W-1:0] ai_shift;
      wire [W-1:0] br_shift;
      wire [W-1:0] bi_shift;
      wire ar_half;
      wire ai_half;
      wire br_half;
      wire bi_half;
      beq_rotator_shift #(.FOLD (FOLD), .STAGE (m)) u_shift_ar (.second (p2_second_br[m]), .value (ar), .term (ar_shift), .half (ar_half));
      beq_rotator_shift #(.FOLD (FOLD), .STAGE (m)) u_shift_ai (.second (p2_second_bi[m]), .value (ai), .term (ai_shift), .half (ai_half));
      beq_rotator_shift #(.FOLD (FOLD), .STAGE (m)) u_shift_br (.second (p2_second_ar[m]), .value (br), .term (br_shift), .half (br_half));
      beq_rotator_shift #(.FOLD (FOLD), .STAGE (m)) u_shift_bi (.second (p2_second_ai[m]), .value (bi), .term (bi_shift), .half (bi_half));

      wire decision = ~br[W-1];
      wire d = boundary ? decision : stage_direction[S+m];

      wire [W-1:0] ar_plus = ar + br_shift + {{W-1{1'b0}}, br_half};
      wire [W-1:0] ar_minus = ar + ~br_shift + {{W-1{1'b0}}, ~br_half};
      wire [W-1:0] br_plus = br + ar_shift + {{W-1{1'b0}}, ar_half};
      wire [W-1:0] br_minus = br + ~ar_shift + {{W-1{1'b0}}, ~ar_half};
      wire [W-1:0] ai_plus = ai + bi_shift + {{W-1{1'b0}}, bi_half};
      wire [W-1:0] ai_minus = ai + ~bi_shift + {{W-1{1'b0}}, ~bi_half};
      wire [W-1:0] bi_plus = bi + ai_shift + {{W-1{1'b0}}, ai_half};
      wire [W-1:0] bi_minus = bi + ~ai_shift + {{W-1{1'b0}}, ~ai_half};
      assign p2_ar_next[m] = d ? ar_plus : ar_minus;
      assign p2_br_next[m] = d ? br_minus : br_plus;
      assign p2_ai_next[m] = d ? ai_plus : ai_minus;
      assign p2_bi_next[m] = d ? bi_minus : bi_plus;

      assign stage_row[3*(S+m) +: 3] = p2_advance[m] ? row_before : p2_row[m];
      assign stage_row_next[3*(S+m) +: 3] =
        p2_advance_next[m] ? stage_row[3*(S+m-1) +: 3] : stage_row[3*(S+m) +: 3];
      assign stage_boundary[S+m] = boundary;
      assign stage_decision[S+m] = decision;
    end
  endgenerate

  always @(posedge clk) begin
    for (p2_index = 0; p2_index < S; p2_index = p2_index + 1) begin
      p2_ar[p2_index] <= p2_ar_next[p2_index];
      p2_ai[p2_index] <= p2_ai_next[p2_index];
      p2_br[p2_index] <= p2_br_next[p2_index];
      p2_bi[p2_index] <= p2_bi_next[p2_index];
    end
    if (p2_advance[0]) begin
      p2_boundary[0] <= p1_boundary[S-1];
      p2_row[0] <= p1_row[S-1];
      p2_entry[0] <= p1_entry[S-1];
      p2_write[0] <= p1_write[S-1];
    end
    for (p2_index = 1; p2_index < S; p2_index = p2_index + 1) begin
      if (p2_advance[p2_index]) begin
        p2_boundary[p2_index] <= p2_boundary[p2_index-1];
        p2_row[p2_index] <= p2_row[p2_index-1];
        p2_entry[p2_index] <= p2_entry[p2_index-1];
        p2_write[p2_index] <= p2_write[p2_index-1];
      end
    end
  end

  // gain correction by shift-and-add with fixed coefficients, as in "Design and Analysis of
  // Efficient Reconfigurable Wavelet Filters", section IV: 1/K on the factor, 1/K^2 outgoing
  wire [W-1:0] ar_end = p2_ar[S-1];
  wire [W-1:0] ai_end = p2_ai[S-1];
  wire [W-1:0] br_end = p2_br[S-1];
  wire [W-1:0] bi_end = p2_bi[S-1];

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

  reg [W-1:0] factor_plus_r;
  reg [W-1:0] factor_minus_r;
  reg [W-1:0] factor_plus_i;
  reg [W-1:0] factor_minus_i;
  reg [W-1:0] out_plus_r;
  reg [W-1:0] out_minus_r;
  reg [W-1:0] out_plus_i;
  reg [W-1:0] out_minus_i;
  reg         scale_write;
  reg [5:0]   scale_entry;

  always @(posedge clk) begin
    if (scale_advance[0]) begin
      factor_plus_r <= ar_1 + ar_3 + {23'd0, ar_end[2]};
      factor_minus_r <= ar_6 + ar_9 + {23'd0, ar_end[8]};
      scale_entry <= p2_entry[S-1];
    end
    if (scale_advance[1]) begin
      factor_plus_i <= ai_1 + ai_3 + {23'd0, ai_end[2]};
      factor_minus_i <= ai_6 + ai_9 + {23'd0, ai_end[8]};
    end
    if (scale_advance[2]) begin
      out_plus_r <= br_1 + br_9 + {23'd0, br_end[8]};
      out_minus_r <= br_3 + br_7 + {23'd0, br_end[6]};
    end
    if (scale_advance[3]) begin
      out_plus_i <= bi_1 + bi_9 + {23'd0, bi_end[8]};
      out_minus_i <= bi_3 + bi_7 + {23'd0, bi_end[6]};
    end
    scale_write <= scale_advance[0] && p2_write[S-1];
  end

  // factor written straight from the last adder, so the next row can read it 19 cycles after issue
  assign factor_write = scale_write;
  assign factor_write_entry = scale_entry;
  assign factor_write_data = {factor_plus_r - factor_minus_r, factor_plus_i - factor_minus_i};

  // a folded element holds its output for two cycles
  always @(posedge clk) begin
    if (hold_result) begin
      result_x <= {out_plus_r - out_minus_r, out_plus_i - out_minus_i};
    end
  end

endmodule
