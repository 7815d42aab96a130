module beq_backsub (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         start,
  input  wire         cancel,
  input  wire [15:0]  cond_fraction,
  input  wire [21:0]  cond_min,

  output reg  [5:0]   factor_entry,
  output wire [5:0]   factor_entry_next,
  input  wire [47:0]  factor_data,

  output reg          done,
  output reg          flag,
  output reg  [223:0] taps
);

  localparam IDLE    = 4'd0;
  localparam SCAN    = 4'd1;
  localparam PRODUCT = 4'd2;
  localparam COMPARE = 4'd3;
  localparam DIAG    = 4'd4;
  localparam FETCH   = 4'd5;
  localparam ALIGN   = 4'd6;
  localparam RHS     = 4'd7;
  localparam TERMS   = 4'd8;
  localparam COMBINE = 4'd9;
  localparam SHIFT   = 4'd10;
  localparam SCALE   = 4'd11;
  localparam STORE   = 4'd12;

  reg [3:0]  state;
  reg [4:0]  count;
  reg [2:0]  row;
  reg [2:0]  column;
  reg [47:0] data_q;

  function [5:0] entry_of;
    input [2:0] i;
    input [3:0] j;
    reg   [5:0] base;
    begin
      case (i)
        3'd0: base = 6'd0;
        3'd1: base = 6'd9;
        3'd2: base = 6'd17;
        3'd3: base = 6'd24;
        3'd4: base = 6'd30;
        3'd5: base = 6'd35;
        3'd6: base = 6'd39;
        default: base = 6'd42;
      endcase
      entry_of = base + {2'b00, j} - {3'b000, i};
    end
  endfunction

  // the entry is registered before the factor file and its data after it, so data
  // arrives two cycles after the entry is set
  reg [5:0] next_entry;

  // smallest and largest diagonal entry
  reg signed [23:0] low;
  reg signed [23:0] high;
  wire signed [23:0] diag = factor_data[47:24];
  wire signed [23:0] diag_q = data_q[47:24];

  // tap estimates, 18 bits with 14 fractional bits
  reg [17:0] w_re [0:7];
  reg [17:0] w_im [0:7];

  wire        divide_done;
  wire [16:0] recip;
  wire [4:0]  exponent;

  beq_reciprocal u_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (state == RHS),
    .divisor  (diag_q),
    .done     (divide_done),
    .quotient (recip),
    .exponent (exponent)
  );

  // four products of the complex multiply-accumulate, one per unit
  wire [43:0] acc_a;
  wire [43:0] acc_b;
  wire [43:0] acc_c;
  wire [43:0] acc_d;

  wire        term_load = (state == TERMS) && (count == 5'd0);
  wire        scale_load = (state == SCALE) && (count == 5'd0);
  wire        product_load = (state == PRODUCT) && (count == 5'd0);
  wire        stepping = ((state == TERMS) || (state == SCALE) || (state == PRODUCT)) && (count != 5'd0);
  wire        clear_rows = (state == RHS);

  wire [17:0] w_column_re = w_re[column];
  wire [17:0] w_column_im = w_im[column];

  // the product starts from -low*2^16 - 1, so the condition test is the sign of the result
  wire [43:0] low_extended = {{4{low[23]}}, low, 16'd0};

  reg  [43:0] num_re;
  reg  [43:0] num_im;
  reg  [20:0] scaled_re;
  reg  [20:0] scaled_im;

  beq_booth_mac u_mac_a (
    .clk          (clk),
    .clear        (clear_rows || product_load || scale_load),
    .init_value   (clear_rows ? {{6{factor_data[47]}}, factor_data[47:24], 14'd0} : (product_load ? ~low_extended : 44'd0)),
    .load         (term_load || product_load || scale_load),
    .multiplicand (product_load ? high : (scale_load ? {{3{scaled_re[20]}}, scaled_re} : factor_data[47:24])),
    .multiplier   (product_load ? {2'b00, cond_fraction} : (scale_load ? {1'b0, recip} : w_column_re)),
    .subtract     (state == TERMS),
    .step         (stepping),
    .accumulator  (acc_a)
  );

  beq_booth_mac u_mac_b (
    .clk          (clk),
    .clear        (clear_rows),
    .init_value   (44'd0),
    .load         (term_load),
    .multiplicand (factor_data[23:0]),
    .multiplier   (w_column_im),
    .subtract     (1'b0),
    .step         (stepping && state == TERMS),
    .accumulator  (acc_b)
  );

  beq_booth_mac u_mac_c (
    .clk          (clk),
    .clear        (clear_rows || scale_load),
    .init_value   (clear_rows ? {{6{factor_data[23]}}, factor_data[23:0], 14'd0} : 44'd0),
    .load         (term_load || scale_load),
    .multiplicand (scale_load ? {{3{scaled_im[20]}}, scaled_im} : factor_data[47:24]),
    .multiplier   (scale_load ? {1'b0, recip} : w_column_im),
    .subtract     (state == TERMS),
    .step         (stepping && state != PRODUCT),
    .accumulator  (acc_c)
  );

  beq_booth_mac u_mac_d (
    .clk          (clk),
    .clear        (clear_rows),
    .init_value   (44'd0),
    .load         (term_load),
    .multiplicand (factor_data[23:0]),
    .multiplier   (w_column_re),
    .subtract     (1'b1),
    .step         (stepping && state == TERMS),
    .accumulator  (acc_d)
  );

  // numerator in the same blocked form as the accumulators, loaded once they have settled
  reg         num_start;
  reg  [2:0]  num_re_carry;
  reg  [2:0]  num_im_carry;
  wire [43:0] num_re_left = num_start ? acc_a : num_re;
  wire [43:0] num_re_right = num_start ? acc_b : 44'd0;
  wire [43:0] num_im_left = num_start ? acc_c : num_im;
  wire [43:0] num_im_right = num_start ? acc_d : 44'd0;
  wire [3:0]  num_re_carry_in = {num_start ? 3'd0 : num_re_carry, 1'b0};
  wire [3:0]  num_im_carry_in = {num_start ? 3'd0 : num_im_carry, 1'b0};
  reg  [47:0] num_re_sum;
  reg  [47:0] num_im_sum;
  integer     part;

  always @(*) begin
    for (part = 0; part < 4; part = part + 1) begin
      num_re_sum[12*part +: 12] = {1'b0, num_re_left[11*part +: 11]} + {1'b0, num_re_right[11*part +: 11]} +
                                  {11'd0, num_re_carry_in[part]};
      num_im_sum[12*part +: 12] = {1'b0, num_im_left[11*part +: 11]} + {1'b0, num_im_right[11*part +: 11]} +
                                  {11'd0, num_im_carry_in[part]};
    end
  end

  // separate exponent copies for the two shifters, loaded in different cycles to keep them apart
  reg [4:0] exponent_re;
  reg [4:0] exponent_im;

  always @(posedge clk) begin
    if (state == COMBINE && count == 5'd0) begin
      exponent_re <= exponent;
    end
    if (state == COMBINE && count == 5'd1) begin
      exponent_im <= exponent;
    end
  end

  // numerator scaled to the reciprocal's exponent, saturated to 21 bits
  wire [43:0] shifted_re = $signed(num_re) >>> exponent_re;
  wire [43:0] shifted_im = $signed(num_im) >>> exponent_im;

  function [20:0] saturate21;
    input [43:0] value;
    begin
      if (value[43] && !(&value[42:20])) begin
        saturate21 = {1'b1, 20'd0};
      end else if (!value[43] && (|value[42:20])) begin
        saturate21 = {1'b0, {20{1'b1}}};
      end else begin
        saturate21 = value[20:0];
      end
    end
  endfunction

  function [17:0] saturate18;
    input [26:0] value;
    begin
      if (value[26] && !(&value[25:17])) begin
        saturate18 = {1'b1, 17'd0};
      end else if (!value[26] && (|value[25:17])) begin
        saturate18 = {1'b0, {17{1'b1}}};
      end else begin
        saturate18 = value[17:0];
      end
    end
  endfunction

  function [13:0] tap_code;
    input [17:0] value;
    reg   [18:0] rounded;
    begin
      rounded = {value[17], value} + 19'd2;
      if (rounded[18] && !(&rounded[17:15])) begin
        tap_code = {1'b1, 13'd0};
      end else if (!rounded[18] && (|rounded[17:15])) begin
        tap_code = {1'b0, {13{1'b1}}};
      end else begin
        tap_code = rounded[15:2];
      end
    end
  endfunction

  wire [17:0] w_new_re = saturate18(acc_a[43:17]);
  wire [17:0] w_new_im = saturate18(acc_c[43:17]);

  wire        ill = (low == 24'sd0) || (low < $signed({3'b000, cond_min})) || !acc_a[43];

  reg       tap_write;
  reg [2:0] tap_row;

  // each tap is written through a constant part-select, because yosys writes a variable one
  // back as a select with a negative offset, which verilator does not simulate correctly
  wire [27:0] tap_pair = {tap_code(w_re[tap_row]), tap_code(w_im[tap_row])};
  integer     tap_index;

  always @(posedge clk) begin
    data_q <= factor_data;
    tap_write <= (state == STORE);
    tap_row <= row;
  end

  // entry read ahead, the next term's entry is set two cycles before its load
  always @(*) begin
    case (state)
      SCAN:    next_entry = entry_of(count[2:0], {1'b0, count[2:0]});
      DIAG:    next_entry = entry_of(row, {1'b0, row});
      FETCH:   next_entry = entry_of(row, 4'd8);
      ALIGN:   next_entry = entry_of(row, 4'd7);
      default: next_entry = entry_of(row, {1'b0, column - 3'd1});
    endcase
  end

  wire entry_load = state == SCAN || state == DIAG || state == FETCH || state == ALIGN ||
                    (state == TERMS && count == 5'd8);
  assign factor_entry_next = entry_load ? next_entry : factor_entry;

  always @(posedge clk) begin
    if (entry_load) begin
      factor_entry <= next_entry;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 5'd0;
      row <= 3'd0;
      column <= 3'd0;
      done <= 1'b0;
      flag <= 1'b0;
    end else if (cancel) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
            count <= 5'd0;
          end
        end

        SCAN: begin
          count <= count + 5'd1;
          if (count == 5'd9) begin
            state <= PRODUCT;
            count <= 5'd0;
          end
        end

        // three more cycles after the last step for the carries to settle
        PRODUCT: begin
          count <= count + 5'd1;
          if (count == 5'd12) begin
            state <= COMPARE;
          end
        end

        COMPARE: begin
          flag <= ill;
          row <= 3'd7;
          if (ill) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= DIAG;
          end
        end

        DIAG: begin
          state <= FETCH;
        end

        FETCH: begin
          state <= ALIGN;
        end

        ALIGN: begin
          state <= RHS;
        end

        RHS: begin
          state <= TERMS;
          count <= 5'd0;
          column <= 3'd7;
        end

        // one product of each unit per term, then wait for the reciprocal
        TERMS: begin
          if (column != row) begin
            count <= count + 5'd1;
            if (count == 5'd9) begin
              count <= 5'd0;
              column <= column - 3'd1;
            end
          end
          if ((column == row || (column == row + 3'd1 && count == 5'd9)) && divide_done) begin
            state <= COMBINE;
            count <= 5'd0;
          end
        end

        COMBINE: begin
          count <= count + 5'd1;
          if (count == 5'd6) begin
            state <= SHIFT;
          end
        end

        SHIFT: begin
          state <= SCALE;
          count <= 5'd0;
        end

        SCALE: begin
          count <= count + 5'd1;
          if (count == 5'd12) begin
            state <= STORE;
          end
        end

        STORE: begin
          row <= row - 3'd1;
          if (row == 3'd0) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= DIAG;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == SCAN && count >= 5'd2) begin
      if (count == 5'd2 || diag < low) begin
        low <= diag;
      end
      if (count == 5'd2 || diag > high) begin
        high <= diag;
      end
    end

    num_start <= (state == COMBINE) && (count == 5'd2);
    num_re <= {num_re_sum[46:36], num_re_sum[34:24], num_re_sum[22:12], num_re_sum[10:0]};
    num_im <= {num_im_sum[46:36], num_im_sum[34:24], num_im_sum[22:12], num_im_sum[10:0]};
    num_re_carry <= {num_re_sum[35], num_re_sum[23], num_re_sum[11]};
    num_im_carry <= {num_im_sum[35], num_im_sum[23], num_im_sum[11]};

    if (state == SHIFT) begin
      scaled_re <= saturate21(shifted_re);
      scaled_im <= saturate21(shifted_im);
    end

    if (state == STORE) begin
      w_re[row] <= w_new_re;
      w_im[row] <= w_new_im;
    end

    // tap codes one cycle after the store, together with done
    if (tap_write) begin
      for (tap_index = 0; tap_index < 8; tap_index = tap_index + 1) begin
        if (tap_row == tap_index) begin
          taps[28*tap_index +: 28] <= tap_pair;
        end
      end
    end

    if (state == COMPARE && ill) begin
      taps <= 224'd0;
    end
  end

endmodule
