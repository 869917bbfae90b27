// ---------------------------------------------------------------------------
// grignan_calendar.sv  Calendar occupancy, search and slot insertion
// ---------------------------------------------------------------------------
module grignan_calendar
  import grignan_pkg::*;
#(
  parameter int POP_WORDS = 3
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     sweep,
  input  logic [7:0]                               sweep_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                              now,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [3:0]                               ins_valid,
  input  logic [4*CONN_W-1:0]                      ins_conn,
  input  logic [4*24-1:0]                          ins_due,
  output logic [3:0]                               ins_ready,
  output logic [23:0]                              base_time,

  output logic [POP_WORDS*SLOT_ENTRIES-1:0]        pop_valid,
  output logic [POP_WORDS*SLOT_ENTRIES*CONN_W-1:0] pop_conn,
  input  logic [POP_WORDS*SLOT_ENTRIES-1:0]        pop_take,

  output logic [3:0]                               defer_event,

  input  logic                                     test_sel,
  input  logic                                     test_ce,
  input  logic                                     test_we,
  input  logic [7:0]                               test_addr,
  input  logic                                     test_data,
  input  logic                                     test_compare,
  input  logic                                     test_expect,
  output logic [3:0]                               test_fail,

  input  logic                                     scan_en
);

  localparam int ENGINES = 4;
  localparam int BANKS   = 4;
  localparam int SPARES  = 4;
  localparam int PENDING = 2;
  localparam int TIME_W  = 24;
  localparam int COUNT_W = 3;
  localparam int COUNT_LSB = SLOT_ENTRIES * CONN_W;

  // Insertions under a backlog go to the horizon slot, far from the base,
  // and start while an occupied barrier lies between the base and them.
  localparam int BARRIER_GROUPS = 24;
  localparam int FAR_DISTANCE   = 32 * (BARRIER_GROUPS + 1);

  // Target slot time for a request, as {exposed, far, lane target, time}.
  // The earliest slot is two past the current one, so the searches of this
  // cycle and the next cannot pass it. When the horizon leaves no such slot
  // the request is exposed, and a bank request takes the horizon slot less
  // its lane, so that the four lanes meet four different engines. A bank
  // request lowered to the horizon takes the horizon slot less its step
  // (0 to 3, see the lowering steps below), but no earlier than the earliest
  // slot. A lane target lies FAR_DISTANCE or more after the base. A deferred insertion keeps its own slot, raised
  // to base + 1 when it is not after the base, so that each deferral moves it
  // on. It is far when that slot lies FAR_DISTANCE or more after the base.
  function automatic logic [TIME_W+2:0] place(input logic [TIME_W-1:0] due,
                                              input logic [TIME_W-1:0] now_time,
                                              input logic [TIME_W-1:0] base,
                                              input logic              deferred,
                                              input logic [1:0]        step,
                                              input logic [1:0]        lane);
    logic [TIME_W-1:0] earliest;
    logic [TIME_W-1:0] latest;
    logic [TIME_W-1:0] window;
    logic [TIME_W-1:0] early_margin;
    logic [TIME_W-1:0] late_margin;
    logic [TIME_W-1:0] base_margin;
    logic [TIME_W-1:0] far_margin;
    logic [TIME_W-1:0] lowered;

    earliest     = now_time + TIME_W'(2);
    latest       = base + TIME_W'(HORIZON);
    window       = latest - earliest;
    early_margin = due - earliest;
    late_margin  = latest - due;
    base_margin  = due - base - TIME_W'(1);
    far_margin   = due - base - TIME_W'(FAR_DISTANCE);
    lowered      = deferred ? latest : latest - (window < TIME_W'(step) ? window : TIME_W'(step));

    if (window[TIME_W-1] && !deferred) begin
      return {3'b111, latest - TIME_W'(lane)};
    end else if (late_margin[TIME_W-1]) begin
      return {window[TIME_W-1], 1'b1, ~deferred, lowered};
    end else if (window[TIME_W-1]) begin
      return {1'b1, ~far_margin[TIME_W-1], 1'b0, base_margin[TIME_W-1] ? base + TIME_W'(1) : due};
    end else if (early_margin[TIME_W-1]) begin
      return {3'b000, earliest};
    end else begin
      return {3'b000, due};
    end
  endfunction

  // Occupancy bit of one slot, looked up as a group of 32 and a bit within
  // it, so that each decoded line drives at most 32 gates
  function automatic logic occupied_at(input logic [SLOTS-1:0] bits, input logic [9:0] slot);
    logic [31:0] group_hit;
    logic [31:0] bit_hit;
    logic [31:0] group_any;

    group_hit = 32'd1 << slot[9:5];
    bit_hit   = 32'd1 << slot[4:0];
    for (int g = 0; g < 32; g++) begin
      group_any[g] = |(bits[32*g +: 32] & bit_hit);
    end
    return |(group_any & group_hit);
  endfunction

  // At least two bits set
  function automatic logic several(input logic [31:0] bits);
    logic [31:0] one;
    logic [31:0] two;

    one = bits;
    two = '0;
    for (int level = 0; level < 5; level++) begin
      for (int n = 0; n < (16 >> level); n++) begin
        two[n] = two[2*n] | two[2*n+1] | (one[2*n] & one[2*n+1]);
        one[n] = one[2*n] | one[2*n+1];
      end
    end
    return two[0];
  endfunction

  logic [TIME_W-1:0] now_time;

  assign now_time = now[TIME_W-1:0];

  // ========================================================================
  // Search and base
  // ========================================================================
  logic [SLOTS-1:0]  occupancy;
  logic [9:0]        base_slot;
  logic              whole_ring;
  logic              frozen;
  logic              frozen_before;
  logic              found;
  logic [9:0]        found_slot;
  logic              found_wrapped;
  logic              take;
  logic [TIME_W-1:0] lag;

  logic [ENGINES-1:0]             write_valid;
  logic [ENGINES-1:0][CONN_W-1:0] write_conn;
  logic [ENGINES-1:0][TIME_W-1:0] write_target;
  logic [ENGINES-1:0]             write_backward;
  logic [ENGINES-1:0]             write_wrapped;
  logic [ENGINES-1:0]             write_occupied;

  logic [ENGINES-1:0]             engine_start;
  logic [ENGINES-1:0]             engine_granted;
  logic [ENGINES-1:0][CONN_W-1:0] start_conn;
  logic [ENGINES-1:0][TIME_W-1:0] start_target;
  logic [ENGINES-1:0]             start_backward;
  logic [ENGINES-1:0]             start_wrapped;
  logic [ENGINES-1:0]             start_exposed;
  logic [ENGINES-1:0]             start_occupied;

  logic       next_whole_ring;
  logic [9:0] skip_slot;

  assign base_slot = base_time[9:0];
  assign skip_slot = whole_ring ? base_slot - 10'd1 : now_time[9:0];

  grignan_slot_search u_search (
    .clk             (clk),
    .rst             (rst),
    .occupancy       (occupancy),
    .whole_ring      (whole_ring),
    .next_whole_ring (next_whole_ring),
    .hold            (frozen),
    .skip_slot       (skip_slot),
    .next_end_slot   (now_time[9:0] + 10'd1),
    .base_slot       (base_slot),
    .end_slot        (now_time[9:0]),
    .found           (found),
    .slot            (found_slot),
    .wrapped         (found_wrapped)
  );

  // The base stands still while the read-ahead queue is full, so a frozen
  // base is known from registers and lets exposed requests in.
  logic [PENDING-1:0][9:0] pending_slot;
  logic [1:0]              pending_count;

  assign frozen = pending_count == 2'(PENDING);
  assign take   = found & ~frozen;
  assign lag    = now_time - base_time;

  // The clamp is set one cycle late and only when the lag is certain to
  // stay at 1,023 or more, so the search never reaches past now.
  assign next_whole_ring = whole_ring ? lag >= TIME_W'(2 * SLOTS - 3) : lag >= TIME_W'(SLOTS);

  always_ff @(posedge clk) begin
    if (rst) begin
      base_time     <= '0;
      whole_ring    <= 1'b0;
      frozen_before <= 1'b0;
    end else begin
      frozen_before <= frozen;

      if (!frozen) begin
        if (found) begin
          base_time <= {base_time[TIME_W-1:10] + 14'(found_wrapped), found_slot};
        end else if (whole_ring) begin
          base_time <= base_time + TIME_W'(SLOTS - 1);
        end else begin
          base_time <= {base_time[TIME_W-1:10] + 14'(now_time[9:0] < base_slot), now_time[9:0]};
        end
      end

      whole_ring <= next_whole_ring;
    end
  end

  // ========================================================================
  // Read-ahead
  // ========================================================================
  localparam int POP_ENTRIES = POP_WORDS * SLOT_ENTRIES;

  logic [ENGINES-1:0][SLOT_W-1:0] read_data;
  logic                           ahead_issue;
  logic [9:0]                     ahead_slot;
  logic                           return_valid;
  logic [9:0]                     return_slot;

  // Insertion writes held behind the read-ahead
  logic [ENGINES-1:0]             ahead_port;
  logic [ENGINES-1:0]             held_valid;
  logic [ENGINES-1:0][9:0]        held_slot;
  logic [ENGINES-1:0][SLOT_W-1:0] held_word;
  logic [ENGINES-1:0]             held_taken;
  logic [ENGINES-1:0]             held_newer;
  logic [ENGINES-1:0]             held_write;
  logic [ENGINES-1:0]             held_forward;
  logic [ENGINES-1:0]             held_move;
  logic [ENGINES-1:0][9:0]        held_distance;

  // Held words of queued slots, one for each read-ahead queue entry
  logic [1:0]                     queued_word_valid;
  logic [1:0][SLOT_W-2:0]         queued_word;

  // Pop buffer, oldest word first
  logic [POP_WORDS-1:0][SLOT_ENTRIES-1:0]             word_valid;
  logic [POP_WORDS-1:0][SLOT_ENTRIES-1:0][CONN_W-1:0] word_conn;

  logic [POP_WORDS-1:0][SLOT_ENTRIES-1:0] kept_valid;
  logic [POP_WORDS-1:0][SLOT_ENTRIES-1:0] packed_valid;
  logic [POP_WORDS-1:0]                   packed_source_valid;
  logic [POP_WORDS-1:0][$clog2(POP_WORDS+1)-1:0] packed_source;
  int unsigned                            words_kept;

  assign ahead_slot = pending_slot[0];

  always_comb begin
    logic [POP_WORDS-1:0][SLOT_ENTRIES-1:0] taken;

    taken        = pop_take;
    kept_valid   = word_valid & ~taken;
    words_kept   = 0;
    packed_valid = '0;
    packed_source_valid = '0;
    packed_source = '0;

    // Compact the surviving words toward the head
    for (int w = 0; w < POP_WORDS; w++) begin
      if (|kept_valid[w]) begin
        packed_valid[words_kept]        = kept_valid[w];
        packed_source_valid[words_kept] = 1'b1;
        packed_source[words_kept]       = ($clog2(POP_WORDS+1))'(w);
        words_kept                      = words_kept + 1;
      end
    end
  end

  // A read is issued only when its word will have room on return
  assign ahead_issue = (pending_count != 2'd0)
                     & ((words_kept + 32'(return_valid)) < POP_WORDS);

  // Returned slot word
  logic [SLOT_W-2:0]       return_word;
  logic [COUNT_W-1:0]      return_count;
  logic [SLOT_ENTRIES-1:0] return_entries;
  int unsigned             return_position;

  logic                    return_forward;
  logic [SLOT_W-2:0]       return_forward_word;
  logic                    return_occupied;
  logic                    ahead_occupied;

  assign return_word     = return_forward ? return_forward_word : read_data[return_slot[1:0]][SLOT_W-2:0];
  assign return_count    = return_occupied ? return_word[COUNT_LSB +: COUNT_W] : '0;
  assign return_position = words_kept;

  always_comb begin
    for (int i = 0; i < SLOT_ENTRIES; i++) begin
      return_entries[i] = return_valid & (COUNT_W'(i) < return_count);
    end
  end

  // The occupancy bit of a returning slot is taken in the issue cycle, with
  // that cycle's own clear applied, so that no 1,024-way select by the
  // returning slot number lies on the return path. The bit can be clear when
  // the base lapped the ring and took a slot twice. No insertion sets it in
  // that cycle, because the slot's own engine is held by the read-ahead.
  assign ahead_occupied = occupied_at(occupancy, ahead_slot) & ~(return_valid && return_slot == ahead_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_slot    <= '0;
      pending_count   <= '0;
      return_valid    <= 1'b0;
      return_slot     <= '0;
      return_occupied <= 1'b0;
      word_valid      <= '0;
    end else begin
      return_valid <= ahead_issue;
      if (ahead_issue) begin
        return_slot     <= ahead_slot;
        return_occupied <= ahead_occupied;
      end

      // Pending queue
      case ({take, ahead_issue})
        2'b10: begin
          pending_slot[pending_count[0]] <= found_slot;
          pending_count                  <= pending_count + 2'd1;
        end
        2'b01: begin
          pending_slot[0] <= pending_slot[1];
          pending_count   <= pending_count - 2'd1;
        end
        2'b11: begin
          if (pending_count == 2'd1) begin
            pending_slot[0] <= found_slot;
          end else begin
            pending_slot[0] <= pending_slot[1];
            pending_slot[1] <= found_slot;
          end
        end
        default: ;
      endcase

      // Pop buffer valid bits
      word_valid <= packed_valid;
      if (return_valid) begin
        word_valid[return_position] <= return_entries;
      end

      assert (!return_valid || return_position < POP_WORDS)
        else $error("calendar: slot word returned with no room in the pop buffer");
    end
  end

  // Pop buffer entries, behind one clock gate per word
  for (genvar w = 0; w < POP_WORDS; w++) begin : g_word
    logic                                load;
    logic                                gated_clk;
    logic                                moved;
    logic [SLOT_ENTRIES-1:0][CONN_W-1:0] conn;

    assign moved = packed_source_valid[w] && packed_source[w] != ($clog2(POP_WORDS+1))'(w);
    assign load  = rst | moved | (return_valid && return_position == w);

    grignan_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        conn <= '0;
      end else if (return_valid && return_position == w) begin
        conn <= return_word[COUNT_LSB-1:0];
      end else if (moved) begin
        conn <= word_conn[packed_source[w]];
      end
    end

    assign word_conn[w] = conn;
  end

  assign pop_valid = word_valid;
  assign pop_conn  = word_conn;

  // ========================================================================
  // Insertion requests
  // ========================================================================
  // Bank stages
  logic [BANKS-1:0]                   stage_valid;
  logic [BANKS-1:0]                   stage_placed;
  logic [BANKS-1:0][CONN_W-1:0]       stage_conn;
  logic [BANKS-1:0][TIME_W-1:0]       stage_due;
  logic [BANKS-1:0][TIME_W-1:0]       stage_target;
  logic [BANKS-1:0]                   stage_exposed;
  logic [BANKS-1:0]                   stage_far;
  logic [BANKS-1:0]                   stage_lane;
  logic [BANKS-1:0]                   stage_taken;

  // Lowering step of each bank's request: how many slots below the horizon
  // slot it is placed when it is lowered
  logic [BANKS-1:0][1:0]              stage_step;

  // Deferred insertions waiting for their next slot
  logic [SPARES-1:0]                  spare_valid;
  logic [SPARES-1:0]                  spare_placed;
  logic [SPARES-1:0][CONN_W-1:0]      spare_conn;
  logic [SPARES-1:0][TIME_W-1:0]      spare_due;
  logic [SPARES-1:0]                  spare_backward;
  logic [SPARES-1:0]                  spare_wrapped;
  logic [SPARES-1:0][TIME_W-1:0]      spare_target;
  logic [SPARES-1:0]                  spare_exposed;
  logic [SPARES-1:0]                  spare_far;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SPARES-1:0]                  spare_lane;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SPARES-1:0]                  spare_taken;

  logic open_exposed;

  // Backlog frontiers, one for each engine's slots
  logic [ENGINES-1:0]             frontier_valid;
  logic [ENGINES-1:0][TIME_W-1:0] frontier;

  assign ins_ready    = ~stage_valid;
  assign open_exposed = frozen & frozen_before;

  // Barrier ahead of far targets
  // ------------------------------------------------------------------------
  // A far exposed request placed in cycle t-1 reads its slot in cycle t and
  // writes it in t+1. Its occupancy bit is set at the end of t, so only the
  // searches of t-1 and t could pass the slot unseen. The barrier register,
  // loaded in t-1 like the target, is set when two groups of 32 slots at
  // relative group 1..BARRIER_GROUPS after the base are not empty. Such a
  // group lies within distance 1..32*BARRIER_GROUPS+31 of base(t-1), which is
  // below FAR_DISTANCE. Whatever its range, the search of t-1 stops at or before
  // the first occupied slot after base(t-1), so base(t) is at or before the
  // slot in the nearer group. That of t stops at or before the slot in the
  // farther group, which is still set in t. So base(t+1) is short of every
  // far target, and the search of t+1 sees the bit. A stale bit of a taken
  // slot that the base has lapped serves as well, but the group whose bit the
  // read-ahead clears in t-1 is left out.
  logic [31:0]       group_occupied;
  logic [31:0]       barrier_window;
  logic              barrier;
  logic              barrier_previous;
  logic [TIME_W-1:0] base_previous;
  logic [TIME_W-1:0] base_earlier;

  always_comb begin
    logic [4:0] relative;

    for (int g = 0; g < 32; g++) begin
      relative          = 5'(g) - base_slot[9:5];
      group_occupied[g] = |occupancy[32*g +: 32] & ~(return_valid && return_slot[9:5] == 5'(g));
      barrier_window[g] = relative != 5'd0 && relative <= 5'(BARRIER_GROUPS);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      barrier          <= 1'b0;
      barrier_previous <= 1'b0;
      base_previous    <= '0;
      base_earlier     <= '0;
    end else begin
      barrier          <= several(group_occupied & barrier_window);
      barrier_previous <= barrier;
      base_previous    <= base_time;
      base_earlier     <= base_previous;

      assert (!barrier_previous || TIME_W'(base_time - base_earlier) < TIME_W'(FAR_DISTANCE))
        else $error("calendar: base passed the barrier within two cycles");
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid   <= '0;
      stage_placed  <= '0;
      stage_conn    <= '0;
      stage_due     <= '0;
      stage_target  <= '0;
      stage_exposed <= '0;
      stage_far     <= '0;
      stage_lane    <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (ins_valid[b] && ins_ready[b]) begin
          stage_valid[b] <= 1'b1;
          stage_conn[b]  <= ins_conn[b*CONN_W +: CONN_W];
          stage_due[b]   <= ins_due[b*TIME_W +: TIME_W];
        end else if (stage_taken[b]) begin
          stage_valid[b] <= 1'b0;
        end

        stage_placed[b]                     <= stage_valid[b] & ~stage_taken[b];
        {stage_exposed[b], stage_far[b], stage_lane[b], stage_target[b]} <= place(stage_due[b], now_time,
                                                                                  base_time, 1'b0, stage_step[b], 2'(b));
      end
    end
  end

  // Lowering steps
  // ------------------------------------------------------------------------
  // While the base moves, the requests lowered in the cycle before are
  // counted in a turn that starts at bank now[1:0] + 2, and each bank's request
  // is placed as many slots below the horizon slot as such requests come
  // before it in the turn. A lone lowered request thus takes the horizon
  // slot, and several take the slots just below it, each on its own engine,
  // so that they do not compete for one engine and the slot words stay full.
  // The turn moves every cycle, so that no bank is placed lowest in every
  // cycle. Of the four starting points of the turn, now[1:0] + 2 is the one
  // that held the paced-backlog loads and the surge at their floors with the
  // workload least changed (run record r27). While the base stands still
  // the horizon slot stays, and each bank's request takes the horizon slot
  // less its bank number, so that the four banks meet four engines. The flags
  // are registered ones, so a step can be one cycle out of date; it only
  // moves a target within the four slots that end at the horizon slot. Each
  // step is formed by a fixed index, so that no step feeds another.
  logic [1:0]       turn_start;
  logic [BANKS-1:0] stage_lowered;

  assign turn_start    = now_time[1:0] + 2'd2;
  assign stage_lowered = stage_valid & stage_lane & ~stage_exposed;

  always_comb begin
    logic [1:0] ahead;

    for (int b = 0; b < BANKS; b++) begin
      ahead = '0;
      for (int a = 0; a < BANKS; a++) begin
        if (2'(2'(a) - turn_start) < 2'(2'(b) - turn_start)) begin
          ahead = ahead + 2'(stage_lowered[a]);
        end
      end
      stage_step[b] = frozen ? 2'(b) : ahead;
    end
  end

  // ========================================================================
  // Insertion engines, one per calendar SRAM
  // ========================================================================
  logic [ENGINES-1:0][1:0]                bank_turn;
  logic [ENGINES-1:0][SPARES-1:0]         spare_grant;
  logic [ENGINES-1:0][BANKS-1:0]          bank_grant;
  logic [BANKS-1:0]                       stage_occupied;
  logic [SPARES-1:0]                      spare_occupied;

  // Occupancy of every candidate's target, looked up from the registered
  // targets in parallel with the arbitration
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stage_occupied[b] = occupied_at(occupancy, stage_target[b][9:0]);
    end
    for (int p = 0; p < SPARES; p++) begin
      spare_occupied[p] = occupied_at(occupancy, spare_target[p][9:0]);
    end
  end

  // Requests for each engine: deferred ones first, then the banks in turn.
  // Every insertion in flight can defer once, so a bank request is taken
  // only while the held deferrals, the writes of this cycle and the bank
  // requests taken before it leave a spare for it. The spares never
  // overflow, and the banks do not wait for a deferral that is still
  // finding its slot. The choice is made from registers alone, and a
  // read-ahead on the port only withholds the start at the end.
  always_comb begin
    logic [BANKS-1:0] bank_wants;
    logic             granted;
    int unsigned      b;
    int unsigned      spare_room;

    spare_room = SPARES - $countones(spare_valid) - $countones(write_valid);
    b              = 0;
    spare_grant    = '0;
    bank_grant     = '0;
    engine_granted = '0;
    start_conn     = '0;
    start_target   = '0;
    start_backward = '0;
    start_wrapped  = '0;
    start_exposed  = '0;
    start_occupied = '0;

    for (int e = 0; e < ENGINES; e++) begin
      granted    = 1'b0;
      bank_wants = '0;

      if (!write_valid[e] && !held_valid[e]) begin
        for (int p = 0; p < SPARES; p++) begin
          if (!granted && spare_placed[p] && spare_target[p][1:0] == 2'(e)
              && (!spare_exposed[p] || open_exposed || (spare_far[p] && barrier))) begin
            granted           = 1'b1;
            spare_grant[e][p] = 1'b1;
            start_conn[e]     = spare_conn[p];
            start_target[e]   = spare_target[p];
            start_backward[e] = spare_backward[p];
            start_wrapped[e]  = spare_wrapped[p];
            start_occupied[e] = spare_occupied[p];
          end
        end

        for (int b0 = 0; b0 < BANKS; b0++) begin
          bank_wants[b0] = stage_placed[b0] && stage_target[b0][1:0] == 2'(e)
                         && (!stage_exposed[b0] || open_exposed || (stage_far[b0] && barrier));
        end

        for (int n = 0; n < BANKS; n++) begin
          b = (32'(bank_turn[e]) + 32'(n)) % BANKS;
          if (!granted && spare_room != 0 && bank_wants[b]) begin
            granted           = 1'b1;
            bank_grant[e][b]  = 1'b1;
            start_conn[e]     = stage_conn[b];
            start_target[e]   = stage_target[b];
            start_backward[e] = stage_lane[b];
            start_exposed[e]  = stage_exposed[b];
            start_occupied[e] = stage_occupied[b];
          end
        end
        if (|bank_grant[e]) begin
          spare_room = spare_room - 1;
        end
      end

      engine_granted[e] = granted;
      if (ahead_port[e]) begin
        spare_grant[e] = '0;
        bank_grant[e]  = '0;
      end
    end
  end

  assign engine_start = engine_granted & ~ahead_port;

  // Slots taken but not yet returned
  // ------------------------------------------------------------------------
  // A target can carry the number of a slot that the search took 64 or more
  // slots before the base and whose word is still queued or returning. Such
  // an insertion starts without setting the occupancy bit, writes nothing and
  // defers as from a full slot. It may not wait instead, because the queued
  // read-ahead can depend on its bank taking a release. The second queued
  // slot is the base itself and never shares a target's number.
  logic [ENGINES-1:0] start_blocked;
  logic [ENGINES-1:0] write_blocked;
  logic [ENGINES-1:0] queued_here;
  logic [ENGINES-1:0] returning_here;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      queued_here[e]    = pending_count != 2'd0 && pending_slot[0][1:0] == 2'(e);
      returning_here[e] = return_valid && return_slot[1:0] == 2'(e);
      start_blocked[e]  = (queued_here[e] && start_target[e][9:2] == pending_slot[0][9:2])
                        | (returning_here[e] && start_target[e][9:2] == return_slot[9:2]);
    end
  end

  always_comb begin
    stage_taken = '0;
    spare_taken = '0;
    for (int e = 0; e < ENGINES; e++) begin
      stage_taken = stage_taken | bank_grant[e];
      spare_taken = spare_taken | spare_grant[e];
    end
  end

  // Write stage: append the connection, or defer it
  logic [ENGINES-1:0][SLOT_W-1:0]  write_word;
  logic [ENGINES-1:0]              write_full;
  logic [ENGINES-1:0]              write_defer;
  logic [ENGINES-1:0]              write_enable;
  logic [ENGINES-1:0][TIME_W-1:0]  defer_due;
  logic [ENGINES-1:0]              defer_backward;
  logic [ENGINES-1:0]              defer_wrap;
  logic [ENGINES-1:0]              defer_wrapped;
  logic [ENGINES-1:0][9:0]         write_distance;
  logic [ENGINES-1:0][TIME_W-1:0]  write_lead;
  logic [ENGINES-1:0][TIME_W-1:0]  step_due;
  logic [ENGINES-1:0]              step_frontier;
  logic [ENGINES-1:0]              found_full;
  logic [ENGINES-1:0]              found_filled;
  logic [ENGINES-1:0]              write_filling;
  logic [ENGINES-1:0]              found_exposed;
  logic [ENGINES-1:0]              write_exposed;

  always_comb begin
    logic [9:0]         slot;
    logic [SLOT_W-1:0]  word;
    logic [COUNT_W-1:0] count;

    for (int e = 0; e < ENGINES; e++) begin
      slot  = write_target[e][9:0];
      word  = write_occupied[e] ? read_data[e] : '0;
      count = word[COUNT_LSB +: COUNT_W];

      write_full[e]   = count >= COUNT_W'(SLOT_ENTRIES);
      write_defer[e]  = write_valid[e] & (write_full[e] | write_blocked[e]);
      write_enable[e] = write_valid[e] & ~write_full[e] & ~write_blocked[e];
      write_filling[e] = write_enable[e] & (count == COUNT_W'(SLOT_ENTRIES - 1));

      write_word[e] = word;
      for (int i = 0; i < SLOT_ENTRIES; i++) begin
        if (COUNT_W'(i) == count) begin
          write_word[e][i*CONN_W +: CONN_W] = write_conn[e];
        end
      end
      write_word[e][COUNT_LSB +: COUNT_W] = count + COUNT_W'(1);
      write_word[e][SLOT_W-1]             = 1'b0;

      // The horizon slot defers backward, and so does every later deferral
      // of the same insertion. The slot after the base wraps it round to the
      // horizon slot, and from there it steps down one slot at a time. Each
      // deferral therefore reaches a new slot even while the base stands still.
      write_distance[e] = slot - base_slot;
      write_lead[e]     = write_target[e] - base_time;
      defer_wrap[e]     = write_backward[e] & (write_distance[e] == 10'd1);
      defer_backward[e] = write_backward[e] | (write_distance[e] == 10'(HORIZON));
      defer_wrapped[e]  = write_wrapped[e] | defer_wrap[e];
      if (defer_wrap[e]) begin
        step_due[e] = write_target[e] + TIME_W'(HORIZON - 1);
      end else if (defer_backward[e]) begin
        step_due[e] = write_target[e] - TIME_W'(1);
      end else begin
        step_due[e] = write_target[e] + TIME_W'(1);
      end

      // Before its wrap a backward step goes to the backlog frontier of its
      // engine when that lies lower, past the slots the exposed requests filled
      step_frontier[e] = defer_backward[e] & ~defer_wrapped[e] & frontier_valid[2'(e - 1)]
                       & (TIME_W'(frontier[2'(e - 1)] - base_time) < TIME_W'(step_due[e] - base_time));
      defer_due[e]     = step_frontier[e] ? frontier[2'(e - 1)] : step_due[e];
    end
  end

  // Backlog frontiers
  // ------------------------------------------------------------------------
  // Under a backlog the exposed requests fill the slots below the horizon,
  // and each engine keeps the next slot of its own below the ones they filled.
  // A backward deferral onto that engine jumps there, so that it does not
  // walk across the full slots. Exposed bank requests still start at the
  // horizon, which a moving base keeps open, because a slot near the base
  // would pop them before their due times. An exposed request that fills its
  // slot or finds it full starts the frontier four slots lower, and the
  // frontier slot filled or found full moves it four slots further down. The
  // frontiers are hints and need not be exact, because a deferral only ever
  // jumps backward and steps through every slot after its wrap. They clear once the base comes within four
  // slots or the backlog ends. The writes of the previous cycle are used,
  // whose engines cannot have started again, so their targets still stand in
  // write_target.
  logic [ENGINES-1:0][TIME_W-1:0] frontier_lead;
  logic                           backlog;

  assign backlog = lag > TIME_W'(HORIZON - 2);

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      frontier_lead[e] = frontier[e] - base_time;
    end
  end

  always_ff @(posedge clk) begin
    logic [TIME_W-1:0] found_lead;

    if (rst) begin
      found_full     <= '0;
      found_filled   <= '0;
      found_exposed  <= '0;
      frontier_valid <= '0;
      frontier       <= '0;
    end else begin
      found_full    <= write_valid & write_full & ~write_blocked;
      found_filled  <= write_filling;
      found_exposed <= ((write_valid & write_full & ~write_blocked) | write_filling) & write_exposed;

      for (int e = 0; e < ENGINES; e++) begin
        found_lead = write_target[e] - base_time;
        if (!backlog || (frontier_valid[e] && (frontier_lead[e] < TIME_W'(5)
                                               || frontier_lead[e] > TIME_W'(HORIZON)))) begin
          frontier_valid[e] <= 1'b0;
        end else if ((found_exposed[e] && !frontier_valid[e])
                     || ((found_full[e] || found_filled[e]) && frontier_valid[e]
                         && found_lead == frontier_lead[e])) begin
          frontier_valid[e] <= found_lead > TIME_W'(8) && found_lead <= TIME_W'(HORIZON);
          frontier[e]       <= write_target[e] - TIME_W'(4);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid    <= '0;
      write_conn     <= '0;
      write_target   <= '0;
      write_backward <= '0;
      write_wrapped  <= '0;
      write_exposed  <= '0;
      write_occupied <= '0;
      write_blocked  <= '0;
      bank_turn      <= '0;
      defer_event    <= '0;
    end else begin
      write_valid <= engine_start;
      defer_event <= write_defer;

      for (int e = 0; e < ENGINES; e++) begin
        if (engine_granted[e]) begin
          write_conn[e]     <= start_conn[e];
          write_target[e]   <= start_target[e];
          write_backward[e] <= start_backward[e];
          write_wrapped[e]  <= start_wrapped[e];
          write_exposed[e]  <= start_exposed[e];
          write_occupied[e] <= start_occupied[e];
          write_blocked[e]  <= start_blocked[e];
        end

        for (int b = 0; b < BANKS; b++) begin
          if (bank_grant[e][b]) begin
            bank_turn[e] <= 2'(b + 1);
          end
        end

        // Never a write to a slot the search has passed
        assert (!write_valid[e] || (write_distance[e] != 10'd0 && write_distance[e] <= 10'(HORIZON)))
          else $error("calendar: insertion write behind the search base");
        assert (!write_valid[e] || (write_lead[e] != '0 && write_lead[e] <= TIME_W'(HORIZON)))
          else $error("calendar: insertion write outside base + 1 .. base + %0d", HORIZON);
        assert (!write_enable[e]
                || !((pending_count != 2'd0 && pending_slot[0] == write_target[e][9:0])
                     || (pending_count == 2'd2 && pending_slot[1] == write_target[e][9:0])
                     || (return_valid && return_slot == write_target[e][9:0])))
          else $error("calendar: insertion write to a slot the search has taken");
      end

      assert (pending_count != 2'd2 || pending_slot[1] == base_slot)
        else $error("calendar: second queued slot is not the base");
      assert ($countones(spare_valid) + $countones(write_valid) <= SPARES)
        else $error("calendar: more insertions in flight than spares");
    end
  end

  // Spares: each deferral takes the lowest free one
  always_ff @(posedge clk) begin
    logic [SPARES-1:0] free;
    logic              stored;

    if (rst) begin
      spare_valid    <= '0;
      spare_placed   <= '0;
      spare_conn     <= '0;
      spare_due      <= '0;
      spare_backward <= '0;
      spare_wrapped  <= '0;
      spare_target   <= '0;
      spare_exposed  <= '0;
      spare_far      <= '0;
    end else begin
      free = ~spare_valid;

      for (int p = 0; p < SPARES; p++) begin
        spare_placed[p]                     <= spare_valid[p] & ~spare_taken[p];
        {spare_exposed[p], spare_far[p], spare_lane[p], spare_target[p]} <= place(spare_due[p], now_time,
                                                                               base_time, 1'b1, 2'd0, 2'd0);
        if (spare_taken[p]) begin
          spare_valid[p] <= 1'b0;
        end
      end

      for (int e = 0; e < ENGINES; e++) begin
        if (write_defer[e]) begin
          assert (|free)
            else $error("calendar: no spare for a deferred insertion");
          stored = 1'b0;
          for (int p = 0; p < SPARES; p++) begin
            if (!stored && free[p]) begin
              spare_valid[p]    <= 1'b1;
              spare_conn[p]     <= write_conn[e];
              spare_due[p]      <= defer_due[e];
              spare_backward[p] <= defer_backward[e];
              spare_wrapped[p]  <= defer_wrapped[e];
              free[p]           = 1'b0;
              stored            = 1'b1;
            end
          end
        end
      end
    end
  end

  // ========================================================================
  // Held writes
  // ========================================================================
  // The read-ahead owns its SRAM port outright. An insertion write that meets
  // it is held here and written in the next cycle the port is free. A held
  // word whose slot the search has taken is never written. It moves to that
  // slot's read-ahead queue entry, which frees the engine, and the read-ahead
  // returns it in place of the SRAM word, so no slot is written after the
  // cycle of its take. The engine may not wait for the read-ahead instead,
  // because that read can depend on a release that only a free engine lets
  // the banks offer.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      ahead_port[e]    = ahead_issue & (ahead_slot[1:0] == 2'(e));
      held_newer[e]    = (pending_count == 2'd2) & (pending_slot[1] == held_slot[e])
                       & (pending_slot[0] != held_slot[e]);
      held_taken[e]    = ((pending_count != 2'd0) & (pending_slot[0] == held_slot[e])) | held_newer[e];
      held_write[e]    = held_valid[e] & ~ahead_port[e] & ~held_taken[e];
      held_forward[e]  = held_valid[e] & ahead_port[e] & (ahead_slot == held_slot[e]);
      held_move[e]     = held_valid[e] & held_taken[e] & ~held_forward[e];
      held_distance[e] = held_slot[e] - base_slot;
    end
  end

  // Queue entries shift with each issue, as the slot numbers do
  always_ff @(posedge clk) begin
    logic [1:0]             valid_next;
    logic [1:0][SLOT_W-2:0] word_next;
    int unsigned            entry;

    if (rst) begin
      queued_word_valid <= '0;
      queued_word       <= '0;
    end else begin
      valid_next = queued_word_valid;
      word_next  = queued_word;
      if (ahead_issue) begin
        valid_next = {1'b0, valid_next[1]};
        word_next[0] = word_next[1];
      end

      for (int e = 0; e < ENGINES; e++) begin
        if (held_move[e]) begin
          entry = (held_newer[e] && !ahead_issue) ? 1 : 0;
          assert (!valid_next[entry])
            else $error("calendar: two held words for one queued slot");
          valid_next[entry] = 1'b1;
          word_next[entry]  = held_word[e][SLOT_W-2:0];
        end
      end

      queued_word_valid <= valid_next;
      queued_word       <= word_next;

      assert (!(ahead_issue && queued_word_valid[0] && |held_forward))
        else $error("calendar: a queued word and a held write for one read-ahead");
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid          <= '0;
      held_slot           <= '0;
      held_word           <= '0;
      return_forward      <= 1'b0;
      return_forward_word <= '0;
    end else begin
      return_forward <= |held_forward | (ahead_issue & queued_word_valid[0]);
      if (ahead_issue && queued_word_valid[0]) begin
        return_forward_word <= queued_word[0];
      end

      for (int e = 0; e < ENGINES; e++) begin
        if (write_enable[e] && ahead_port[e]) begin
          held_valid[e] <= 1'b1;
          held_slot[e]  <= write_target[e][9:0];
          held_word[e]  <= write_word[e];
        end else if (held_write[e] || held_forward[e] || held_move[e]) begin
          held_valid[e] <= 1'b0;
        end

        if (held_forward[e]) begin
          return_forward_word <= held_word[e][SLOT_W-2:0];
        end

        assert (!(write_enable[e] && held_valid[e]))
          else $error("calendar: insertion write while a held write is waiting");
        assert (!(write_valid[e] && !write_blocked[e] && ahead_port[e] && ahead_slot == write_target[e][9:0]))
          else $error("calendar: read-ahead of a slot in its insertion write cycle");
        assert (!held_write[e] || (held_distance[e] != 10'd0 && held_distance[e] <= 10'(HORIZON)))
          else $error("calendar: held write to a slot the search has taken");
      end
    end
  end

  // ========================================================================
  // Occupancy
  // ========================================================================
  // The bit is set by the insertion read, so the search sees the slot from
  // the write cycle on. A slot that turns out full was occupied already.
  // Updates are decoded as a group of 32 slots and a slot within it, with
  // the enable folded into the group, so that no signal fans out to every
  // bit. Engine e only sets slots whose low two bits are e.
  logic [31:0]              clear_group;
  logic [31:0]              clear_bit;
  logic [ENGINES-1:0][31:0] set_group;
  logic [ENGINES-1:0][7:0]  set_bit;

  always_comb begin
    clear_group = return_valid ? 32'd1 << return_slot[9:5] : '0;
    clear_bit   = 32'd1 << return_slot[4:0];
    for (int e = 0; e < ENGINES; e++) begin
      set_group[e] = engine_start[e] && !start_blocked[e] ? 32'd1 << start_target[e][9:5] : '0;
      set_bit[e]   = 8'd1 << start_target[e][4:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (set_group[s % 4][s / 32] && set_bit[s % 4][(s / 4) % 8]) begin
          occupancy[s] <= 1'b1;
        end else if (clear_group[s / 32] && clear_bit[s % 32]) begin
          occupancy[s] <= 1'b0;
        end
      end
    end
  end

  // ========================================================================
  // Slot SRAMs
  // ========================================================================
  // Port order: read-ahead, insertion write, held write, insertion read
  for (genvar e = 0; e < ENGINES; e++) begin : g_sram
    logic              ce;
    logic              we;
    logic [7:0]        addr;
    logic [SLOT_W-1:0] wdata;

    always_comb begin
      wdata = write_word[e];
      if (ahead_port[e]) begin
        ce   = 1'b1;
        we   = 1'b0;
        addr = ahead_slot[9:2];
      end else if (write_enable[e]) begin
        ce   = 1'b1;
        we   = 1'b1;
        addr = write_target[e][9:2];
      end else if (held_write[e]) begin
        ce    = 1'b1;
        we    = 1'b1;
        addr  = held_slot[e][9:2];
        wdata = held_word[e];
      end else begin
        ce   = engine_granted[e];
        we   = 1'b0;
        addr = start_target[e][9:2];
      end
    end

    grignan_sram_slot u_slot_sram (
      .clk          (clk),
      .rst          (rst),
      .ce           (ce),
      .we           (we),
      .addr         (addr),
      .wdata        (wdata),
      .rdata        (read_data[e]),
      .sweep        (sweep),
      .sweep_addr   (sweep_addr),
      .test_sel     (test_sel),
      .test_ce      (test_ce),
      .test_we      (test_we),
      .test_addr    (test_addr),
      .test_data    (test_data),
      .test_compare (test_compare),
      .test_expect  (test_expect),
      .test_fail    (test_fail[e])
    );
  end

endmodule
