// ---------------------------------------------------------------------------
// bank_tb.sv  Unit testbench of one bank engine and the ingress
// ---------------------------------------------------------------------------
module bank_tb
  import grignan_pkg::*;
#(
  parameter int BANK = 0,
  parameter int LAT  = 8
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS      = 256;
  localparam int ACK_PARITY = (BANK >> 1) & 1;

  // ------------------------------------------------------------------------
  // Clock, reset and time base
  // ------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [31:0] now;
  logic [23:0] tick_now;
  logic        sweep;
  logic [7:0]  sweep_addr;
  logic        core_ready;

  always #0.5555 clk = ~clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  assign tick_now   = now[27:4];
  assign sweep      = !rst && now < 32'd256;
  assign sweep_addr = now[7:0];
  assign core_ready = !rst && now >= 32'd256;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------
  logic [127:0]       s_ack_tdata;
  logic               s_ack_tvalid;
  logic               s_ack_tready;
  logic [127:0]       s_req_tdata;
  logic               s_req_tvalid;
  logic               s_req_tready;

  logic [3:0]         ack_valid;
  logic [7:0]         ack_word;
  logic [15:0]        ack_seq;
  logic [23:0]        ack_tick;
  logic [31:0]        ack_cycle;
  logic [3:0]         ack_space;
  logic               ack_event;
  logic [3:0]         post_valid;
  logic [7:0]         post_word;
  logic [23:0]        post_bytes;
  logic [3:0]         post_space;
  logic               post_event;

  logic               est_req_valid;
  logic [7:0]         est_req_word;
  logic [15:0]        est_req_ack;
  logic [23:0]        est_req_tick;
  logic [31:0]        est_req_cycle;
  logic [STATE_W-1:0] est_req_state;
  logic [RING_W-1:0]  est_req_ring;
  logic               est_resp_valid;
  logic [7:0]         est_resp_word;
  logic [31:0]        est_resp_cycle;
  logic [STATE_W-1:0] est_resp_state;
  logic               est_resp_stale;

  logic               release_ready;
  logic               release_valid;
  logic [7:0]         release_word;
  logic [31:0]        release_pop_cycle;
  logic               desc_valid;
  logic [DESC_W-1:0]  desc_data;
  logic [31:0]        desc_pop_cycle;
  logic               release_in_flight;

  logic               ins_valid;
  logic [9:0]         ins_conn;
  logic [23:0]        ins_due;
  logic               ins_ready;
  logic               early_pop_event;
  logic               park_event;
  logic               stale_ack_event;
  logic               test_fail_state;
  logic               test_fail_ring;

  grignan_ack_ingress u_ack_ingress (
    .clk          (clk),
    .rst          (rst),
    .core_ready   (core_ready),
    .now          (now),
    .tick_now     (tick_now),
    .s_ack_tdata  (s_ack_tdata),
    .s_ack_tvalid (s_ack_tvalid),
    .s_ack_tready (s_ack_tready),
    .ack_valid    (ack_valid),
    .ack_word     (ack_word),
    .ack_seq      (ack_seq),
    .ack_tick     (ack_tick),
    .ack_cycle    (ack_cycle),
    .ack_space    (ack_space),
    .ack_event    (ack_event)
  );

  grignan_req_ingress u_req_ingress (
    .clk          (clk),
    .rst          (rst),
    .core_ready   (core_ready),
    .s_req_tdata  (s_req_tdata),
    .s_req_tvalid (s_req_tvalid),
    .s_req_tready (s_req_tready),
    .post_valid   (post_valid),
    .post_word    (post_word),
    .post_bytes   (post_bytes),
    .post_space   (post_space),
    .post_event   (post_event)
  );

  logic bank_ack_space;
  logic bank_post_space;

  for (genvar b = 0; b < 4; b++) begin : g_other
    if (b == BANK) begin : g_this
      assign ack_space[b]  = bank_ack_space;
      assign post_space[b] = bank_post_space;
    end else begin : g_idle
      assign ack_space[b]  = 1'b1;
      assign post_space[b] = 1'b1;
    end
  end

  grignan_bank #(
    .BANK        (BANK),
    .EST_LATENCY (LAT)
  ) u_bank (
    .clk               (clk),
    .rst               (rst),
    .sweep             (sweep),
    .sweep_addr        (sweep_addr),
    .core_ready        (core_ready),
    .now               (now),
    .tick_now          (tick_now),
    .mss               (14'd1024),
    .ack_valid         (ack_valid[BANK]),
    .ack_word          (ack_word),
    .ack_seq           (ack_seq),
    .ack_tick          (ack_tick),
    .ack_cycle         (ack_cycle),
    .ack_space         (bank_ack_space),
    .post_valid        (post_valid[BANK]),
    .post_word         (post_word),
    .post_bytes        (post_bytes),
    .post_space        (bank_post_space),
    .est_req_valid     (est_req_valid),
    .est_req_word      (est_req_word),
    .est_req_ack       (est_req_ack),
    .est_req_tick      (est_req_tick),
    .est_req_cycle     (est_req_cycle),
    .est_req_state     (est_req_state),
    .est_req_ring      (est_req_ring),
    .est_resp_valid    (est_resp_valid),
    .est_resp_word     (est_resp_word),
    .est_resp_cycle    (est_resp_cycle),
    .est_resp_state    (est_resp_state),
    .est_resp_stale    (est_resp_stale),
    .release_ready     (release_ready),
    .release_valid     (release_valid),
    .release_word      (release_word),
    .release_pop_cycle (release_pop_cycle),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_pop_cycle    (desc_pop_cycle),
    .release_in_flight (release_in_flight),
    .ins_valid         (ins_valid),
    .ins_conn          (ins_conn),
    .ins_due           (ins_due),
    .ins_ready         (ins_ready),
    .early_pop_event   (early_pop_event),
    .park_event        (park_event),
    .stale_ack_event   (stale_ack_event),
    .test_sel          (1'b0),
    .test_ce           (1'b0),
    .test_we           (1'b0),
    .test_addr         (8'd0),
    .test_data         (1'b0),
    .test_compare      (1'b0),
    .test_expect       (1'b0),
    .test_fail_state   (test_fail_state),
    .test_fail_ring    (test_fail_ring),
    .scan_en           (1'b0)
  );

  // ------------------------------------------------------------------------
  // Estimator stand-in
  // ------------------------------------------------------------------------
  // Fixed latency LAT. The new state takes the ACK sequence when it is newer
  // and the configured gap and window. A response of the same connection
  // that left in or after the cycle in which this request entered is used as
  // the base, as the estimator forwards from every stage up to its output.
  logic [19:0]        config_gap  = {4'd4, 16'd16};
  logic [10:0]        config_cwnd = 11'd3;

  logic               pipe_valid [LAT];
  logic [7:0]         pipe_word  [LAT];
  logic [15:0]        pipe_ack   [LAT];
  logic [31:0]        pipe_cycle [LAT];
  logic [31:0]        pipe_start [LAT];
  logic [STATE_W-1:0] pipe_state [LAT];
  logic [STATE_W-1:0] last_state [WORDS];
  logic [31:0]        last_time  [WORDS];
  logic [STATE_W-1:0] base_state;
  logic [15:0]        advance;

  always_ff @(posedge clk) begin
    pipe_valid[0] <= !rst && est_req_valid;
    pipe_word[0]  <= est_req_word;
    pipe_ack[0]   <= est_req_ack;
    pipe_cycle[0] <= est_req_cycle;
    pipe_start[0] <= now;
    pipe_state[0] <= est_req_state;
    for (int k = 1; k < LAT; k++) begin
      pipe_valid[k] <= !rst && pipe_valid[k-1];
      pipe_word[k]  <= pipe_word[k-1];
      pipe_ack[k]   <= pipe_ack[k-1];
      pipe_cycle[k] <= pipe_cycle[k-1];
      pipe_start[k] <= pipe_start[k-1];
      pipe_state[k] <= pipe_state[k-1];
    end
    if (est_resp_valid) begin
      last_state[est_resp_word] <= est_resp_state;
      last_time[est_resp_word]  <= now;
    end
  end

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      last_time[w] = '0;
    end
  end

  always_comb begin
    base_state = pipe_state[LAT-1];
    if (last_time[pipe_word[LAT-1]] >= pipe_start[LAT-1] && last_time[pipe_word[LAT-1]] != 0) begin
      base_state = last_state[pipe_word[LAT-1]];
    end
    advance        = pipe_ack[LAT-1] - base_state[ST_ACK_SEQ +: 16];
    est_resp_valid = pipe_valid[LAT-1];
    est_resp_word  = pipe_word[LAT-1];
    est_resp_cycle = pipe_cycle[LAT-1];
    est_resp_stale = !(advance != 0 && !advance[15]);
    est_resp_state = base_state;
    if (!est_resp_stale) begin
      est_resp_state[ST_ACK_SEQ +: 16] = pipe_ack[LAT-1];
    end
    est_resp_state[ST_GAP +: 20]  = config_gap;
    est_resp_state[ST_CWND +: 11] = config_cwnd;
  end

  // ------------------------------------------------------------------------
  // Connection model
  // ------------------------------------------------------------------------
  logic [23:0] model_posted   [WORDS];
  logic [23:0] model_sent     [WORDS];
  logic [15:0] model_next_seq [WORDS];
  logic [15:0] model_acked    [WORDS];
  logic [11:0] model_record   [WORDS][4];
  logic [1:0]  model_slot     [WORDS];
  logic        in_calendar    [WORDS];
  logic [23:0] calendar_due   [WORDS];
  logic [31:0] last_desc_time [WORDS];
  int          word_descs     [WORDS];

  int errors         = 0;
  int descriptors    = 0;
  int insertions     = 0;
  int releases       = 0;
  int early_pops     = 0;
  int parks          = 0;
  int records        = 0;
  int skipped        = 0;
  int stale_acks     = 0;
  int contended      = 0;
  int snoops         = 0;
  int fallback_parks = 0;
  int ack_accepts    = 0;
  int ready_low      = 0;
  int max_ack_delay  = 0;
  int min_gap_seen   = 1 << 30;

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      model_posted[w]   = '0;
      model_sent[w]     = '0;
      model_next_seq[w] = '0;
      model_acked[w]    = '0;
      model_slot[w]     = '0;
      in_calendar[w]    = 1'b0;
      calendar_due[w]   = '0;
      last_desc_time[w] = '0;
      word_descs[w]     = 0;
      for (int r = 0; r < 4; r++) begin
        model_record[w][r] = '0;
      end
    end
  end

  function automatic logic seq_live(input logic [11:0] seq_lo, input logic [15:0] acked,
                                    input logic [15:0] next_seq);
    return 12'(seq_lo - acked[11:0]) < 12'(next_seq[11:0] - acked[11:0]);
  endfunction

  // ------------------------------------------------------------------------
  // Stimulus sources
  // ------------------------------------------------------------------------
  typedef struct {
    int          time_due;
    logic [7:0]  word;
    logic [15:0] seq;
    logic [1:0]  bank;
  } ack_item_t;

  typedef struct {
    int          time_due;
    logic [7:0]  word;
    logic [23:0] bytes;
  } post_item_t;

  ack_item_t  ack_items[$];
  int         accepts[$];
  int         post_accept = 0;
  post_item_t post_items[$];
  int         ack_delay        = 40;
  int         ins_ready_pct    = 90;
  int         early_pop_pct    = 5;
  logic       hold_insertions  = 1'b0;
  logic       pulse_insertions = 1'b0;
  int         pulse_wait       = 0;
  logic       acks_on          = 1'b1;
  logic       auto_acks        = 1'b1;

  // ACK and post streams
  always @(posedge clk) begin
    if (!rst) begin
      if (s_ack_tvalid && s_ack_tready) begin
        if (release_gate) begin
          accepts.push_back(int'(now));
        end
        if (ack_items[0].bank == 2'(BANK)
            && 16'(ack_items[0].seq - model_acked[ack_items[0].word]) - 16'd1 < 16'd32767) begin
          model_acked[ack_items[0].word] <= ack_items[0].seq;
        end
        void'(ack_items.pop_front());
        ack_accepts++;
      end
      if (s_ack_tvalid && !s_ack_tready) begin
        ready_low++;
      end
      if (s_req_tvalid && s_req_tready) begin
        post_accept = int'(now);
        model_posted[post_items[0].word] <= model_posted[post_items[0].word] + post_items[0].bytes;
        void'(post_items.pop_front());
      end
    end
    s_ack_tvalid <= 1'b0;
    s_req_tvalid <= 1'b0;
    if (!rst && acks_on && ack_items.size() > 0 && ack_items[0].time_due <= int'(now) + 1) begin
      s_ack_tvalid <= 1'b1;
      s_ack_tdata  <= {102'd0, ack_items[0].seq, ack_items[0].word, ack_items[0].bank};
    end
    if (!rst && post_items.size() > 0 && post_items[0].time_due <= int'(now) + 1) begin
      s_req_tvalid <= 1'b1;
      s_req_tdata  <= {94'd0, post_items[0].bytes, post_items[0].word, 2'(BANK)};
    end
    ins_ready <= !hold_insertions && ($urandom_range(99) < ins_ready_pct);

    // One request taken, then 4 to 12 cycles held, keeps the queue close to full
    if (pulse_insertions) begin
      ins_ready <= pulse_wait == 0;
      if (pulse_wait == 0) begin
        pulse_wait <= $urandom_range(4, 12);
      end else begin
        pulse_wait <= pulse_wait - 1;
      end
    end
    if (!core_ready && (s_ack_tready || s_req_tready || release_ready)) begin
      $error("ready before the sweep ended");
      errors++;
    end
  end

  // ------------------------------------------------------------------------
  // Calendar and release stand-in
  // ------------------------------------------------------------------------
  logic       pick_early;
  logic [7:0] pick_word;
  logic       pick_found;

  always_comb begin
    logic [23:0] ahead;
    pick_found = 1'b0;
    pick_word  = '0;
    for (int w = 0; w < WORDS; w++) begin
      ahead = calendar_due[w] - now[23:0];
      if (!pick_found && in_calendar[w] && (pick_early || ahead == 0 || ahead[23])) begin
        pick_found = 1'b1;
        pick_word  = 8'(w);
      end
    end
  end

  // With the gate set, one connection is handed at release_at, or at the first
  // offer from then on when release_exact is clear. An exact gate also hands
  // one at release_also, and one in the first cycle in which the outer timer
  // shows word release_on_scan as due, with the next one cycle later.
  logic release_gate    = 1'b0;
  logic release_exact   = 1'b0;
  int   release_at      = 0;
  int   release_also    = -1;
  int   release_on_scan = -1;
  int   handed_cycle    = 0;
  logic gate_open;
  logic ready_at_gate   = 1'b0;

  assign gate_open         = !release_gate
                           || (release_exact ? int'(now) == release_at || int'(now) == release_also
                                             : int'(now) >= release_at)
                           || (release_on_scan >= 0 && u_bank.scan_valid
                               && u_bank.scan_word == 8'(release_on_scan));
  assign release_valid     = release_ready && pick_found && gate_open;
  assign release_word      = pick_word;
  assign release_pop_cycle = now;

  always @(posedge clk) begin
    pick_early <= $urandom_range(99) < early_pop_pct;
    if (!rst) begin
      if (release_valid) begin
        in_calendar[release_word] <= 1'b0;
        releases++;
        handed_cycle = int'(now);
        if (release_gate) begin
          release_at <= 32'h7fff_ffff;
        end
        if (release_on_scan >= 0) begin
          release_on_scan <= -1;
          release_also    <= int'(now) + 1;
        end
      end
      if (release_gate && int'(now) == release_at) begin
        ready_at_gate <= release_ready;
      end
      if (ins_valid && ins_ready) begin
        insertions++;
        if (ins_conn[1:0] != 2'(BANK)) begin
          $error("insertion for another bank: %0d", ins_conn);
          errors++;
        end
        if (in_calendar[ins_conn[9:2]] && !(release_valid && release_word == ins_conn[9:2])) begin
          $error("connection %0d inserted twice", ins_conn);
          errors++;
        end
        in_calendar[ins_conn[9:2]]  <= 1'b1;
        calendar_due[ins_conn[9:2]] <= ins_due;
      end
      if (early_pop_event) begin
        early_pops++;
      end
      if (park_event) begin
        parks++;
      end
      if (stale_ack_event) begin
        stale_acks++;
      end
      if (u_bank.ack_park) begin
        fallback_parks++;
      end
      if ((u_bank.stage2_op != 0 && u_bank.stage2_busy) || (u_bank.decide_ack && u_bank.decide_ack_busy)) begin
        contended++;
      end
      if (u_bank.stage1_op != 0 && (u_bank.stage1_ring_snoop || u_bank.stage1_state_snoop)) begin
        snoops++;
      end
      if (est_resp_valid && int'(now - est_resp_cycle) > max_ack_delay) begin
        max_ack_delay = int'(now - est_resp_cycle);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Descriptor checks
  // ------------------------------------------------------------------------
  always @(posedge clk) begin
    logic [7:0]  word;
    logic [15:0] seq;
    logic [23:0] offset;
    logic [13:0] length;
    logic [1:0]  slot;

    if (!rst && desc_valid) begin
      word   = desc_data[DS_CONN + 2 +: 8];
      seq    = desc_data[DS_SEQ +: 16];
      offset = desc_data[DS_OFFSET +: 24];
      length = desc_data[DS_LEN +: 14];
      slot   = desc_data[DS_REC_SLOT +: 2];
      descriptors++;
      if (now - desc_pop_cycle > 32'(RELEASE_BOUND - 2)) begin
        $error("descriptor %0d cycles after its pop", now - desc_pop_cycle);
        errors++;
      end
      if (desc_data[DS_CONN +: 2] != 2'(BANK) || seq != model_next_seq[word]
          || offset != model_sent[word] || length == 0 || length > 14'd1024
          || 24'(offset + 24'(length) - model_sent[word]) > 24'(model_posted[word] - model_sent[word])) begin
        $error("bad descriptor word %0d seq %0d/%0d offset %0d/%0d length %0d posted %0d",
               word, seq, model_next_seq[word], offset, model_sent[word], length, model_posted[word]);
        errors++;
      end
      if (slot != model_slot[word]) begin
        $error("record slot %0d, expected %0d", slot, model_slot[word]);
        errors++;
      end
      if (desc_data[DS_REC]) begin
        records++;
        if (seq_live(model_record[word][slot], model_acked[word], seq)) begin
          $error("record overwritten while live: word %0d slot %0d seq %0d acked %0d",
                 word, slot, model_record[word][slot], model_acked[word]);
          errors++;
        end
        model_record[word][slot] <= seq[11:0];
        model_slot[word]         <= slot + 1'b1;
      end else begin
        skipped++;
      end
      if (last_desc_time[word] != 0 && int'(now - last_desc_time[word]) < min_gap_seen) begin
        min_gap_seen = int'(now - last_desc_time[word]);
      end
      last_desc_time[word] <= now;
      word_descs[word]++;
      model_next_seq[word] <= seq + 1'b1;
      model_sent[word]     <= offset + 24'(length);
      if (auto_acks) begin
        ack_items.push_back('{time_due: int'(now) + ack_delay, word: word, seq: seq + 1'b1, bank: 2'(BANK)});
      end
    end
  end

  // ------------------------------------------------------------------------
  // Insertion queue and in-calendar flags
  // ------------------------------------------------------------------------
  // A release or a wake keeps its connection outside the calendar, the outer
  // timer and the queue for up to four cycles, from its hand-off or read until
  // its request enters the queue. Six are allowed before the word counts as lost.
  localparam int QUEUE_DEPTH     = 8;
  localparam int IN_FLIGHT_LIMIT = 6;

  int   missing [WORDS];
  logic lost    [WORDS];
  int   queue_overruns = 0;
  int   lost_words     = 0;
  int   most_in_queue  = 0;
  int   most_reserved  = 0;

  function automatic logic queue_holds(input int word);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (i < int'(u_bank.insert_count) && u_bank.insert_word[3'(u_bank.insert_head + 3'(i))] == 8'(word)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic placed(input int word);
    return in_calendar[word] || u_bank.u_outer_timer.parked[word] || queue_holds(word);
  endfunction

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      missing[w] = 0;
      lost[w]    = 1'b0;
    end
  end

  always @(posedge clk) begin
    logic queued [WORDS];
    int   requests;
    int   in_use;

    if (!rst && core_ready) begin
      requests = int'(u_bank.ack_push) + int'(u_bank.stage2_insert);
      in_use   = int'(u_bank.insert_count);
      if (in_use > most_in_queue) begin
        most_in_queue = in_use;
      end
      if (int'(u_bank.reserved) > most_reserved) begin
        most_reserved = int'(u_bank.reserved);
      end
      assert (in_use + requests - int'(u_bank.insert_pop) <= QUEUE_DEPTH)
        else begin
          $error("cycle %0d: insertion request finds the queue full, %0d in use, %0d requests, pop %0d",
                 now, in_use, requests, u_bank.insert_pop);
          queue_overruns++;
          errors++;
        end

      for (int w = 0; w < WORDS; w++) begin
        queued[w] = 1'b0;
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (i < in_use) begin
          queued[u_bank.insert_word[3'(u_bank.insert_head + 3'(i))]] = 1'b1;
        end
      end

      for (int w = 0; w < WORDS; w++) begin
        if (u_bank.scheduled[w] && !in_calendar[w] && !u_bank.u_outer_timer.parked[w] && !queued[w]) begin
          missing[w] = missing[w] + 1;
        end else begin
          missing[w] = 0;
        end
        assert (missing[w] <= IN_FLIGHT_LIMIT || lost[w])
          else begin
            $error("cycle %0d: word %0d scheduled but in neither the calendar, the outer timer nor the queue for %0d cycles",
                   now, w, missing[w]);
            lost[w] = 1'b1;
            lost_words++;
            errors++;
          end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Case monitors
  // ------------------------------------------------------------------------
  // Counters only. They read the bank's read and claim strobes to show that
  // each case was reached while the assertions above stayed quiet.
  int   full_case_hits   = 0;
  int   full_case_first  = 0;
  int   offer_wake_hits  = 0;
  int   offer_wake_first = 0;
  int   offer_wake_reads = 0;
  int   ack_case_hits    = 0;
  int   ack_case_first   = 0;
  int   in_use_before    = 0;
  int   in_use_last      = 0;
  logic taken_before     = 1'b0;
  logic taken_last       = 1'b0;
  logic handed_last      = 1'b0;
  logic wake_last        = 1'b0;
  int   post_read_cycle [WORDS];
  int   wake_read_cycle [WORDS];

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      post_read_cycle[w] = -10;
      wake_read_cycle[w] = -10;
    end
  end

  always @(posedge clk) begin
    logic taken;
    int   in_use;

    if (!rst && core_ready) begin
      taken  = ins_valid && ins_ready;
      in_use = int'(u_bank.reserved);

      // Release C handed in a free cycle t with a wake waiting, 6 in use at t-1
      if (release_valid && u_bank.scan_valid && !u_bank.ack_read && !u_bank.release_read
          && in_use_last == QUEUE_DEPTH - 2 && !taken_last && !taken) begin
        if (offer_wake_hits == 0) begin
          offer_wake_first = int'(now);
        end
        offer_wake_hits++;
        if (u_bank.wake_read) begin
          offer_wake_reads++;
        end
      end

      // Release C and a wake at t, release D at t+1, 6 in use at t-1
      if (release_valid && handed_last && wake_last && in_use_before == QUEUE_DEPTH - 2
          && !taken_before && !taken_last && !taken) begin
        if (full_case_hits == 0) begin
          full_case_first = int'(now) - 1;
        end
        full_case_hits++;
      end

      // Release C handed while an ACK of an unscheduled connection claims
      if (release_valid && u_bank.ack_claim && in_use_last >= QUEUE_DEPTH - 2 && !taken_last && !taken) begin
        if (ack_case_hits == 0) begin
          ack_case_first = int'(now);
        end
        ack_case_hits++;
      end

      // Last post read of every word
      if (u_bank.post_read) begin
        post_read_cycle[u_bank.read_word] = int'(now);
      end
      if (u_bank.wake_read) begin
        wake_read_cycle[u_bank.read_word] = int'(now);
      end

      in_use_before = in_use_last;
      in_use_last   = in_use;
      taken_before  = taken_last;
      taken_last    = taken;
      handed_last   = release_valid;
      wake_last     = u_bank.wake_read;
    end
  end

  // ------------------------------------------------------------------------
  // Checks at rest
  // ------------------------------------------------------------------------
  task automatic wait_quiet(input int limit, input string phase);
    int waited;
    logic busy;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = ack_items.size() != 0 || post_items.size() != 0;
      for (int w = 0; w < WORDS; w++) begin
        busy |= model_sent[w] != model_posted[w] || model_acked[w] != model_next_seq[w];
      end
    end while (busy && waited < limit);
    repeat (200) @(posedge clk);
    for (int w = 0; w < WORDS; w++) begin
      if (model_sent[w] != model_posted[w] || model_acked[w] != model_next_seq[w]) begin
        $error("%s: word %0d stalled, posted %0d sent %0d next %0d acked %0d scheduled %0d calendar %0d",
               phase, w, model_posted[w], model_sent[w], model_next_seq[w], model_acked[w],
               u_bank.scheduled[w], in_calendar[w]);
        errors++;
      end
    end
  endtask

  task automatic check_memories(input string phase);
    logic [RING_W-1:0]  ring;
    logic [STATE_W-1:0] state;
    int waited;
    waited = 0;
    while ((u_bank.state_wb_count != 0 || u_bank.ring_wb_count != 0) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    @(posedge clk);
    for (int w = 0; w < WORDS; w++) begin
      ring  = u_bank.u_ring_sram.mem[w];
      state = u_bank.u_state_sram.mem[w];
      if (ring[RG_BYTES_POST +: 24] != model_posted[w] || ring[RG_BYTES_SENT +: 24] != model_sent[w]
          || ring[RG_NEXT_SEQ +: 16] != model_next_seq[w] || state[ST_ACK_SEQ +: 16] != model_acked[w]) begin
        $error("%s: word %0d memory posted %0d/%0d sent %0d/%0d next %0d/%0d acked %0d/%0d", phase, w,
               ring[RG_BYTES_POST +: 24], model_posted[w], ring[RG_BYTES_SENT +: 24], model_sent[w],
               ring[RG_NEXT_SEQ +: 16], model_next_seq[w], state[ST_ACK_SEQ +: 16], model_acked[w]);
        errors++;
      end
    end
  endtask

  task automatic post(input int word, input int bytes);
    post_items.push_back('{time_due: 0, word: 8'(word), bytes: 24'(bytes)});
  endtask

  task automatic post_at(input int word, input int bytes, input int cycle);
    post_items.push_back('{time_due: cycle, word: 8'(word), bytes: 24'(bytes)});
  endtask

  task automatic ack_at(input int word, input int seq, input int cycle);
    ack_items.push_back('{time_due: cycle, word: 8'(word), seq: 16'(seq), bank: 2'(BANK)});
  endtask

  task automatic hand_off(input int cycle, input logic exact);
    release_exact = exact;
    release_at    = cycle;
    while (int'(now) <= cycle + 1) begin
      @(posedge clk);
    end
  endtask

  task automatic report(input string phase);
    $display("%-10s cycle %0d desc %0d ins %0d rel %0d early %0d park %0d fallback %0d rec %0d skip %0d stale %0d contended %0d snoop %0d ackmax %0d readylow %0d errors %0d",
             phase, now, descriptors, insertions, releases, early_pops, parks, fallback_parks, records,
             skipped, stale_acks, contended, snoops, max_ack_delay, ready_low, errors);
  endtask

  // Posts to unscheduled words fill the insertion queue while the calendar
  // takes nothing. Insertions stay held until the phase lets them go.
  task automatic fill_queue(input int first, input int count, input string phase);
    int waited;
    @(negedge clk);
    hold_insertions = 1'b1;
    repeat (2) @(posedge clk);
    for (int n = 0; n < count; n++) begin
      post(first + n, 1024);
    end
    waited = 0;
    while ((int'(u_bank.insert_count) != count || u_bank.claims != 0) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (int'(u_bank.insert_count) != count || u_bank.claims != 0) begin
      $error("%s: queue holds %0d entries and %0d claims, %0d expected", phase, u_bank.insert_count,
             u_bank.claims, count);
      errors++;
    end
  endtask

  // Each watched word must be queued, in the calendar or parked in every
  // cycle from its decision until it is handed again, and must send again by
  // its bound. A wake takes the word out of the outer timer for up to three
  // cycles before its insertion. Returns the cycle of each word's next
  // descriptor, or -1.
  task automatic watch_words(input int words[], input int from[], input int descs[], input int bounds[],
                             input string phase, output int sent[]);
    int   last;
    int   waking[];
    logic handed[];
    logic done;
    sent   = new[words.size()];
    waking = new[words.size()];
    handed = new[words.size()];
    last   = 0;
    foreach (words[i]) begin
      sent[i]   = -1;
      waking[i] = -1;
      handed[i] = 1'b0;
      if (bounds[i] > last) begin
        last = bounds[i];
      end
    end
    do begin
      @(negedge clk);
      done = 1'b1;
      foreach (words[i]) begin
        if (release_valid && release_word == 8'(words[i]) && int'(now) > from[i]) begin
          handed[i] = 1'b1;
        end
        if (u_bank.wake_read && u_bank.read_word == 8'(words[i])) begin
          waking[i] = int'(now) + 3;
        end
        if (int'(now) > from[i] && int'(now) > waking[i] && !handed[i] && u_bank.scheduled[words[i]]
            && !placed(words[i])) begin
          $error("%s: cycle %0d: word %0d scheduled but not queued, in the calendar or parked", phase, now,
                 words[i]);
          errors++;
        end
        if (sent[i] < 0 && word_descs[words[i]] > descs[i]) begin
          sent[i] = int'(last_desc_time[words[i]]);
        end
        done &= sent[i] >= 0;
      end
    end while (!done && int'(now) <= last);
    foreach (words[i]) begin
      if (sent[i] < 0 || sent[i] > bounds[i]) begin
        $error("%s: word %0d did not send again by cycle %0d", phase, words[i], bounds[i]);
        errors++;
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Test sequence
  // ------------------------------------------------------------------------
  initial begin
    s_ack_tvalid = 1'b0;
    s_req_tvalid = 1'b0;
    s_ack_tdata  = '0;
    s_req_tdata  = '0;
    ins_ready    = 1'b0;
    pick_early   = 1'b0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (core_ready);
    repeat (4) @(posedge clk);

    // read after write of one word, then posts and a release in flight together
    post(1, 100);
    post(1, 200);
    post(1, 300);
    post(2, 5000);
    post(2, 7);
    wait_quiet(4000, "forward");
    check_memories("forward");
    report("forward");

    // same-connection collisions on four words
    ack_delay     = 12;
    config_cwnd   = 11'd2;
    config_gap    = {4'd4, 16'd8};
    early_pop_pct = 10;
    for (int n = 0; n < 3000; n++) begin
      if ($urandom_range(99) < 30) begin
        post($urandom_range(3), $urandom_range(1, 1500));
      end
      @(posedge clk);
    end
    wait_quiet(20000, "collide");
    check_memories("collide");
    report("collide");

    // ACK burst to one bank through the ingress
    for (int n = 0; n < 40; n++) begin
      ack_items.push_back('{time_due: int'(now) + 2, word: 8'(n % 5), seq: model_acked[n % 5], bank: 2'(BANK)});
    end
    for (int n = 0; n < 5; n++) begin
      post(8 + n, 4000);
    end
    ack_delay = 3;
    wait_quiet(20000, "burst");
    check_memories("burst");
    report("burst");

    // ACKs spread over the four banks flow every cycle
    begin
      int low_before;
      low_before = ready_low;
      for (int n = 0; n < 64; n++) begin
        ack_items.push_back('{time_due: int'(now), word: 8'(n % 3), seq: model_acked[n % 3], bank: 2'(n)});
      end
      wait (ack_items.size() == 0);
      if (ready_low != low_before) begin
        $error("spread: ready low for %0d cycles", ready_low - low_before);
        errors++;
      end
    end
    wait_quiet(20000, "spread");
    report("spread");

    // continuous posts, buffers must still drain
    ack_delay     = 20;
    early_pop_pct = 5;
    for (int n = 0; n < 3000; n++) begin
      if (post_items.size() < 4) begin
        post(16 + $urandom_range(15), $urandom_range(1, 300));
      end
      @(posedge clk);
    end
    wait_quiet(40000, "drain");
    check_memories("drain");
    report("drain");

    // insertion backpressure, ACKs on unscheduled connections park
    begin
      int fallback_before;
      fallback_before = fallback_parks;
      ins_ready_pct   = 90;
      config_cwnd     = 11'd1;
      hold_insertions = 1'b1;
      for (int n = 0; n < 24; n++) begin
        post(40 + n, 2500);
      end
      repeat (600) @(posedge clk);
      hold_insertions = 1'b0;

      // A slow calendar keeps the queue full while the ACKs come back
      ins_ready_pct = 10;
      repeat (3000) @(posedge clk);
      ins_ready_pct = 90;
      wait_quiet(40000, "hold");
      check_memories("hold");
      report("hold");
      if (fallback_parks == fallback_before) begin
        $error("hold: no ACK found the insertion queue full");
        errors++;
      end
    end

    // wide window with slow ACKs, records only go into free slots
    config_cwnd = 11'd10;
    config_gap  = {4'd4, 16'd4};
    ack_delay   = 300;
    for (int n = 0; n < 4; n++) begin
      post(80 + n, 40000);
    end
    wait_quiet(60000, "window");
    check_memories("window");
    report("window");
    if (skipped == 0) begin
      $error("window: no live record slot was met");
      errors++;
    end
    ack_delay = 20;

    // a stale ACK read while a newer one of its connection writes back
    config_gap = {4'd4, 16'd4};
    for (int d = 0; d < 16; d++) begin
      ack_items.push_back('{time_due: int'(now), word: 8'(100 + d), seq: 16'd0, bank: 2'(BANK)});
    end
    repeat (100) @(posedge clk);
    ack_delay = 1 << 30;
    for (int d = 0; d < 16; d++) begin
      post(100 + d, 3072);
    end
    repeat (400) @(posedge clk);
    ack_items.delete();
    for (int d = 0; d < 16; d++) begin
      ack_items.push_back('{time_due: int'(now) + 2, word: 8'(100 + d), seq: 16'd3, bank: 2'(BANK)});
      ack_items.push_back('{time_due: int'(now) + 2 + d, word: 8'(100 + d), seq: 16'd2, bank: 2'(BANK)});
      repeat (40) @(posedge clk);
    end
    ack_delay = 20;
    wait_quiet(20000, "order");
    check_memories("order");
    report("order");

    // long gaps park in the outer timer and come back through the scanner
    begin
      int parks_before;
      int early_before;
      parks_before  = parks;
      early_before  = early_pops;
      config_gap    = {4'd4, 16'd3000};
      config_cwnd   = 11'd8;
      early_pop_pct = 0;
      min_gap_seen  = 1 << 30;
      post(70, 6000);
      post(71, 6000);
      wait_quiet(60000, "park");
      check_memories("park");
      report("park");
      if (parks == parks_before || min_gap_seen < 3000) begin
        $error("park: parks %0d, smallest spacing %0d", parks - parks_before, min_gap_seen);
        errors++;
      end

      // The bank reads a woken connection and inserts it at its due time, so
      // the calendar never pops it early.
      if (early_pops != early_before) begin
        $error("park: %0d early pops of woken connections", early_pops - early_before);
        errors++;
      end
    end

    // ACK pairs accepted one and two cycles before a release read
    begin
      int p;
      int first;
      int trial_delay;
      int saved_delay;
      int pair_trials;

      config_gap    = {4'd4, 16'd4};
      config_cwnd   = 11'd8;
      early_pop_pct = 0;
      ack_delay     = 100;
      release_gate  = 1'b1;
      release_at    = 32'h7fff_ffff;
      pair_trials   = 0;
      for (int n = 0; n < 16; n++) begin
        post(120 + n, 1000);
      end
      repeat (200) @(posedge clk);

      // Trials 0 to 7 put the release read at P+1 on an ACK cycle, trials 8 to
      // 15 on a free one. ACK A is accepted at P+first and ACK B one cycle
      // later, in the first four trials of each half.
      for (int trial = 0; trial < 16; trial++) begin
        p     = ((int'(now) + 40) & ~1) + ((trial < 8) ? 1 - ACK_PARITY : ACK_PARITY);
        first = -(trial % 4);
        ack_at(101 + trial % 3, model_acked[101 + trial % 3], p + first);
        if (trial % 8 < 4) begin
          ack_at(104 + trial % 3, model_acked[104 + trial % 3], p + first + 1);
        end
        saved_delay   = max_ack_delay;
        max_ack_delay = 0;
        handed_cycle  = 0;
        accepts.delete();
        release_exact = 1'b1;
        release_at    = p;
        while (int'(now) < p + 30) begin
          @(posedge clk);
        end
        trial_delay = max_ack_delay;
        $display("pair       trial %2d P %0d, read cycle P+1 %s, ACKs accepted at P%0d%s, release_ready at P %0d, handed %0d, longest ACK %0d cycles",
                 trial, p, ((p + 1) % 2 == ACK_PARITY) ? "ACK" : "free", accepts[0] - p,
                 accepts.size() > 1 ? $sformatf(" and P%0d", accepts[1] - p) : "", ready_at_gate,
                 handed_cycle == p, trial_delay);
        if (trial == 1 && accepts.size() == 2 && accepts[0] == p - 1 && accepts[1] == p) begin
          pair_trials++;
        end
        if (trial_delay > ACK_BOUND) begin
          $error("pair: ACK write %0d cycles after accept", trial_delay);
          errors++;
        end
        if (saved_delay > max_ack_delay) begin
          max_ack_delay = saved_delay;
        end
        repeat (200) @(posedge clk);
      end
      release_gate = 1'b0;
      wait_quiet(20000, "pair");
      check_memories("pair");
      report("pair");
      if (pair_trials == 0) begin
        $error("pair: no ACK pair was accepted at P-1 and P with P+1 an ACK cycle");
        errors++;
      end
    end

    // a post of c reads in the cycle before the release of c is handed
    begin
      int word;
      int x;
      int p;
      int waited;
      int post_trials;

      post_trials   = 0;
      config_gap    = {4'd4, 16'd64};
      config_cwnd   = 11'd4;
      early_pop_pct = 0;
      for (int trial = 0; trial < 24; trial++) begin
        word         = 140 + trial;
        auto_acks    = 1'b0;
        release_gate = 1'b1;

        // One send and its ACK load gap and window
        post(word, 1024);
        repeat (20) @(posedge clk);
        hand_off(int'(now) + 2, 1'b0);
        repeat (20) @(posedge clk);
        ack_at(word, 1, int'(now) + 2);
        repeat (40) @(posedge clk);

        // Two segments, the second sent while the ACK of the first is in the
        // bank, leave the connection in the calendar with no ready bytes
        post(word, 2048);
        repeat (100) @(posedge clk);
        hand_off(int'(now) + 2, 1'b0);
        x = handed_cycle + 3 + 64 + 10;
        ack_at(word, 2, x - 2);
        hand_off(x, 1'b0);
        repeat (10) @(posedge clk);
        ack_at(word, 3, int'(now) + 2);
        repeat (90) @(posedge clk);
        if (!in_calendar[word] || model_sent[word] != model_posted[word] || model_acked[word] != 16'd3) begin
          $error("post: word %0d set-up failed, calendar %0d sent %0d posted %0d acked %0d",
                 word, in_calendar[word], model_sent[word], model_posted[word], model_acked[word]);
          errors++;
        end

        // Post handshake from P-1 down to P-12, release handed at P
        p = int'(now) + 20;
        post_at(word, 700, p - 1 - trial / 2);
        p = p - (trial % 2);
        hand_off(p, 1'b1);
        if (handed_cycle == p && post_read_cycle[word] == p - 1) begin
          post_trials++;
        end
        release_gate = 1'b0;
        auto_acks    = 1'b1;
        waited       = 0;
        while (model_sent[word] != model_posted[word] && waited < 1000) begin
          @(posedge clk);
          waited++;
        end
        $display("post       trial %2d word %0d P %0d, post accepted at P%0d and read at P%0d, handed at P %0d, all bytes sent by P+%0d",
                 trial, word, p, post_accept - p, post_read_cycle[word] - p, handed_cycle == p, waited + 2);
        assert (model_sent[word] == model_posted[word])
          else begin
            $error("post: word %0d posted %0d sent %0d, handed at %0d, post read at %0d",
                   word, model_posted[word], model_sent[word], handed_cycle, post_read_cycle[word]);
            errors++;
          end
        repeat (100) @(posedge clk);
      end
      wait_quiet(20000, "post");
      check_memories("post");
      report("post");
      $display("post       post read one cycle before the release hand-off: %0d trials", post_trials);
      if (post_trials == 0) begin
        $error("post: no post read fell one cycle before the release hand-off");
        errors++;
      end
    end

    // insertion queue close to full with releases, wakes and ACKs side by side
    begin
      config_cwnd      = 11'd1;
      config_gap       = {4'd4, 16'd24};
      ack_delay        = 20;
      early_pop_pct    = 50;
      pulse_insertions = 1'b1;
      full_case_hits   = 0;
      offer_wake_hits  = 0;
      offer_wake_reads = 0;
      ack_case_hits    = 0;
      most_in_queue    = 0;
      most_reserved    = 0;
      for (int n = 0; n < 48; n++) begin
        post(176 + n, 12288);
      end
      repeat (20000) @(posedge clk);
      pulse_insertions = 1'b0;
      ins_ready_pct    = 90;
      wait_quiet(40000, "queue");
      check_memories("queue");
      report("queue");
      $display("queue      release in a free cycle with a wake waiting and 6 in use: %0d times, first at %0d, wake read %0d times",
               offer_wake_hits, offer_wake_first, offer_wake_reads);
      $display("queue      release, wake and release with 6 in use: %0d times, first at %0d", full_case_hits, full_case_first);
      $display("queue      release beside an ACK claim with 6 or 7 in use: %0d times, first at %0d", ack_case_hits, ack_case_first);
      $display("queue      overruns %0d, lost words %0d, most entries queued %0d, most queued or claimed %0d",
               queue_overruns, lost_words, most_in_queue, most_reserved);
      if (offer_wake_hits == 0 || ack_case_hits == 0) begin
        $error("queue: case not reached");
        errors++;
      end
    end

    // Release C, a wake and release D with two insertion entries free
    begin
      int   c_word;
      int   d_word;
      int   w_word;
      int   t;
      int   waited;
      int   taken;
      int   reserved_before;
      int   taken_base_at_t;
      int   taken_before_t;
      int   descs_before[2];
      int   sent[];
      int   bound;
      int   overruns_before;
      int   lost_before;
      logic offer_formed;
      logic c_handed;
      logic d_handed;
      logic cycle_free;
      logic wake_waiting;
      logic wake_at_t;
      logic wake_room_at_t;
      logic setup;
      logic arose;

      c_word          = 224;
      d_word          = 225;
      w_word          = 226;
      overruns_before = queue_overruns;
      lost_before     = lost_words;
      config_gap      = {4'd4, 16'd3000};
      config_cwnd     = 11'd8;
      early_pop_pct   = 0;
      ins_ready_pct   = 100;
      ack_delay       = 20;
      release_gate    = 1'b1;
      release_exact   = 1'b1;
      release_at      = 32'h7fff_ffff;

      // W sends once and parks, due 3,000 cycles later
      ack_at(w_word, model_acked[w_word], int'(now) + 2);
      repeat (40) @(posedge clk);
      post(w_word, 4096);
      repeat (40) @(posedge clk);
      hand_off(int'(now) + 2, 1'b0);
      release_exact = 1'b1;
      release_at    = 32'h7fff_ffff;
      waited        = 0;
      while (!u_bank.u_outer_timer.parked[w_word] && waited < 100) begin
        @(posedge clk);
        waited++;
      end

      // C and D wait due in the calendar, gap 64 and window 8
      config_gap = {4'd4, 16'd64};
      ack_at(c_word, model_acked[c_word], int'(now) + 2);
      ack_at(d_word, model_acked[d_word], int'(now) + 4);
      repeat (40) @(posedge clk);
      post(c_word, 4096);
      post(d_word, 4096);
      repeat (40) @(posedge clk);

      // Six entries queued. C is handed in the first cycle t in which the
      // scanner shows W as due and D at t+1, with no request taken from t-1
      // to t+4.
      fill_queue(227, 6, "offer");
      descs_before    = '{word_descs[c_word], word_descs[d_word]};
      release_on_scan = w_word;
      t               = -1;
      taken           = 0;
      taken_before_t  = 0;
      reserved_before = 0;
      offer_formed    = 1'b0;
      c_handed        = 1'b0;
      d_handed        = 1'b0;
      cycle_free      = 1'b0;
      wake_waiting    = 1'b0;
      wake_at_t       = 1'b0;
      wake_room_at_t  = 1'b0;
      taken_base_at_t = 0;
      waited          = 0;
      do begin
        @(negedge clk);
        waited++;
        if (t < 0 && release_valid) begin
          t               = int'(now);
          c_handed        = release_word == 8'(c_word);
          cycle_free      = !u_bank.ack_read && !u_bank.release_read;
          wake_waiting    = u_bank.scan_valid && u_bank.scan_word == 8'(w_word);
          wake_at_t       = u_bank.wake_read;
          wake_room_at_t  = u_bank.wake_room;
          taken_base_at_t = int'(u_bank.taken_base);
          taken           = taken_before_t + int'(ins_valid && ins_ready);
        end else if (t < 0) begin
          reserved_before = int'(u_bank.reserved);
          offer_formed    = u_bank.release_ready_next;
          taken_before_t  = int'(ins_valid && ins_ready);
        end else begin
          taken += int'(ins_valid && ins_ready);
          if (int'(now) == t + 1) begin
            d_handed = release_valid && release_word == 8'(d_word);
          end
        end
      end while ((t < 0 && waited < 4000) || (t >= 0 && int'(now) < t + 4));

      // Insertions resume from t+5
      hold_insertions = 1'b0;
      release_on_scan = -1;
      release_also    = -1;
      release_gate    = 1'b0;
      if (t < 0) begin
        $error("offer: W never shown as due by the scanner");
        errors++;
        t = int'(now);
      end

      setup = reserved_before == QUEUE_DEPTH - 2 && offer_formed && c_handed && cycle_free && wake_waiting
           && taken == 0;
      arose = setup && wake_at_t && d_handed;
      $display("offer      set-up at t-1 = %0d: %0d of %0d entries queued or claimed, offer for C formed %0d, requests taken from t-1 to t+4 %0d",
               t - 1, reserved_before, QUEUE_DEPTH, offer_formed, taken);
      $display("offer      t = %0d: C handed %0d in a free cycle %0d with W waiting at the scanner %0d, wake read %0d (wake_room %0d, taken_base %0d), t+1: D handed %0d",
               t, c_handed, cycle_free, wake_waiting, wake_at_t, wake_room_at_t, taken_base_at_t, d_handed);
      $display("offer      exact sequence of review row C2 (C, a wake and D with 2 entries free): %s",
               arose ? $sformatf("arose at cycle %0d", t) : "did not arise");
      if (!setup) begin
        $error("offer: set-up of the case not reached");
        errors++;
      end

      // The wake of cycle t counts the offer shown for C in taken_base, so it
      // needs a third free entry, and D's offer formed at t counts C the same way.
      if (setup && !arose) begin
        assert (!wake_room_at_t && taken_base_at_t == QUEUE_DEPTH - 1 && d_handed)
          else begin
            $error("offer: sequence did not arise and the wake room mechanism was not seen");
            errors++;
          end
      end

      // C and D insert again at decision + 64. The queue drains one entry a
      // cycle from t+5, so both are in the calendar before they are due, an
      // offer comes within QUEUE_DEPTH cycles and the descriptor within the
      // release bound.
      bound = t + 4 + 64 + QUEUE_DEPTH + RELEASE_BOUND;
      watch_words('{c_word, d_word}, '{t + 3, t + 4}, '{descs_before[0] + 1, descs_before[1] + 1},
                  '{bound, bound}, "offer", sent);
      $display("offer      W woken at %0d, C sent again at %0d and D at %0d, bound %0d; overruns %0d, lost words %0d",
               wake_read_cycle[w_word], sent[0], sent[1], bound, queue_overruns - overruns_before, lost_words - lost_before);
      if (wake_read_cycle[w_word] < t || wake_read_cycle[w_word] > bound) begin
        $error("offer: W not woken between cycles %0d and %0d", t, bound);
        errors++;
      end
      ins_ready_pct = 90;
      wait_quiet(40000, "offer");
      check_memories("offer");
      report("offer");
    end

    // ACK of an unscheduled connection read beside the hand-off of release C
    // with one entry free. Trial 0 holds insertions to t+4, trial 1 to t+12,
    // so that the ACK decides against a full queue (at t+10 for latency 8).
    for (int trial = 0; trial < 2; trial++) begin
      int   c_word;
      int   u_word;
      int   t;
      int   hold_end;
      int   taken;
      int   reserved_before;
      int   taken_base_at_t;
      int   accepted_at;
      int   decided_at;
      int   descs_before[2];
      int   sent[];
      int   bounds[2];
      int   overruns_before;
      int   lost_before;
      logic offer_formed;
      logic c_handed;
      logic u_read;
      logic u_scheduled;
      logic u_claim;
      logic offer_after;
      logic u_push;
      logic u_park;
      logic setup;
      logic arose;

      c_word          = 240 + 2 * trial;
      u_word          = 241 + 2 * trial;
      overruns_before = queue_overruns;
      lost_before     = lost_words;
      config_gap      = {4'd4, 16'd64};
      config_cwnd     = 11'd8;
      early_pop_pct   = 0;
      ins_ready_pct   = 100;
      release_gate    = 1'b1;
      release_exact   = 1'b1;
      release_at      = 32'h7fff_ffff;

      // C waits due in the calendar with gap 64 and window 8
      ack_at(c_word, model_acked[c_word], int'(now) + 2);
      repeat (40) @(posedge clk);

      // U sends one segment with a window of one and is unscheduled
      auto_acks = 1'b0;
      post(u_word, 4096);
      repeat (40) @(posedge clk);
      hand_off(int'(now) + 2, 1'b0);
      release_exact = 1'b1;
      release_at    = 32'h7fff_ffff;
      repeat (10) @(posedge clk);
      auto_acks = 1'b1;
      post(c_word, 4096);
      repeat (40) @(posedge clk);

      // Seven entries queued, U's ACK accepted at t-2 and read at t
      fill_queue(244, 7, "offer_ack");
      t        = ((int'(now) + 8) & ~1) | ACK_PARITY;
      hold_end = (trial == 0) ? t + 4 : t + 12;
      ack_at(u_word, 1, t - 2);
      release_at   = t;
      descs_before = '{word_descs[c_word], word_descs[u_word]};
      taken        = 0;
      accepted_at  = -1;
      decided_at   = -1;
      u_push       = 1'b0;
      u_park       = 1'b0;
      do begin
        @(negedge clk);
      end while (int'(now) < t - 2);
      for (int k = -2; k <= 12; k++) begin
        if (k >= -1 && k <= 4) begin
          taken += int'(ins_valid && ins_ready);
        end
        if (s_ack_tvalid && s_ack_tready) begin
          accepted_at = int'(now);
        end
        if (u_bank.decide_ack && u_bank.decide_ack_word == 8'(u_word)) begin
          decided_at = int'(now);
          u_push     = u_bank.ack_push;
          u_park     = u_bank.ack_park;
        end
        if (k == -1) begin
          reserved_before = int'(u_bank.reserved);
          offer_formed    = u_bank.release_ready_next;
        end
        if (k == 0) begin
          c_handed        = release_valid && release_word == 8'(c_word);
          u_read          = u_bank.ack_read && u_bank.read_word == 8'(u_word);
          u_scheduled     = u_bank.scheduled[u_word];
          u_claim         = u_bank.ack_claim;
          taken_base_at_t = int'(u_bank.taken_base);
        end
        if (k == 1) begin
          offer_after = release_ready;
        end
        if (t + k == hold_end) begin
          hold_insertions = 1'b0;
        end
        if (k < 12) begin
          @(negedge clk);
        end
      end
      release_gate = 1'b0;

      setup = reserved_before == QUEUE_DEPTH - 1 && offer_formed && c_handed && u_read && !u_scheduled
           && taken == 0;
      arose = setup && u_claim;
      $display("offer_ack  trial %0d set-up at t-1 = %0d: %0d of %0d entries queued or claimed, offer for C formed %0d, requests taken from t-1 to t+4 %0d, insertions held to t+%0d",
               trial, t - 1, reserved_before, QUEUE_DEPTH, offer_formed, taken, hold_end - t);
      $display("offer_ack  trial %0d t = %0d: C handed %0d, ACK of unscheduled word %0d accepted at t%0d and read %0d, claim %0d (taken_base %0d), offer at t+1 %0d, ACK decided at t+%0d push %0d park %0d",
               trial, t, c_handed, u_word, accepted_at - t, u_read, u_claim, taken_base_at_t, offer_after,
               decided_at - t, u_push, u_park);
      $display("offer_ack  trial %0d exact sequence of review row C2 (ACK claim beside C with 1 entry free): %s",
               trial, arose ? $sformatf("arose at cycle %0d", t) : "did not arise");
      if (!setup) begin
        $error("offer_ack: set-up of the case not reached in trial %0d", trial);
        errors++;
      end

      // The ACK claim of cycle t counts the offer shown for C in taken_base,
      // so with one entry free the ACK goes unclaimed. It inserts at its
      // decision if the queue has room by then and parks otherwise.
      if (setup && !arose) begin
        assert (taken_base_at_t == QUEUE_DEPTH && !offer_after && (trial == 0 ? u_push : u_park))
          else begin
            $error("offer_ack: sequence did not arise and the claim mechanism was not seen in trial %0d", trial);
            errors++;
          end
      end

      // C inserts at t+3 + 64. U inserts at its decision, or parks for the
      // current epoch and is woken within one scanner pass of 256 cycles.
      bounds = '{t + 3 + 64 + (hold_end - t - 4) + QUEUE_DEPTH + RELEASE_BOUND,
                 t + LAT + 2 + (trial == 0 ? 0 : 256) + 2 * QUEUE_DEPTH + RELEASE_BOUND};
      watch_words('{c_word, u_word}, '{t + 3, t + LAT + 2}, '{descs_before[0] + 1, descs_before[1]},
                  '{bounds[0], bounds[1]}, "offer_ack", sent);
      $display("offer_ack  trial %0d C sent again at %0d (bound %0d), U sent at %0d (bound %0d); overruns %0d, lost words %0d",
               trial, sent[0], bounds[0], sent[1], bounds[1], queue_overruns - overruns_before,
               lost_words - lost_before);
      ins_ready_pct = 90;
      wait_quiet(40000, "offer_ack");
      check_memories("offer_ack");
      report("offer_ack");
    end

    if (max_ack_delay > ACK_BOUND || ready_low == 0) begin
      $error("ACK delay %0d, ready low %0d cycles", max_ack_delay, ready_low);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS bank %0d latency %0d", BANK, LAT);
    end else begin
      $display("FAIL bank %0d latency %0d errors %0d", BANK, LAT, errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
