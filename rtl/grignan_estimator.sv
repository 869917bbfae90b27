// ---------------------------------------------------------------------------
// grignan_estimator.sv  RTT, rate filters, pacing gap and window
// ---------------------------------------------------------------------------
module grignan_estimator
  import grignan_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic [3:0]         tick_shift,
  input  logic [7:0]         gain_inv0,
  input  logic [7:0]         gain_inv1,
  input  logic [7:0]         gain_inv2,
  input  logic [7:0]         gain_inv3,
  input  logic [7:0]         cwnd_gain,
  input  logic [7:0]         mrtt_window,
  input  logic [GAP_W-1:0]   init_gap,
  input  logic [CWND_W-1:0]  init_cwnd,

  input  logic               req_valid,
  input  logic [WORD_W-1:0]  req_word,
  input  logic [1:0]         req_bank,
  input  logic [SEQ_W-1:0]   req_ack,
  input  logic [23:0]        req_tick,
  input  logic [31:0]        req_cycle,
  input  logic [STATE_W-1:0] req_state,
  input  logic [RING_W-1:0]  req_ring,

  output logic               resp_valid,
  output logic [WORD_W-1:0]  resp_word,
  output logic [1:0]         resp_bank,
  output logic [31:0]        resp_cycle,
  output logic [STATE_W-1:0] resp_state,
  output logic               resp_stale
);

  localparam int LAT = 8;

  // Stage after which each field group is final
  localparam int DONE_FILTER = 1;
  localparam int DONE_BW     = 5;
  localparam int DONE_PACING = 7;

  typedef struct packed {
    logic [1:0]        phase;
    logic [CWND_W-1:0] cwnd;
    logic [GAP_W-1:0]  gap;
    logic [1:0]        round;
    logic [4:0]        bw_exp;
    logic [2:0][15:0]  bw;
    logic [7:0]        stamp;
    logic [15:0]       min_rtt;
    logic [SEQ_W-1:0]  ack_seq;
  } state_t;

  // older: one-hot distance in cycles to the youngest older request of the same connection
  typedef struct packed {
    logic [9:0]   key;
    logic [31:0]  cycle;
    logic [LAT:2] older;
    logic         stale;
    logic         sample;
    state_t       state;
  } carry_t;

  // ------------------------------------------------------------------------
  // Field groups
  // ------------------------------------------------------------------------
  localparam state_t FILTER_FIELDS = '{phase: '1, round: '1, stamp: '1, min_rtt: '1, ack_seq: '1, default: '0};
  localparam state_t BW_FIELDS     = '{bw: '1, bw_exp: '1, default: '0};
  localparam state_t PACING_FIELDS = '{gap: '1, cwnd: '1, default: '0};

  function automatic state_t take_fields(state_t own, state_t source, state_t fields);
    return (own & ~fields) | (source & fields);
  endfunction

  // ------------------------------------------------------------------------
  // Leading-one position
  // ------------------------------------------------------------------------
  function automatic logic [3:0] leading_one16(logic [15:0] value);
    logic [3:0] position;
    position = '0;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        position = 4'(i);
      end
    end
    return position;
  endfunction

  function automatic logic [4:0] leading_one24(logic [23:0] value);
    logic [4:0] position;
    position = '0;
    for (int i = 0; i < 24; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
    return position;
  endfunction

  function automatic logic [2:0] leading_one8(logic [7:0] value);
    logic [2:0] position;
    position = '0;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        position = 3'(i);
      end
    end
    return position;
  endfunction

  // ------------------------------------------------------------------------
  // Sequence offset order
  // ------------------------------------------------------------------------
  // Offsets from ack_seq are compared as raw values plus a wrap bit, so that
  // no subtraction sits ahead of the comparators on the SRAM data path. A
  // value below ack_seq has wrapped and lies after every value that has not.
  function automatic logic offset_less(logic [11:0] left, logic left_wrap, logic [11:0] right, logic right_wrap);
    return left_wrap == right_wrap ? left < right : right_wrap;
  endfunction

  // ------------------------------------------------------------------------
  // Carry-save reduction
  // ------------------------------------------------------------------------
  // Products leave their stage as a sum and a carry row, so that the
  // carry-propagate adder falls in the next stage. Unused rows are zero.
  function automatic logic [1:0][39:0] carry_save(logic [15:0][39:0] rows);
    logic [15:0][39:0] level;
    logic [39:0]       first;
    logic [39:0]       second;
    logic [39:0]       third;
    int                count;
    int                next;

    level = rows;
    count = 16;

    for (int step = 0; step < 6; step++) begin
      next = 0;
      for (int i = 0; i < 16; i += 3) begin
        if (i + 2 < count) begin
          first           = level[i];
          second          = level[i+1];
          third           = level[i+2];
          level[next]     = first ^ second ^ third;
          level[next + 1] = ((first & second) | (first & third) | (second & third)) << 1;
          next            += 2;
        end else if (i < count) begin
          level[next] = level[i];
          if (i + 1 < count) begin
            level[next + 1] = level[i+1];
          end
          next += count - i;
        end
      end
      count = next;
    end

    return {level[1], level[0]};
  endfunction

  // ------------------------------------------------------------------------
  // Pipeline registers
  // ------------------------------------------------------------------------
  logic [LAT:1] stage_valid;
  logic [LAT:1] stage_clock;
  carry_t       carry_q [1:LAT];
  carry_t       carry_d [1:LAT];
  carry_t       s1_carry;
  carry_t       s2_carry;
  carry_t       s3_carry;
  carry_t       s4_carry;
  carry_t       s5_carry;
  carry_t       s6_carry;
  carry_t       s7_carry;
  carry_t       s8_carry;

  assign carry_q[1] = s1_carry;
  assign carry_q[2] = s2_carry;
  assign carry_q[3] = s3_carry;
  assign carry_q[4] = s4_carry;
  assign carry_q[5] = s5_carry;
  assign carry_q[6] = s6_carry;
  assign carry_q[7] = s7_carry;
  assign carry_q[8] = s8_carry;

  logic         load_enable [1:LAT];

  always_comb begin
    load_enable[1] = req_valid | rst;
    for (int j = 2; j <= LAT; j++) begin
      load_enable[j] = stage_valid[j-1] | rst;
    end
  end

  for (genvar j = 1; j <= LAT; j++) begin : g_stage_gate
    grignan_clock_gate u_gate (
      .clk     (clk),
      .enable  (load_enable[j]),
      .scan_en (scan_en),
      .gclk    (stage_clock[j])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAT-1:1], req_valid};
    end
  end

  // ------------------------------------------------------------------------
  // Stage 0: forwarding, stale test, record match
  // ------------------------------------------------------------------------
  logic [9:0]         request_key;
  logic [LAT:1]       same_key;
  logic [LAT:2]       youngest;
  state_t             entry_state;
  logic [11:0]        ack_low;
  logic [SEQ_W-1:0]   ack_ahead;
  logic               entry_stale;
  logic [11:0]        next_low;
  logic [REC_W-1:0]   record_word [4];
  logic [11:0]        record_seq [4];
  logic               record_wrap [4];
  logic               next_wrap;
  logic               ack_wrap;
  logic [3:0]         candidate;
  logic [3:0]         later [4];
  logic [3:0]         chosen;
  logic [15:0]        record_rtt [4];
  logic [11:0]        record_delivered [4];
  logic [3:0]         record_rtt_msb [4];
  logic [3:0]         record_delivered_msb [4];
  logic [15:0]        chosen_rtt;
  logic [11:0]        chosen_delivered;
  logic [3:0]         chosen_rtt_msb;
  logic [3:0]         chosen_delivered_msb;
  logic [1:0]         chosen_round;

  assign request_key = {req_bank, req_word};

  always_comb begin
    for (int d = 1; d <= LAT; d++) begin
      same_key[d] = stage_valid[d] && carry_q[d].key == request_key;
    end
    youngest = '0;
    for (int d = LAT; d >= 2; d--) begin
      if (same_key[d]) begin
        youngest    = '0;
        youngest[d] = 1'b1;
      end
    end
  end

  always_comb begin
    entry_state = state_t'(req_state);
    for (int d = 2; d <= LAT; d++) begin
      if (youngest[d] && d > DONE_FILTER) begin
        entry_state = take_fields(entry_state, carry_q[d].state, FILTER_FIELDS);
        if (d > DONE_BW) begin
          entry_state = take_fields(entry_state, carry_q[d].state, BW_FIELDS);
        end
        if (d > DONE_PACING) begin
          entry_state = take_fields(entry_state, carry_q[d].state, PACING_FIELDS);
        end
      end
    end
  end

  assign ack_low     = entry_state.ack_seq[11:0];
  assign ack_ahead   = req_ack - entry_state.ack_seq;
  assign entry_stale = req_ack == entry_state.ack_seq || ack_ahead[SEQ_W-1];
  assign next_low    = req_ring[RG_NEXT_SEQ +: 12];

  assign next_wrap = next_low < ack_low;
  assign ack_wrap  = req_ack[11:0] < ack_low;

  // Record samples
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      record_word[i]      = req_ring[RG_REC0 + i*REC_W +: REC_W];
      record_seq[i]       = record_word[i][RC_SEQ_LO +: 12];
      record_wrap[i]      = record_seq[i] < ack_low;
      candidate[i]        = offset_less(record_seq[i], record_wrap[i], next_low, next_wrap)
                            && offset_less(record_seq[i], record_wrap[i], req_ack[11:0], ack_wrap);
      record_rtt[i]       = req_tick[15:0] - record_word[i][RC_SEND_TICK +: 16];
      record_delivered[i] = req_ack[11:0] - record_seq[i] + 12'(record_word[i][RC_INFLIGHT +: 11]);

      // Leading ones for stage 1, which are the same for 0 and the 1 it becomes
      record_rtt_msb[i]       = leading_one16(record_rtt[i]);
      record_delivered_msb[i] = leading_one16({4'd0, record_delivered[i]});

      if (record_rtt[i] == '0) begin
        record_rtt[i] = 16'd1;
      end
      if (record_delivered[i] == '0) begin
        record_delivered[i] = 12'd1;
      end
    end
  end

  // Ties between equal offsets go to the lower record slot
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          later[i][j] = !offset_less(record_seq[j], record_wrap[j], record_seq[i], record_wrap[i]);
        end else if (j > i) begin
          later[i][j] = offset_less(record_seq[i], record_wrap[i], record_seq[j], record_wrap[j]);
        end else begin
          later[i][j] = 1'b0;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      chosen[i] = candidate[i] && (later[i] & candidate) == '0;
    end
  end

  always_comb begin
    chosen_rtt           = '0;
    chosen_delivered     = '0;
    chosen_rtt_msb       = '0;
    chosen_delivered_msb = '0;
    chosen_round         = '0;
    for (int i = 0; i < 4; i++) begin
      chosen_rtt           |= chosen[i] ? record_rtt[i] : '0;
      chosen_delivered     |= chosen[i] ? record_delivered[i] : '0;
      chosen_rtt_msb       |= chosen[i] ? record_rtt_msb[i] : '0;
      chosen_delivered_msb |= chosen[i] ? record_delivered_msb[i] : '0;
      chosen_round         |= chosen[i] ? record_word[i][RC_ROUND +: 2] : '0;
    end
  end

  always_comb begin
    carry_d[1].key           = request_key;
    carry_d[1].cycle         = req_cycle;
    carry_d[1].older         = youngest;
    carry_d[1].stale         = entry_stale;
    carry_d[1].sample        = !entry_stale && |candidate;
    carry_d[1].state         = entry_state;
    carry_d[1].state.ack_seq = entry_stale ? entry_state.ack_seq : req_ack;
  end

  logic [15:0] s1_rtt;
  logic [11:0] s1_delivered;
  logic [3:0]  s1_rtt_msb;
  logic [3:0]  s1_delivered_msb;
  logic [1:0]  s1_record_round;
  logic [7:0]  s1_tick_high;

  always_ff @(posedge stage_clock[1]) begin
    if (rst) begin
      s1_carry         <= '0;
      s1_rtt           <= '0;
      s1_delivered     <= '0;
      s1_rtt_msb       <= '0;
      s1_delivered_msb <= '0;
      s1_record_round  <= '0;
      s1_tick_high     <= '0;
    end else begin
      s1_carry         <= carry_d[1];
      s1_rtt           <= chosen_rtt;
      s1_delivered     <= chosen_delivered;
      s1_rtt_msb       <= chosen_rtt_msb;
      s1_delivered_msb <= chosen_delivered_msb;
      s1_record_round  <= chosen_round;
      s1_tick_high     <= req_tick[23:16];
    end
  end

  // Two requests of one connection a single cycle apart are outside the bank schedule
  always_ff @(posedge clk) begin
    if (!rst && req_valid) begin
      assert (!same_key[1]) else $error("estimator: same connection on consecutive cycles");
    end
  end

  // ------------------------------------------------------------------------
  // Stage 1: min-RTT filter, round end, reciprocal of the RTT
  // ------------------------------------------------------------------------
  state_t      s1_state;
  logic        rtt_window_expired;
  logic        take_rtt;
  logic [1:0]  round_now;
  logic [1:0]  round_next;
  logic        round_end;
  logic [3:0]  rtt_msb;
  logic [7:0]  rtt_index;
  logic [15:0] rtt_recip;
  logic [3:0]  delivered_msb;

  always_comb begin
    s1_state = carry_q[1].state;
    if (carry_q[1].older[DONE_BW + 1 - 1]) begin
      s1_state = take_fields(s1_state, carry_q[DONE_BW + 1].state, BW_FIELDS);
    end
    if (carry_q[1].older[DONE_PACING + 1 - 1]) begin
      s1_state = take_fields(s1_state, carry_q[DONE_PACING + 1].state, PACING_FIELDS);
    end
  end

  assign rtt_window_expired = 8'(s1_tick_high - s1_state.stamp) >= mrtt_window;
  assign take_rtt           = carry_q[1].sample
                              && (s1_state.min_rtt == '0 || s1_rtt <= s1_state.min_rtt || rtt_window_expired);

  // A round field of 3 never comes from this unit and reads as round 0
  assign round_now  = s1_state.round == 2'd3 ? 2'd0 : s1_state.round;
  assign round_next = round_now == 2'd2 ? 2'd0 : round_now + 2'd1;
  assign round_end  = carry_q[1].sample && s1_record_round == round_now;

  assign rtt_msb       = s1_rtt_msb;
  assign rtt_index     = 8'((s1_rtt << (4'd15 - rtt_msb)) >> 7);
  assign delivered_msb = s1_delivered_msb;

  grignan_recip_rom u_rtt_recip (
    .index (rtt_index),
    .value (rtt_recip)
  );

  always_comb begin
    carry_d[2] = carry_q[1];
    carry_d[2].state = s1_state;
    if (take_rtt) begin
      carry_d[2].state.min_rtt = s1_rtt;
      carry_d[2].state.stamp   = s1_tick_high;
    end
    if (round_end) begin
      carry_d[2].state.round = round_next;
      carry_d[2].state.phase = s1_state.phase + 2'd1;
    end
  end

  logic        s2_round_end;
  logic [1:0]  s2_slot;
  logic [15:0] s2_recip;
  logic [11:0] s2_delivered_norm;
  logic [4:0]  s2_exponent_base;

  always_ff @(posedge stage_clock[2]) begin
    if (rst) begin
      s2_carry          <= '0;
      s2_round_end      <= '0;
      s2_slot           <= '0;
      s2_recip          <= '0;
      s2_delivered_norm <= '0;
      s2_exponent_base  <= '0;
    end else begin
      s2_carry          <= carry_d[2];
      s2_round_end      <= round_end;
      s2_slot           <= round_end ? round_next : round_now;
      s2_recip          <= rtt_recip;
      s2_delivered_norm <= s1_delivered << (4'd11 - delivered_msb);
      s2_exponent_base  <= 5'(delivered_msb) + 5'd15 - 5'(rtt_msb);
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: rate and window-factor partial products
  // ------------------------------------------------------------------------
  logic [15:0][39:0] rate_rows;
  logic [1:0][39:0]  rate_pair;
  logic [15:0][39:0] factor_rows;
  logic [1:0][39:0]  factor_pair;

  always_comb begin
    rate_rows   = '0;
    factor_rows = '0;
    for (int j = 0; j < 12; j++) begin
      rate_rows[j] = s2_delivered_norm[j] ? 40'(s2_recip) << j : '0;
    end
    for (int j = 0; j < 8; j++) begin
      factor_rows[j] = cwnd_gain[j] ? 40'(carry_q[2].state.min_rtt) << j : '0;
    end
  end

  assign rate_pair   = carry_save(rate_rows);
  assign factor_pair = carry_save(factor_rows);

  always_comb begin
    carry_d[3] = carry_q[2];
    if (carry_q[2].older[DONE_BW + 1 - 2]) begin
      carry_d[3].state = take_fields(carry_d[3].state, carry_q[DONE_BW + 1].state, BW_FIELDS);
    end
    if (carry_q[2].older[DONE_PACING + 1 - 2]) begin
      carry_d[3].state = take_fields(carry_d[3].state, carry_q[DONE_PACING + 1].state, PACING_FIELDS);
    end
  end

  logic        s3_round_end;
  logic [1:0]  s3_slot;
  logic [27:0] s3_rate_sum;
  logic [27:0] s3_rate_carry;
  logic [4:0]  s3_exponent_base;
  logic [23:0] s3_factor_sum;
  logic [23:0] s3_factor_carry;

  always_ff @(posedge stage_clock[3]) begin
    if (rst) begin
      s3_carry         <= '0;
      s3_round_end     <= '0;
      s3_slot          <= '0;
      s3_rate_sum      <= '0;
      s3_rate_carry    <= '0;
      s3_exponent_base <= '0;
      s3_factor_sum    <= '0;
      s3_factor_carry  <= '0;
    end else begin
      s3_carry         <= carry_d[3];
      s3_round_end     <= s2_round_end;
      s3_slot          <= s2_slot;
      s3_rate_sum      <= rate_pair[0][27:0];
      s3_rate_carry    <= rate_pair[1][27:0];
      s3_exponent_base <= s2_exponent_base;
      s3_factor_sum    <= factor_pair[0][23:0];
      s3_factor_carry  <= factor_pair[1][23:0];
    end
  end

  // ------------------------------------------------------------------------
  // Stage 3: rate sample, window factor normalized
  // ------------------------------------------------------------------------
  // The product of a normalized delivered count and a reciprocal lies in
  // [2^26, 2^28), so its mantissa is one of two fixed bit fields.
  logic [27:11] rate;
  logic [23:0]  window_factor;
  logic [4:0]   factor_msb;

  assign rate          = 17'((s3_rate_sum + s3_rate_carry) >> 11);
  assign window_factor = s3_factor_sum + s3_factor_carry;
  assign factor_msb    = leading_one24(window_factor);

  always_comb begin
    carry_d[4] = carry_q[3];
    if (carry_q[3].older[DONE_BW + 1 - 3]) begin
      carry_d[4].state = take_fields(carry_d[4].state, carry_q[DONE_BW + 1].state, BW_FIELDS);
    end
    if (carry_q[3].older[DONE_PACING + 1 - 3]) begin
      carry_d[4].state = take_fields(carry_d[4].state, carry_q[DONE_PACING + 1].state, PACING_FIELDS);
    end
  end

  logic        s4_round_end;
  logic [1:0]  s4_slot;
  logic [15:0] s4_mantissa;
  logic [4:0]  s4_exponent;
  logic        s4_factor_zero;
  logic [4:0]  s4_factor_msb;
  logic [23:0] s4_factor_norm;

  always_ff @(posedge stage_clock[4]) begin
    if (rst) begin
      s4_carry       <= '0;
      s4_round_end   <= '0;
      s4_slot        <= '0;
      s4_mantissa    <= '0;
      s4_exponent    <= '0;
      s4_factor_zero <= '0;
      s4_factor_msb  <= '0;
      s4_factor_norm <= '0;
    end else begin
      s4_carry       <= carry_d[4];
      s4_round_end   <= s3_round_end;
      s4_slot        <= s3_slot;
      s4_mantissa    <= rate[27] ? rate[27:12] : rate[26:11];
      s4_exponent    <= s3_exponent_base + 5'(rate[27]);
      s4_factor_zero <= window_factor == '0;
      s4_factor_msb  <= factor_msb;
      s4_factor_norm <= window_factor << (5'd23 - factor_msb);
    end
  end

  // ------------------------------------------------------------------------
  // Stage 4: shared exponent, max-filter candidates
  // ------------------------------------------------------------------------
  state_t             s4_state;
  logic [2:0][15:0]   slots_clear;
  logic               slots_zero;
  logic signed [6:0]  growth;
  logic               grow;
  logic [2:0][15:0]   slots_next;
  logic [15:0]        sample_value;
  logic [4:0]         sample_lag;
  logic [15:0]        old_max;
  logic [3:0]         old_msb;
  logic [15:0]        old_norm;
  logic [4:0]         old_shift;
  logic signed [6:0]  old_position;

  always_comb begin
    s4_state = carry_q[4].state;
    if (carry_q[4].older[DONE_BW + 1 - 4]) begin
      s4_state = take_fields(s4_state, carry_q[DONE_BW + 1].state, BW_FIELDS);
    end
    if (carry_q[4].older[DONE_PACING + 1 - 4]) begin
      s4_state = take_fields(s4_state, carry_q[DONE_PACING + 1].state, PACING_FIELDS);
    end
  end

  // Round end clears the new round's slot before the sample merges
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      slots_clear[i] = (s4_round_end && s4_slot == 2'(i)) ? 16'd0 : s4_state.bw[i];
    end
  end

  assign slots_zero = slots_clear == '0;
  assign growth     = 7'(s4_exponent) - 7'(s4_state.bw_exp);
  assign grow       = carry_q[4].sample && (slots_zero || growth > 7'sd0);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      slots_next[i] = grow ? slots_clear[i] >> 5'(growth) : slots_clear[i];
    end
  end

  assign sample_lag   = grow ? 5'd0 : 5'(-growth);
  assign sample_value = s4_mantissa >> sample_lag;

  // The largest slot's leading one is that of the three slots ORed together
  always_comb begin
    old_max = slots_clear[0];
    if (slots_clear[1] > old_max) begin
      old_max = slots_clear[1];
    end
    if (slots_clear[2] > old_max) begin
      old_max = slots_clear[2];
    end
  end

  assign old_msb      = leading_one16(slots_clear[0] | slots_clear[1] | slots_clear[2]);
  assign old_norm     = old_max << (4'd15 - old_msb);
  assign old_shift    = grow ? 5'(growth) : 5'd0;
  assign old_position = 7'(old_msb) - 7'(old_shift);

  always_comb begin
    carry_d[5] = carry_q[4];
    carry_d[5].state = s4_state;
    carry_d[5].state.bw = slots_next;
    if (grow) begin
      carry_d[5].state.bw_exp = s4_exponent;
    end
  end

  logic [1:0]  s5_slot;
  logic [15:0] s5_sample_value;
  logic        s5_old_nonzero;
  logic [3:0]  s5_old_kb;
  logic [15:0] s5_old_nb;
  logic        s5_new_nonzero;
  logic [3:0]  s5_new_kb;
  logic [15:0] s5_new_nb;
  logic        s5_factor_zero;
  logic [4:0]  s5_factor_msb;
  logic [23:0] s5_factor_norm;

  always_ff @(posedge stage_clock[5]) begin
    if (rst) begin
      s5_carry        <= '0;
      s5_slot         <= '0;
      s5_sample_value <= '0;
      s5_old_nonzero  <= '0;
      s5_old_kb       <= '0;
      s5_old_nb       <= '0;
      s5_new_nonzero  <= '0;
      s5_new_kb       <= '0;
      s5_new_nb       <= '0;
      s5_factor_zero  <= '0;
      s5_factor_msb   <= '0;
      s5_factor_norm  <= '0;
    end else begin
      s5_carry        <= carry_d[5];
      s5_slot         <= s4_slot;
      s5_sample_value <= carry_q[4].sample ? sample_value : 16'd0;
      s5_old_nonzero  <= old_max != '0 && old_position >= 7'sd0;
      s5_old_kb       <= old_position[3:0];
      s5_old_nb       <= old_norm & (16'hffff << (old_shift + 5'd15 - 5'(old_msb)));
      s5_new_nonzero  <= carry_q[4].sample && sample_lag < 5'd16;
      s5_new_kb       <= 4'd15 - sample_lag[3:0];
      s5_new_nb       <= s4_mantissa & (16'hffff << sample_lag);
      s5_factor_zero  <= s4_factor_zero;
      s5_factor_msb   <= s4_factor_msb;
      s5_factor_norm  <= s4_factor_norm;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 5: max filter, gain
  // ------------------------------------------------------------------------
  logic        pick_old;
  logic [7:0]  gain;
  logic [2:0]  gain_msb;

  // Both candidates are normalized, so comparing {nonzero, msb, mantissa} orders them by value
  assign pick_old = {s5_old_nonzero, s5_old_kb, s5_old_nb} >= {s5_new_nonzero, s5_new_kb, s5_new_nb};

  always_comb begin
    case (carry_q[5].state.phase)
      2'd0:    gain = gain_inv0;
      2'd1:    gain = gain_inv1;
      2'd2:    gain = gain_inv2;
      default: gain = gain_inv3;
    endcase
  end

  assign gain_msb = leading_one8(gain);

  always_comb begin
    carry_d[6] = carry_q[5];
    if (s5_sample_value > carry_q[5].state.bw[s5_slot]) begin
      carry_d[6].state.bw[s5_slot] = s5_sample_value;
    end
    if (carry_q[5].older[DONE_PACING + 1 - 5]) begin
      carry_d[6].state = take_fields(carry_d[6].state, carry_q[DONE_PACING + 1].state, PACING_FIELDS);
    end
  end

  logic        s6_bw_nonzero;
  logic [3:0]  s6_bw_kb;
  logic [15:0] s6_bw_nb;
  logic        s6_pick_old;
  logic [7:0]  s6_old_index;
  logic [7:0]  s6_new_index;
  logic        s6_gain_zero;
  logic [2:0]  s6_gain_msb;
  logic [7:0]  s6_gain_norm;
  logic        s6_factor_zero;
  logic [4:0]  s6_factor_msb;
  logic [23:0] s6_factor_norm;

  always_ff @(posedge stage_clock[6]) begin
    if (rst) begin
      s6_carry       <= '0;
      s6_bw_nonzero  <= '0;
      s6_bw_kb       <= '0;
      s6_bw_nb       <= '0;
      s6_pick_old    <= '0;
      s6_old_index   <= '0;
      s6_new_index   <= '0;
      s6_gain_zero   <= '0;
      s6_gain_msb    <= '0;
      s6_gain_norm   <= '0;
      s6_factor_zero <= '0;
      s6_factor_msb  <= '0;
      s6_factor_norm <= '0;
    end else begin
      s6_carry       <= carry_d[6];
      s6_bw_nonzero  <= pick_old ? s5_old_nonzero : s5_new_nonzero;
      s6_bw_kb       <= pick_old ? s5_old_kb : s5_new_kb;
      s6_bw_nb       <= pick_old ? s5_old_nb : s5_new_nb;
      s6_pick_old    <= pick_old;
      s6_old_index   <= s5_old_nb[14:7];
      s6_new_index   <= s5_new_nb[14:7];
      s6_gain_zero   <= gain == '0;
      s6_gain_msb    <= gain_msb;
      s6_gain_norm   <= gain << (3'd7 - gain_msb);
      s6_factor_zero <= s5_factor_zero;
      s6_factor_msb  <= s5_factor_msb;
      s6_factor_norm <= s5_factor_norm;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 6: reciprocal of the bandwidth, gap and window partial products
  // ------------------------------------------------------------------------
  logic [7:0]        bw_index;
  logic [15:0]       bw_recip;
  logic [15:0][39:0] gap_rows;
  logic [1:0][39:0]  gap_pair;
  logic [15:0][39:0] window_rows;
  logic [1:0][39:0]  window_pair;
  logic signed [7:0] gap_exponent_base;
  logic [6:0]        window_shift;

  // The lookup index is selected here from both candidates rather than taken
  // from s6_bw_nb. Synthesis folds a register that drives a ROM address into
  // the ROM, which would move the lookup into stage 5 behind the compare.
  assign bw_index = s6_pick_old ? s6_old_index : s6_new_index;

  grignan_recip_rom u_bw_recip (
    .index (bw_index),
    .value (bw_recip)
  );

  always_comb begin
    gap_rows    = '0;
    window_rows = '0;
    for (int j = 0; j < 8; j++) begin
      gap_rows[j] = s6_gain_norm[j] ? 40'(bw_recip) << j : '0;
    end
    for (int j = 0; j < 16; j++) begin
      window_rows[j] = s6_bw_nb[j] ? 40'(s6_factor_norm) << j : '0;
    end
  end

  assign gap_pair          = carry_save(gap_rows);
  assign window_pair       = carry_save(window_rows);
  assign gap_exponent_base = 8'(s6_gain_msb) + 8'(tick_shift) + 8'sd13
                             - 8'(s6_bw_kb) - 8'(carry_q[6].state.bw_exp);
  assign window_shift      = 7'd75 - 7'(carry_q[6].state.bw_exp) - 7'(s6_factor_msb) - 7'(s6_bw_kb);

  always_comb begin
    carry_d[7] = carry_q[6];
    if (carry_q[6].older[DONE_PACING + 1 - 6]) begin
      carry_d[7].state = take_fields(carry_d[7].state, carry_q[DONE_PACING + 1].state, PACING_FIELDS);
    end
  end

  logic              s7_init_gap;
  logic              s7_gap_minimum;
  logic [23:0]       s7_gap_sum;
  logic [23:0]       s7_gap_carry;
  logic signed [7:0] s7_gap_exponent_base;
  logic              s7_init_cwnd;
  logic              s7_cwnd_minimum;
  logic [39:0]       s7_window_sum;
  logic [39:0]       s7_window_carry;
  logic [6:0]        s7_window_shift;

  always_ff @(posedge stage_clock[7]) begin
    if (rst) begin
      s7_carry             <= '0;
      s7_init_gap          <= '0;
      s7_gap_minimum       <= '0;
      s7_gap_sum           <= '0;
      s7_gap_carry         <= '0;
      s7_gap_exponent_base <= '0;
      s7_init_cwnd         <= '0;
      s7_cwnd_minimum      <= '0;
      s7_window_sum        <= '0;
      s7_window_carry      <= '0;
      s7_window_shift      <= '0;
    end else begin
      s7_carry             <= carry_d[7];
      s7_init_gap          <= !s6_bw_nonzero;
      s7_gap_minimum       <= s6_gain_zero;
      s7_gap_sum           <= gap_pair[0][23:0];
      s7_gap_carry         <= gap_pair[1][23:0];
      s7_gap_exponent_base <= gap_exponent_base;
      s7_init_cwnd         <= !s6_bw_nonzero || carry_q[6].state.min_rtt == '0;
      s7_cwnd_minimum      <= s6_factor_zero;
      s7_window_sum        <= window_pair[0];
      s7_window_carry      <= window_pair[1];
      s7_window_shift      <= window_shift;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 7: gap encoding, window shift and clamp
  // ------------------------------------------------------------------------
  logic [23:0]       gap_scaled;
  logic              scaled_top;
  logic signed [7:0] gap_exponent;
  logic [23:0]       gap_small;
  logic [GAP_W-1:0]  gap;
  logic [11:0]       window_top;
  logic [10:0]       window_segments;
  logic [CWND_W-1:0] cwnd;

  assign gap_scaled   = s7_gap_sum + s7_gap_carry;
  assign scaled_top   = gap_scaled[23];
  assign gap_exponent = s7_gap_exponent_base + 8'(scaled_top);
  assign gap_small    = gap_scaled >> 6'(8'sd7 - s7_gap_exponent_base);

  always_comb begin
    if (s7_init_gap) begin
      gap = init_gap;
    end else if (s7_gap_minimum) begin
      gap = GAP_W'(16);
    end else if (gap_exponent > 8'sd15) begin
      gap = {4'd15, 16'hffff};
    end else if (gap_exponent > 8'sd0) begin
      gap = {gap_exponent[3:0], scaled_top ? gap_scaled[23:8] : gap_scaled[22:7]};
    end else if (gap_small < 24'd16) begin
      gap = GAP_W'(16);
    end else begin
      gap = {4'd0, gap_small[15:0]};
    end
  end

  assign window_top      = 12'((s7_window_sum + s7_window_carry) >> 28);
  assign window_segments = window_top[11:1] >> (s7_window_shift - 7'd29);

  always_comb begin
    if (s7_init_cwnd) begin
      cwnd = init_cwnd;
    end else if (s7_cwnd_minimum) begin
      cwnd = CWND_W'(1);
    end else if (s7_window_shift < 7'd28 || (s7_window_shift == 7'd28 && window_top[11])) begin
      cwnd = CWND_W'(2047);
    end else if (s7_window_shift == 7'd28) begin
      cwnd = window_top[10:0];
    end else if (window_segments == '0) begin
      cwnd = CWND_W'(1);
    end else begin
      cwnd = window_segments;
    end
  end

  always_comb begin
    carry_d[8] = carry_q[7];
    if (!carry_q[7].stale) begin
      carry_d[8].state.gap  = gap;
      carry_d[8].state.cwnd = cwnd;
    end
  end

  always_ff @(posedge stage_clock[8]) begin
    if (rst) begin
      s8_carry <= '0;
    end else begin
      s8_carry <= carry_d[8];
    end
  end

  // ------------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------------
  assign resp_valid = stage_valid[LAT];
  assign resp_bank  = carry_q[LAT].key[9:8];
  assign resp_word  = carry_q[LAT].key[7:0];
  assign resp_cycle = carry_q[LAT].cycle;
  assign resp_state = carry_q[LAT].state;
  assign resp_stale = carry_q[LAT].stale;

endmodule
