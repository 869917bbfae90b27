// ---------------------------------------------------------------------------
// grignan_tb_pkg.sv  Testbench reference arithmetic and record helpers
// ---------------------------------------------------------------------------

package grignan_tb_pkg;

  // Configuration seen by the estimator and release

  typedef struct {
    int unsigned     tick_shift;
    int unsigned     mss;
    logic [19:0]     init_gap;
    logic [10:0]     init_cwnd;
    logic [7:0]      mrtt_window;
    logic [7:0]      gain_inv [4];
    logic [7:0]      cwnd_gain;
  } config_t;

  function automatic config_t config_reset();
    config_t cfg;
    cfg.tick_shift  = 4;
    cfg.mss         = 1024;
    cfg.init_gap    = 20'h40040;
    cfg.init_cwnd   = 11'd10;
    cfg.mrtt_window = 8'd16;
    cfg.gain_inv[0] = 8'd51;
    cfg.gain_inv[1] = 8'd85;
    cfg.gain_inv[2] = 8'd64;
    cfg.gain_inv[3] = 8'd64;
    cfg.cwnd_gain   = 8'd128;
    return cfg;
  endfunction

  // State word fields

  function automatic logic [15:0] state_ack_seq(input logic [127:0] s);
    return s[15:0];
  endfunction

  function automatic logic [19:0] state_gap(input logic [127:0] s);
    return s[114:95];
  endfunction

  function automatic logic [10:0] state_cwnd(input logic [127:0] s);
    return s[125:115];
  endfunction

  function automatic logic [1:0] state_round(input logic [127:0] s);
    return s[94:93];
  endfunction

  // Bit helpers

  function automatic int msb_index(input logic [63:0] value);
    int position;
    position = -1;
    for (int i = 0; i < 64; i++) begin
      if (value[i]) begin
        position = i;
      end
    end
    return position;
  endfunction

  function automatic logic [15:0] reciprocal(input logic [7:0] index);
    longint unsigned divisor;
    longint unsigned quotient;
    divisor  = (64'd256 + 64'(index)) * 64'd128;
    quotient = ((64'd1 << 31) + divisor - 64'd1) / divisor;
    if (quotient > 64'd65535) begin
      quotient = 64'd65535;
    end
    return quotient[15:0];
  endfunction

  // Sequence order: a is before b
  function automatic bit seq_before(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] distance;
    distance = b - a;
    return distance >= 16'd1 && distance <= 16'd32767;
  endfunction

  // Rounded gap in cycles, half up, saturating
  function automatic longint gap_cycles(input logic [19:0] gap);
    int          exponent;
    longint      mantissa;
    longint      cycles;
    exponent = int'(gap[19:16]);
    mantissa = longint'(gap[15:0]);
    if (exponent >= 4) begin
      cycles = mantissa << (exponent - 4);
    end else begin
      cycles = (mantissa + (longint'(1) << (3 - exponent))) >> (4 - exponent);
    end
    if (cycles > 64'd8388607) begin
      cycles = 64'd8388607;
    end
    return cycles;
  endfunction

  // Ring record {round, inflight, send_tick, seq_lo}

  function automatic logic [40:0] record_pack(input logic [11:0] seq_lo, input logic [15:0] send_tick,
                                               input logic [10:0] inflight, input logic [1:0] round);
    return {round, inflight, send_tick, seq_lo};
  endfunction

  function automatic bit record_live(input logic [40:0] record, input logic [15:0] ack_seq,
                                     input logic [15:0] next_seq);
    logic [11:0] offset;
    logic [11:0] span;
    offset = record[11:0] - ack_seq[11:0];
    span   = next_seq[11:0] - ack_seq[11:0];
    return offset < span;
  endfunction

  function automatic logic [255:0] ring_pack(input logic [15:0] next_seq, input logic [40:0] records [4]);
    logic [255:0] ring;
    ring         = '0;
    ring[15:0]   = next_seq;
    for (int i = 0; i < 4; i++) begin
      ring[90 + 41 * i +: 41] = records[i];
    end
    return ring;
  endfunction

  // ---------------------------------------------------------------------------
  // Estimator step
  // ---------------------------------------------------------------------------

  function automatic logic [127:0] estimate(input logic [127:0] state, input logic [255:0] ring,
                                            input logic [15:0] ack_in, input logic [23:0] t_ack,
                                            input config_t cfg, output bit stale);
    logic [15:0]  ack_seq;
    logic [15:0]  min_rtt;
    logic [7:0]   min_rtt_stamp;
    logic [15:0]  bw [3];
    int           bw_exp;
    int           round;
    logic [1:0]   round_field;
    int           phase;
    logic [15:0]  next_seq;
    logic [40:0]  record;
    logic [40:0]  matched;
    bit           found;
    logic [11:0]  best_offset;
    logic [11:0]  offset;
    logic [11:0]  ack_span;
    logic [15:0]  rtt;
    logic [11:0]  delivered;
    int           k;
    logic [15:0]  normalized;
    logic [15:0]  rate_recip;
    longint       product;
    int           q;
    longint       mantissa;
    int           exponent;
    int           shift;
    logic [15:0]  bw_max;
    logic [19:0]  gap;
    logic [10:0]  cwnd;
    longint       scaled;
    longint       gap_value;
    int           gap_exp;
    bit           gap_fits;
    longint       window;
    logic [127:0] result;

    // Unpack
    ack_seq       = state[15:0];
    min_rtt       = state[31:16];
    min_rtt_stamp = state[39:32];
    bw[0]         = state[55:40];
    bw[1]         = state[71:56];
    bw[2]         = state[87:72];
    bw_exp        = int'(state[92:88]);
    round_field   = state[94:93];
    round         = round_field == 2'd3 ? 0 : int'(round_field);
    phase         = int'(state[127:126]);
    next_seq      = ring[15:0];

    // Stale acknowledgement
    stale = !seq_before(ack_seq, ack_in);
    if (stale) begin
      return state;
    end

    // Record match
    found       = 1'b0;
    best_offset = '0;
    matched     = '0;
    ack_span    = ack_in[11:0] - ack_seq[11:0];
    for (int i = 0; i < 4; i++) begin
      record = ring[90 + 41 * i +: 41];
      offset = record[11:0] - ack_seq[11:0];
      if (record_live(record, ack_seq, next_seq) && offset < ack_span) begin
        if (!found || offset > best_offset) begin
          found       = 1'b1;
          best_offset = offset;
          matched     = record;
        end
      end
    end

    if (found) begin

      // Samples
      rtt = t_ack[15:0] - matched[27:12];
      if (rtt == 16'd0) begin
        rtt = 16'd1;
      end
      delivered = ack_in[11:0] - (matched[11:0] - {1'b0, matched[38:28]});
      if (delivered == 12'd0) begin
        delivered = 12'd1;
      end

      // Minimum RTT filter
      if (min_rtt == 16'd0 || rtt <= min_rtt || 8'(t_ack[23:16] - min_rtt_stamp) >= cfg.mrtt_window) begin
        min_rtt       = rtt;
        min_rtt_stamp = t_ack[23:16];
      end

      // Round end
      if (int'(matched[40:39]) == round) begin
        round       = (round + 1) % 3;
        round_field = 2'(round);
        phase       = (phase + 1) % 4;
        bw[round] = '0;
      end

      // Delivery rate
      k          = msb_index(64'(rtt));
      normalized = rtt << (15 - k);
      rate_recip = reciprocal(normalized[14:7]);
      product    = longint'(delivered) * longint'(rate_recip);
      q          = msb_index(64'(product));
      if (q >= 15) begin
        mantissa = product >> (q - 15);
      end else begin
        mantissa = product << (15 - q);
      end
      exponent = q - k;

      // Shared exponent
      if (bw[0] == 16'd0 && bw[1] == 16'd0 && bw[2] == 16'd0) begin
        bw_exp = exponent;
      end else if (exponent > bw_exp) begin
        shift = exponent - bw_exp;
        for (int i = 0; i < 3; i++) begin
          bw[i] = shift >= 16 ? 16'd0 : bw[i] >> shift;
        end
        bw_exp = exponent;
      end else begin
        shift    = bw_exp - exponent;
        mantissa = shift >= 16 ? 0 : mantissa >> shift;
      end
      if (mantissa > longint'(bw[round])) begin
        bw[round] = mantissa[15:0];
      end
    end

    // Maximum bandwidth filter
    bw_max = bw[0];
    if (bw[1] > bw_max) begin
      bw_max = bw[1];
    end
    if (bw[2] > bw_max) begin
      bw_max = bw[2];
    end

    // Pacing gap
    if (bw_max == 16'd0) begin
      gap = cfg.init_gap;
    end else begin
      k          = msb_index(64'(bw_max));
      normalized = bw_max << (15 - k);
      rate_recip = reciprocal(normalized[14:7]);
      scaled     = longint'(rate_recip) * longint'(cfg.gain_inv[phase]);
      shift      = int'(cfg.tick_shift) + 9 - k - bw_exp;
      gap_fits   = 1'b0;
      gap        = {4'd15, 16'hFFFF};
      for (gap_exp = 0; gap_exp < 16 && !gap_fits; gap_exp++) begin
        if (shift + 4 - gap_exp >= 0) begin
          gap_value = scaled << (shift + 4 - gap_exp);
        end else begin
          gap_value = scaled >> (gap_exp - 4 - shift);
        end
        if (gap_value < 65536) begin
          gap_fits = 1'b1;
          gap      = {4'(gap_exp), gap_value[15:0]};
        end
      end
      if (gap[19:16] == 4'd0 && gap[15:0] < 16'd16) begin
        gap = {4'd0, 16'd16};
      end
    end

    // Window
    if (bw_max == 16'd0 || min_rtt == 16'd0) begin
      cwnd = cfg.init_cwnd;
    end else begin
      window = (longint'(cfg.cwnd_gain) * longint'(min_rtt) * longint'(bw_max)) >> (37 - bw_exp);
      if (window < 1) begin
        window = 1;
      end
      if (window > 2047) begin
        window = 2047;
      end
      cwnd = window[10:0];
    end

    // Pack
    result          = '0;
    result[15:0]    = ack_in;
    result[31:16]   = min_rtt;
    result[39:32]   = min_rtt_stamp;
    result[55:40]   = bw[0];
    result[71:56]   = bw[1];
    result[87:72]   = bw[2];
    result[92:88]   = 5'(bw_exp);
    result[94:93]   = round_field;
    result[114:95]  = gap;
    result[125:115] = cwnd;
    result[127:126] = 2'(phase);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // BIST signature of a single failing read at position j
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] bist_syndrome(input int position);
    logic [15:0] remainder;
    remainder = 16'd1;
    for (int i = 0; i < 255 - position; i++) begin
      remainder = {remainder[14:0], 1'b0} ^ (remainder[15] ? 16'h100B : 16'h0000);
    end
    return remainder;
  endfunction

endpackage
