module beq_ingest (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        burst_valid,
  output reg         burst_ready,
  input  wire [15:0] burst_i,
  input  wire [15:0] burst_q,
  input  wire        burst_sob,
  input  wire [6:0]  burst_carrier,
  input  wire [9:0]  burst_length,
  input  wire        burst_mod,

  input  wire [2:0]  frame_phase,
  output reg         wr_en,
  output reg  [10:0] wr_addr,
  output reg  [63:0] wr_data,

  output wire        plan_req,
  output wire [6:0]  plan_carrier,
  input  wire        plan_valid,
  input  wire [31:0] plan_data,

  input  wire [1:0]  bursts_queued,
  output wire [15:0] cycle_count,
  output wire        push,
  output wire [10:0] push_base,
  output wire [9:0]  push_length,
  output wire        push_mod,
  output wire [3:0]  push_mu_shift,
  output wire [6:0]  push_carrier,
  output wire [15:0] push_time,
  output reg         truncate,
  output wire [10:0] current_words,
  output wire        current_complete,

  output reg         count_good,
  output reg         count_length,
  output reg         count_disabled,
  output reg         count_mod,
  output reg         count_truncated
);

  localparam [9:0] LENGTH_MIN = 10'd536;
  localparam [9:0] LENGTH_MAX = 10'd640;

  reg  [15:0] cycle_q;

  reg  [66:0] head_q;
  reg  [66:0] tail_q;
  reg         head_valid_q;
  reg         tail_valid_q;

  reg  [10:0] port_count_q;
  reg  [9:0]  port_length_q;
  reg         port_open_q;

  reg         checking_q;
  reg         good_q;
  reg         pushed_q;
  reg         taking_q;
  reg  [10:0] left_q;
  reg  [9:0]  length_q;
  reg  [6:0]  carrier_q;
  reg         mod_q;
  reg  [15:0] time_q;
  reg  [3:0]  mu_shift_q;
  reg         range_bad_q;

  reg         half_valid_q;
  reg  [31:0] half_q;
  reg         word_valid_q;
  reg  [63:0] word_q;
  reg         word_current_q;

  reg         queued_valid_q;
  reg  [63:0] queued_q;
  reg  [2:0]  slot_credit_q;

  reg  [10:0] write_pointer_q;
  reg  [10:0] words_q;
  reg  [9:0]  pushed_length_q;
  reg         cut_q;

  wire [66:0] port_entry;
  wire        port_accept;
  wire        head_sob;
  wire [6:0]  head_carrier;
  wire [9:0]  head_length;
  wire        head_mod;
  wire [15:0] head_time;
  wire [31:0] head_sample;
  wire        pop;
  wire        sob_pop;
  wire        sample_pop;
  wire        sob_allowed;
  wire        queue_open;
  wire        burst_takes;
  wire        pack_room;
  wire        word_may_leave;
  wire        word_move;
  wire        word_free;
  wire        truncating;
  wire        superseded;
  wire        flush;
  wire        discard;
  wire        need_pad;
  wire        pad;
  wire        queue_room;
  wire        extra_slot;
  wire        write_load;
  wire        drained;
  wire        decide;
  wire [9:0]  plan_min;
  wire [9:0]  plan_max;
  wire        length_bad;
  wire        disabled;
  wire        mod_bad;
  wire        burst_good;
  wire [1:0]  skid_count;
  wire [1:0]  skid_count_next;
  wire [10:0] port_count_inc;
  wire        port_last;
  wire        port_open_next;
  wire        inflight_full;
  wire        descriptor_clk;
  wire        half_load;
  wire        half_clk;
  wire        word_load;
  wire        word_clk;
  wire        queued_clk;
  wire        write_clk;

  // free-running cycle count for timestamps
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= 16'd0;
    end else begin
      cycle_q <= cycle_q + 16'd1;
    end
  end

  assign cycle_count = cycle_q;

  // input skid buffer
  assign port_entry = {cycle_q, burst_sob, burst_carrier, burst_length, burst_mod, burst_i, burst_q};
  assign port_accept = burst_valid & burst_ready;

  assign head_time = head_q[66:51];
  assign head_sob = head_q[50];
  assign head_carrier = head_q[49:43];
  assign head_length = head_q[42:33];
  assign head_mod = head_q[32];
  assign head_sample = head_q[31:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      if (pop | ~head_valid_q) begin
        head_valid_q <= tail_valid_q | port_accept;
        tail_valid_q <= tail_valid_q & port_accept;
      end else if (port_accept) begin
        tail_valid_q <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (pop | ~head_valid_q) begin
      if (tail_valid_q) begin
        head_q <= tail_q;
      end else begin
        head_q <= port_entry;
      end
    end
    // the tail loads on every accept, its value only counts once tail_valid_q is set
    if (port_accept) begin
      tail_q <= port_entry;
    end
  end

  assign skid_count = {1'b0, head_valid_q} + {1'b0, tail_valid_q};
  assign skid_count_next = skid_count + {1'b0, port_accept} - {1'b0, pop};

  // port-side burst length, for the bursts-in-flight limit
  assign port_count_inc = port_count_q + 11'd1;
  assign port_last = (port_count_inc == {port_length_q, 1'b0});
  assign port_open_next = port_accept ? (burst_sob | (port_open_q & ~port_last)) : port_open_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_count_q <= 11'd0;
      port_length_q <= 10'd0;
      port_open_q <= 1'b0;
    end else begin
      port_open_q <= port_open_next;
      if (port_accept) begin
        if (burst_sob) begin
          port_count_q <= 11'd1;
          port_length_q <= burst_length;
        end else begin
          port_count_q <= port_count_inc;
        end
      end
    end
  end

  // a pending good burst already holds a queue entry
  assign inflight_full = (bursts_queued == 2'd3) | ((bursts_queued == 2'd2) & good_q & ~pushed_q);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_ready <= 1'b0;
    end else begin
      burst_ready <= (skid_count_next != 2'd2) & ~(inflight_full & ~port_open_next);
    end
  end

  // head of the skid buffer
  // A burst_sob may leave the skid buffer in the cycle in which the previous check is
  // decided, so that one-sample bursts pass at the input rate. A burst still being
  // checked at that point is discarded either way, as a failure or as truncated.
  // A queued burst cut after an odd sample first closes its last word with a zero sample.
  assign need_pad = taking_q & pushed_q & half_valid_q;
  assign queue_open = (bursts_queued != 2'd3);
  assign sob_allowed = (~checking_q | plan_valid) & queue_open & ~need_pad;
  assign burst_takes = taking_q & (checking_q | good_q);
  assign pack_room = ~half_valid_q | word_free;
  assign sob_pop = head_valid_q & head_sob & sob_allowed;
  assign sample_pop = head_valid_q & ~head_sob & burst_takes & pack_room;
  assign pop = sob_pop | sample_pop | (head_valid_q & ~head_sob & ~burst_takes);
  assign truncating = sob_pop & taking_q & (good_q | (decide & burst_good));
  assign superseded = sob_pop & checking_q;
  assign flush = truncating & pushed_q;
  assign discard = (truncating & ~pushed_q) | superseded;
  assign pad = head_valid_q & head_sob & need_pad & word_free;

  // descriptor check, the time-plan read leaves with the burst_sob
  assign plan_req = sob_pop;
  assign plan_carrier = head_carrier;
  assign decide = checking_q & plan_valid;
  assign plan_min = plan_data[15:6];
  assign plan_max = plan_data[25:16];
  assign length_bad = range_bad_q | (length_q < plan_min) | (length_q > plan_max);
  assign disabled = ~plan_data[0];
  assign mod_bad = plan_data[1] ^ mod_q;
  assign burst_good = ~length_bad & ~disabled & ~mod_bad;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking_q <= 1'b0;
      good_q <= 1'b0;
      pushed_q <= 1'b0;
      taking_q <= 1'b0;
      left_q <= 11'd0;
      truncate <= 1'b0;
      count_good <= 1'b0;
      count_length <= 1'b0;
      count_disabled <= 1'b0;
      count_mod <= 1'b0;
      count_truncated <= 1'b0;
    end else begin
      truncate <= flush;
      count_truncated <= truncating;
      count_good <= decide & burst_good;
      count_length <= decide & length_bad;
      count_disabled <= decide & ~length_bad & disabled;
      count_mod <= decide & ~length_bad & ~disabled & mod_bad;

      if (sob_pop) begin
        checking_q <= 1'b1;
        good_q <= 1'b0;
        pushed_q <= 1'b0;
        taking_q <= (head_length != 10'd0);
        left_q <= {head_length, 1'b0} - 11'd1;
      end else begin
        if (decide) begin
          checking_q <= 1'b0;
          good_q <= burst_good;
        end
        if (push) begin
          pushed_q <= 1'b1;
        end
        if (sample_pop) begin
          left_q <= left_q - 11'd1;
          taking_q <= (left_q != 11'd1);
        end
      end
    end
  end

  beq_clock_gate u_descriptor_gate (
    .clk_i         (clk),
    .enable_i      (sob_pop),
    .test_enable_i (scan_en),
    .gclk_o        (descriptor_clk)
  );

  always @(posedge descriptor_clk) begin
    length_q <= head_length;
    carrier_q <= head_carrier;
    mod_q <= head_mod;
    time_q <= head_time;
    range_bad_q <= (head_length < LENGTH_MIN) | (head_length > LENGTH_MAX);
  end

  always @(posedge clk) begin
    if (decide) begin
      mu_shift_q <= plan_data[5:2];
    end
  end

  // sample pairing, the words of a queued burst before its cut are all written
  assign word_may_leave = ~word_current_q | pushed_q;
  assign word_move = word_valid_q & word_may_leave & queue_room;
  assign word_free = ~word_valid_q | word_move;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid_q <= 1'b0;
      word_valid_q <= 1'b0;
      word_current_q <= 1'b0;
    end else begin
      if (sob_pop) begin
        half_valid_q <= 1'b1;
        word_current_q <= 1'b0;
        if (word_move | (discard & word_current_q)) begin
          word_valid_q <= 1'b0;
        end
      end else if (decide & ~burst_good) begin
        half_valid_q <= 1'b0;
        if (word_current_q | word_move) begin
          word_valid_q <= 1'b0;
        end
      end else if ((sample_pop | pad) & half_valid_q) begin
        half_valid_q <= 1'b0;
        word_valid_q <= 1'b1;
        word_current_q <= 1'b1;
      end else begin
        if (sample_pop) begin
          half_valid_q <= 1'b1;
        end
        if (word_move) begin
          word_valid_q <= 1'b0;
        end
      end
    end
  end

  assign half_load = sob_pop | (sample_pop & ~half_valid_q);

  beq_clock_gate u_half_gate (
    .clk_i         (clk),
    .enable_i      (half_load),
    .test_enable_i (scan_en),
    .gclk_o        (half_clk)
  );

  always @(posedge half_clk) begin
    half_q <= head_sample;
  end

  // The word loads only on a pairing pop or a pad, the cycles that set word_valid_q.
  // Its value only counts while word_valid_q is set, so the other free cycles, in which
  // it used to load, are left out.
  assign word_load = (sample_pop | pad) & half_valid_q;

  beq_clock_gate u_word_gate (
    .clk_i         (clk),
    .enable_i      (word_load),
    .test_enable_i (scan_en),
    .gclk_o        (word_clk)
  );

  always @(posedge word_clk) begin
    word_q <= {head_sob ? 32'd0 : head_sample, half_q};
  end

  // one word queued for the write slots
  // A word closed with a zero sample at an odd cut takes a whole slot for one sample, and
  // the input fills the phase 0 slot of every frame. Each such word therefore earns one
  // write in the phase 1 slot, taken once a word waits there, so that the backlog is
  // worked off. A source above the input rate is still held to one word a frame.
  assign queue_room = ~queued_valid_q | write_load;
  assign extra_slot = (frame_phase == 3'd0) & (slot_credit_q != 3'd0);
  assign write_load = ((frame_phase == 3'd7) | extra_slot) & queued_valid_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_credit_q <= 3'd0;
    end else if (pad & ~(extra_slot & queued_valid_q) & (slot_credit_q != 3'd7)) begin
      slot_credit_q <= slot_credit_q + 3'd1;
    end else if (~pad & extra_slot & queued_valid_q) begin
      slot_credit_q <= slot_credit_q - 3'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_valid_q <= 1'b0;
    end else if (word_move) begin
      queued_valid_q <= 1'b1;
    end else if (write_load) begin
      queued_valid_q <= 1'b0;
    end
  end

  beq_clock_gate u_queued_gate (
    .clk_i         (clk),
    .enable_i      (word_move),
    .test_enable_i (scan_en),
    .gclk_o        (queued_clk)
  );

  always @(posedge queued_clk) begin
    queued_q <= word_q;
  end

  // write slots at frame phases 0 and 1
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      write_pointer_q <= 11'd0;
      words_q <= 11'd0;
      cut_q <= 1'b0;
    end else begin
      wr_en <= write_load;
      if (write_load) begin
        write_pointer_q <= write_pointer_q + 11'd1;
      end
      if (push) begin
        words_q <= 11'd0;
      end else if (wr_en) begin
        words_q <= words_q + 11'd1;
      end
      if (push) begin
        cut_q <= 1'b0;
      end else if (truncate) begin
        cut_q <= 1'b1;
      end
    end
  end

  beq_clock_gate u_write_gate (
    .clk_i         (clk),
    .enable_i      (write_load),
    .test_enable_i (scan_en),
    .gclk_o        (write_clk)
  );

  always @(posedge write_clk) begin
    wr_addr <= write_pointer_q;
    wr_data <= queued_q;
  end

  always @(posedge clk) begin
    if (push) begin
      pushed_length_q <= length_q;
    end
  end

  // A burst enters the queue only when every word of the bursts before it has been
  // written, so that the words-written count of the newest entry is exact.
  assign drained = ~queued_valid_q & ~wr_en & ~(word_valid_q & ~word_current_q);
  // the burst_sob pop is written out here without the check term, which is idle at a push
  assign push = good_q & ~pushed_q & ~checking_q & drained &
                ~(head_valid_q & head_sob & queue_open & ~need_pad);

  assign push_base = write_pointer_q;
  assign push_length = length_q;
  assign push_mod = mod_q;
  assign push_mu_shift = mu_shift_q;
  assign push_carrier = carrier_q;
  assign push_time = time_q;

  // a truncated burst is complete once its last words before the cut are written
  assign current_words = words_q;
  assign current_complete = (words_q == {1'b0, pushed_length_q}) | (cut_q & drained);

endmodule
