module beq_eq_taps (
  input  wire               clk,
  input  wire               idle,
  input  wire [223:0]       load_taps,
  input  wire               rotate,
  input  wire               update,
  input  wire [18:0] step_i,
  input  wire [18:0] step_q,
  output wire [27:0]        head,
  output wire [223:0]       last_slot_taps
);

  reg [27:0] tap [0:7];

  // w + round(g / 2) is computed as (2w + g + 1) / 2
  wire [13:0]        arriving_i = tap[1][27:14];
  wire [13:0]        arriving_q = tap[1][13:0];
  wire signed [19:0] sum_i = {{5{arriving_i[13]}}, arriving_i, 1'b1} + {step_i[18], step_i};
  wire signed [19:0] sum_q = {{5{arriving_q[13]}}, arriving_q, 1'b1} + {step_q[18], step_q};
  wire signed [18:0] half_i = sum_i[19:1];
  wire signed [18:0] half_q = sum_q[19:1];
  wire               over_i = (half_i[18:13] != {6{half_i[18]}});
  wire               over_q = (half_q[18:13] != {6{half_q[18]}});
  wire [13:0]        updated_i = over_i ? {half_i[18], {13{~half_i[18]}}} : half_i[13:0];
  wire [13:0]        updated_q = over_q ? {half_q[18], {13{~half_q[18]}}} : half_q[13:0];
  wire [27:0]        incoming = update ? {updated_i, updated_q} : tap[1];

  // the head is always the tap that the filter uses in this slot
  // While idle the taps follow load_taps every cycle, so the start of a burst loads them
  // without the start strobe, which arrives late from the done cycle of the burst before.
  integer t;

  always @(posedge clk) begin
    if (idle) begin
      for (t = 0; t < 8; t = t + 1) begin
        tap[t] <= load_taps[28*t +: 28];
      end
    end else if (rotate) begin
      tap[0] <= incoming;
      for (t = 1; t < 7; t = t + 1) begin
        tap[t] <= tap[t+1];
      end
      tap[7] <= tap[0];
    end
  end

  assign head = tap[0];

  // taps 0 to 7 as they stand in slot 7, with tap 7 at the head
  assign last_slot_taps = {tap[0], tap[7], tap[6], tap[5], tap[4], tap[3], tap[2], tap[1]};

endmodule
