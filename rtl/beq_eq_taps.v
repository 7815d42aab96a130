module beq_eq_taps (
  input  wire               clk,
  input  wire               idle,
  input  wire [223:0]       load_taps,
  input  wire               rotate,
  input  wire               update,
  input  wire [18:0]        step_i,
  input  wire [18:0]        step_q,
  output wire [27:0]        head,
  output wire [27:0]        head_copy,
  output wire [223:0]       last_slot_taps
);

  reg [27:0] tap [0:7];

  // w + round(g / 2) is computed as (2w + g + 1) / 2, that is w + g[18:1] + g[0]
  // The sum is split at bit 13. Only the low part is added, and the range check of the high
  // part is decoded from the step for each of the three carries the low part can give, which
  // keeps the saturation out of the end of a 20-bit carry chain.
  wire [13:0]        arriving_i = tap[1][27:14];
  wire [13:0]        arriving_q = tap[1][13:0];
  wire [14:0]        low_i = {arriving_i[13], arriving_i} + {2'b00, step_i[13:1]} + {14'd0, step_i[0]};
  wire [14:0]        low_q = {arriving_q[13], arriving_q} + {2'b00, step_q[13:1]} + {14'd0, step_q[0]};
  wire [4:0]         high_i = step_i[18:14];
  wire [4:0]         high_q = step_q[18:14];
  wire               fit_i = low_i[14] ? ((high_i == 5'd0) || (high_i == 5'd1)) :
                             low_i[13] ? ((high_i == 5'd30) || (high_i == 5'd31)) :
                                         ((high_i == 5'd31) || (high_i == 5'd0));
  wire               fit_q = low_q[14] ? ((high_q == 5'd0) || (high_q == 5'd1)) :
                             low_q[13] ? ((high_q == 5'd30) || (high_q == 5'd31)) :
                                         ((high_q == 5'd31) || (high_q == 5'd0));
  wire               top_i = low_i[14] ? (high_i == 5'd0) : low_i[13] ? (high_i == 5'd30) : (high_i == 5'd31);
  wire               top_q = low_q[14] ? (high_q == 5'd0) : low_q[13] ? (high_q == 5'd30) : (high_q == 5'd31);
  wire [13:0]        updated_i = fit_i ? {top_i, low_i[12:0]} : {step_i[18], {13{~step_i[18]}}};
  wire [13:0]        updated_q = fit_q ? {top_q, low_q[12:0]} : {step_q[18], {13{~step_q[18]}}};
  wire [27:0]        incoming = update ? {updated_i, updated_q} : tap[1];

  // the head is always the tap that the filter uses in this slot
  // While idle the taps follow load_taps every cycle, so the start of a burst loads them
  // without the start strobe, which arrives late from the done cycle of the burst before.
  // A second, inverted copy of the head feeds the cross products of the filter to halve
  // the fanout of each tap bit. The inversion keeps synthesis from merging the copies.
  reg     [27:0] head_copy_n;
  integer t;

  always @(posedge clk) begin
    if (idle) begin
      for (t = 0; t < 8; t = t + 1) begin
        tap[t] <= load_taps[28*t +: 28];
      end
      head_copy_n <= ~load_taps[27:0];
    end else if (rotate) begin
      tap[0] <= incoming;
      for (t = 1; t < 7; t = t + 1) begin
        tap[t] <= tap[t+1];
      end
      tap[7] <= tap[0];
      head_copy_n <= ~incoming;
    end
  end

  assign head = tap[0];
  assign head_copy = ~head_copy_n;

  // taps 0 to 7 as they stand in slot 7, with tap 7 at the head
  assign last_slot_taps = {tap[0], tap[7], tap[6], tap[5], tap[4], tap[3], tap[2], tap[1]};

endmodule
