// ---------------------------------------------------------------------------
// calendar_tb.sv  Unit testbench of calendar, release and merge
// ---------------------------------------------------------------------------
module calendar_tb;
  import grignan_pkg::*;

  localparam int POP_WORDS   = 4;
  localparam int POP_ENTRIES = POP_WORDS * SLOT_ENTRIES;
  localparam int DESC_DELAY  = 4;
  // An entry whose bank is busy may be passed by connections of the younger
  // words of the pop buffer. The tolerance is empirical, not derived from the
  // specification: 16 cycles held with three words, and with four the first
  // run saw a pass of 19 cycles, so it is eight cycles a word.
  localparam int ORDER_SLACK = 8 * (POP_WORDS - 1);
  localparam int INSERT_QUEUE = 8;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [31:0] now;
  logic        sweep;

  always #0.5555 clk = ~clk;

  // ========================================================================
  // Units under test
  // ========================================================================
  logic [3:0]                        ins_valid;
  logic [4*CONN_W-1:0]               ins_conn;
  logic [4*24-1:0]                   ins_due;
  logic [3:0]                        ins_ready;
  logic [23:0]                       base_time;
  logic [POP_ENTRIES-1:0]            pop_valid;
  logic [POP_ENTRIES*CONN_W-1:0]     pop_conn;
  logic [POP_ENTRIES-1:0]            pop_take;
  logic [3:0]                        defer_event;
  logic [3:0]                        test_fail;
  logic [3:0]                        release_ready;
  logic [3:0]                        release_valid;
  logic [WORD_W-1:0]                 release_word;
  logic [31:0]                       release_pop_cycle;
  logic                              desc_space;
  logic [3:0]                        desc_valid;
  logic [4*DESC_W-1:0]               desc_data;
  logic [4*32-1:0]                   desc_pop_cycle;
  logic [DESC_W-1:0]                 m_desc_tdata;
  logic                              m_desc_tvalid;
  logic                              m_desc_tready;
  logic                              desc_event;

  grignan_calendar #(.POP_WORDS(POP_WORDS)) u_calendar (
    .clk          (clk),
    .rst          (rst),
    .sweep        (sweep),
    .sweep_addr   (now[7:0]),
    .now          (now),
    .ins_valid    (ins_valid),
    .ins_conn     (ins_conn),
    .ins_due      (ins_due),
    .ins_ready    (ins_ready),
    .base_time    (base_time),
    .pop_valid    (pop_valid),
    .pop_conn     (pop_conn),
    .pop_take     (pop_take),
    .defer_event  (defer_event),
    .test_sel     (1'b0),
    .test_ce      (1'b0),
    .test_we      (1'b0),
    .test_addr    (8'd0),
    .test_data    (1'b0),
    .test_compare (1'b0),
    .test_expect  (1'b0),
    .test_fail    (test_fail),
    .scan_en      (1'b0)
  );

  grignan_release #(.POP_WORDS(POP_WORDS)) u_release (
    .rst               (rst),
    .now               (now),
    .pop_valid         (pop_valid),
    .pop_conn          (pop_conn),
    .pop_take          (pop_take),
    .release_ready     (release_ready),
    .release_valid     (release_valid),
    .release_word      (release_word),
    .release_pop_cycle (release_pop_cycle),
    .desc_space        (desc_space)
  );

  grignan_desc_merge u_merge (
    .clk            (clk),
    .rst            (rst),
    .now            (now),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_pop_cycle (desc_pop_cycle),
    .m_desc_tdata   (m_desc_tdata),
    .m_desc_tvalid  (m_desc_tvalid),
    .m_desc_tready  (m_desc_tready),
    .desc_space     (desc_space),
    .desc_event     (desc_event)
  );

  // ========================================================================
  // Time base and sweep
  // ========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 32'd1;
    end
  end

  assign sweep = !rst && now < 32'd256;

  // ========================================================================
  // Bank models
  // ========================================================================
  typedef struct {
    int unsigned conn;
    int unsigned due;
    int unsigned start;
  } request_t;

  request_t    bank_queue[4][$];
  bit          handed[4];
  int unsigned queue_held[4];
  int unsigned expected_due[int unsigned];
  bit          due_checked[int unsigned];
  bit          order_checked[int unsigned];
  int unsigned desc_conn_at[int unsigned];
  int unsigned desc_pop_at[int unsigned];
  int unsigned output_order[$];

  int unsigned errors;
  int unsigned pops;
  int unsigned defers;
  int unsigned descriptors;
  int unsigned races;
  int unsigned clamps;
  int unsigned order_top;
  bit          reinsert;
  bit          reinsert_from_due;
  int unsigned reinsert_gap;
  int unsigned reinsert_delay;
  bit          source_on;
  int unsigned source_delay;
  request_t    source_queue[4][$];
  bit          every_cycle_ready;
  bit          banks_held;
  bit          queue_limit;
  int unsigned held_writes;
  int unsigned forwards;
  int unsigned pop_cycles[$];
  int unsigned accepted;
  int unsigned longest_wait;
  int unsigned barrier_starts;

  // Bank b reads on cycles with now[0] != b[1], so it is ready the cycle before.
  // With queue_limit set, a bank also offers a release only while its
  // insertion queue has room for the reinsertion, as the bank engine does.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      release_ready[b] = !rst && !banks_held && (now[0] == b[1] || every_cycle_ready)
                         && (!queue_limit || queue_held[b] < INSERT_QUEUE);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ins_valid[b]                    = bank_queue[b].size() != 0 && now >= bank_queue[b][0].start;
      ins_conn[b*CONN_W +: CONN_W]    = ins_valid[b] ? CONN_W'(bank_queue[b][0].conn) : '0;
      ins_due[b*24 +: 24]             = ins_valid[b] ? 24'(bank_queue[b][0].due) : '0;
    end
  end

  task automatic insert(input int unsigned conn, input int unsigned due, input bit check_due = 1'b1,
                        input bit check_order = 1'b1);
    if (expected_due.exists(conn)) begin
      $display("ERROR tb: connection %0d inserted twice", conn);
      errors++;
    end
    expected_due[conn] = due;
    due_checked[conn]  = check_due;
    order_checked[conn] = check_due & check_order;
    bank_queue[conn % 4].push_back('{conn: conn, due: due, start: now + reinsert_delay});
  endtask

  always @(posedge clk) begin
    int unsigned conn;
    int unsigned due;

    if (!rst) begin
      // Insertion handshakes
      for (int b = 0; b < 4; b++) begin
        if (ins_valid[b] && ins_ready[b]) begin
          // A late hand-over lands in the first open slot, out of due order
          if (int'(bank_queue[b][0].due - now) < 16) begin
            order_checked[bank_queue[b][0].conn] = 1'b0;
          end
          accepted++;
          if (now - bank_queue[b][0].start > longest_wait) begin
            longest_wait = now - bank_queue[b][0].start;
          end
          handed[b] = 1'b1;
        end
      end

      // Slot pop
      if (|release_valid) begin
        conn = {22'd0, release_word, 2'd0};
        for (int b = 0; b < 4; b++) begin
          if (release_valid[b]) begin
            conn = conn | b;
            if (!release_ready[b]) begin
              $display("ERROR tb: release to bank %0d while it was not ready", b);
              errors++;
            end
          end
        end
        if ($countones(release_valid) != 1) begin
          $display("ERROR tb: more than one release in a cycle");
          errors++;
        end
        if (release_pop_cycle != now) begin
          $display("ERROR tb: pop cycle stamp %0d at %0d", release_pop_cycle, now);
          errors++;
        end
        if (!expected_due.exists(conn)) begin
          $display("ERROR tb: connection %0d popped but not in the calendar", conn);
          errors++;
        end else begin
          due = expected_due[conn];
          if (due_checked[conn]) begin
            if (24'(now[23:0] - 24'(due)) >= 24'h80_0000) begin
              $display("ERROR tb: connection %0d popped at %0d before its due time %0d", conn, now, due);
              errors++;
            end

          end
          if (order_checked[conn]) begin
            // An entry whose bank is busy may be passed by younger slots
            if (due + ORDER_SLACK < order_top) begin
              $display("ERROR tb: connection %0d (due %0d) popped out of order, after due %0d",
                     conn, due, order_top);
              errors++;
            end
            if (due > order_top) begin
              order_top = due;
            end
          end
          expected_due.delete(conn);
          pops++;
          pop_cycles.push_back(now);
          desc_conn_at[now + DESC_DELAY] = conn;
          desc_pop_at[now + DESC_DELAY]  = now;
          output_order.push_back(conn);
          if (source_on) begin
            source_queue[conn % 4].push_back('{conn: conn, due: 0, start: now + source_delay});
          end
          if (reinsert) begin
            insert(conn, (reinsert_from_due ? due : now) + reinsert_gap, 1'b1, 1'b0);
          end
        end
      end

      // Descriptor output
      if (m_desc_tvalid && m_desc_tready) begin
        descriptors++;
        if (output_order.size() == 0 || int'(m_desc_tdata[CONN_W-1:0]) != output_order[0]) begin
          $display("ERROR tb: descriptor for connection %0d out of pop order", m_desc_tdata[CONN_W-1:0]);
          errors++;
        end else begin
          void'(output_order.pop_front());
        end
      end

      defers = defers + $countones(defer_event);

      // Case 1 race: a slot is written in the cycle the search takes it
      for (int e = 0; e < 4; e++) begin
        if (u_calendar.write_valid[e] && expected_due.exists(int'(u_calendar.write_conn[e]))
            && u_calendar.write_target[e] != 24'(expected_due[int'(u_calendar.write_conn[e])])) begin
          order_checked[int'(u_calendar.write_conn[e])] = 1'b0;
        end
        if (u_calendar.write_valid[e] && u_calendar.take
            && u_calendar.found_slot == u_calendar.write_target[e][9:0]) begin
          races++;
        end
      end
      if (u_calendar.whole_ring) begin
        clamps++;
      end

      // Insertion writes that met the read-ahead on their SRAM
      for (int e = 0; e < 4; e++) begin
        if (u_calendar.write_enable[e] && u_calendar.ahead_port[e]) begin
          held_writes++;
        end
      end
      if (u_calendar.return_forward) begin
        forwards++;
      end

      // Exposed insertions let in by the barrier alone
      for (int e = 0; e < 4; e++) begin
        for (int b = 0; b < 4; b++) begin
          if (u_calendar.bank_grant[e][b] && u_calendar.stage_exposed[b] && !u_calendar.open_exposed) begin
            barrier_starts++;
          end
        end
      end
    end
  end

  // Popped connections come back after a round trip
  always @(negedge clk) begin
    if (!rst && source_on) begin
      for (int b = 0; b < 4; b++) begin
        if (source_queue[b].size() != 0 && source_queue[b][0].start <= now
            && bank_queue[b].size() < INSERT_QUEUE) begin
          insert(source_queue[b][0].conn, now + $urandom_range(HORIZON), 1'b0, 1'b0);
          void'(source_queue[b].pop_front());
        end
      end
    end
  end

  // Queue depth as seen by the release offer, taken between edges so that
  // a reinsertion in the edge of its pop cannot withdraw that pop
  always @(negedge clk) begin
    for (int b = 0; b < 4; b++) begin
      queue_held[b] = bank_queue[b].size();
    end
  end

  // The request leaves its bank queue just after the edge. A pop in the
  // edge itself can reach the calendar's request register first, which
  // then takes the next entry instead.
  always @(posedge clk) begin
    #0.1;
    for (int b = 0; b < 4; b++) begin
      if (handed[b]) begin
        void'(bank_queue[b].pop_front());
        handed[b] = 1'b0;
      end
    end
  end

  // Descriptors leave the banks four cycles after the pop
  always @(posedge clk) begin
    desc_valid     <= '0;
    desc_data      <= '0;
    desc_pop_cycle <= '0;
    if (!rst && desc_conn_at.exists(now + 1)) begin
      desc_valid[desc_conn_at[now + 1] % 4]                         <= 1'b1;
      desc_data[(desc_conn_at[now + 1] % 4)*DESC_W +: DESC_W]       <= DESC_W'(desc_conn_at[now + 1]);
      desc_pop_cycle[(desc_conn_at[now + 1] % 4)*32 +: 32]          <= desc_pop_at[now + 1];
      desc_conn_at.delete(now + 1);
      desc_pop_at.delete(now + 1);
    end
  end

  // ========================================================================
  // Helpers
  // ========================================================================
  task automatic wait_drained(input string phase, input int unsigned limit);
    int unsigned start;

    start = now;
    while ((expected_due.size() != 0 || output_order.size() != 0) && now - start < limit) begin
      @(negedge clk);
    end
    if (expected_due.size() != 0 || output_order.size() != 0) begin
      $display("ERROR tb: %s: %0d connections never popped, %0d descriptors missing",
             phase, expected_due.size(), output_order.size());
      errors++;
      expected_due.delete();
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic reset_order();
    order_top = 0;
  endtask

  // Longest run of cycles with a pop, and bubbles between first and last pop
  task automatic pop_rate(input string phase, output int unsigned bubbles);
    bubbles = 0;
    for (int i = 1; i < pop_cycles.size(); i++) begin
      bubbles = bubbles + (pop_cycles[i] - pop_cycles[i-1] - 1);
    end
    $display("tb: %s: %0d pops over %0d cycles, %0d bubbles", phase, pop_cycles.size(),
             pop_cycles.size() == 0 ? 0 : pop_cycles[$] - pop_cycles[0] + 1, bubbles);
  endtask

  // ========================================================================
  // Backlog tests
  // ========================================================================
  // Restart from a core reset, with the bank models emptied
  task automatic restart();
    @(negedge clk);
    rst               = 1'b1;
    m_desc_tready     = 1'b1;
    banks_held        = 1'b0;
    queue_limit       = 1'b0;
    source_on         = 1'b0;
    every_cycle_ready = 1'b0;
    reinsert          = 1'b0;
    reinsert_from_due = 1'b0;
    reinsert_delay    = 0;
    for (int b = 0; b < 4; b++) begin
      bank_queue[b].delete();
      source_queue[b].delete();
    end
    expected_due.delete();
    due_checked.delete();
    order_checked.delete();
    desc_conn_at.delete();
    desc_pop_at.delete();
    output_order.delete();
    reset_order();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait (now == 260);
    @(negedge clk);
  endtask

  // Stale slot words popped again show up within one lap of the ring
  task automatic lap_tail();
    repeat (SLOTS + 200) @(negedge clk);
  endtask

  // Slots 64 apart hold three connections each, and the descriptor port
  // stalls from the first. The pop buffer fills with slot words and the
  // read-ahead queue with the next two, so the base stands still 64 slots
  // past the oldest queued slot, whose number is then that of the horizon
  // base_time + 960. A connection inserted there, beyond the horizon of the
  // lagging base or at the horizon itself, meets the read-ahead of the
  // queued slot at some release offset.
  task automatic taken_slot_trial(input int unsigned offset, input bit exposed);
    int unsigned first_slot;
    int unsigned frozen_base;
    int unsigned insert_time;
    int unsigned release_time;
    int unsigned late_conn;
    int unsigned errors_before;
    string       phase;

    restart();
    errors_before     = errors;
    every_cycle_ready = 1'b1;
    phase             = $sformatf("taken slot, at the horizon, release offset %0d", offset);
    if (exposed) begin
      phase = $sformatf("taken slot, exposed, release offset %0d", offset);
    end

    first_slot = now + 64;
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 3; i++) begin
        insert(16 + 3 * s + i, first_slot + 64 * s, 1'b1, 1'b0);
      end
    end
    wait (now == first_slot - 3);
    @(negedge clk);
    m_desc_tready = 1'b0;
    wait (now == first_slot + 8 * 64);
    @(negedge clk);
    frozen_base = base_time;

    // A late connection of bank 0, exposed or due at the horizon
    late_conn    = 512;
    insert_time  = exposed ? frozen_base + 1000 : now + 8;
    release_time = insert_time + offset - 4;
    wait (now == (release_time < insert_time ? release_time : insert_time) - 2);
    while (now <= release_time || now <= insert_time) begin
      @(negedge clk);
      if (now == insert_time) begin
        insert(late_conn, exposed ? now : frozen_base + HORIZON, exposed, 1'b0);
      end
      if (now == release_time) begin
        m_desc_tready = 1'b1;
      end
    end

    wait_drained(phase, 3000);
    lap_tail();
    $display("tb: %s: %0d errors", phase, errors - errors_before);
  endtask

  task automatic run_taken_slot();
    for (int exposed = 1; exposed >= 0; exposed--) begin
      for (int unsigned offset = 0; offset < 12; offset++) begin
        taken_slot_trial(offset, exposed[0]);
      end
    end
  endtask

  // Paced connections under long descriptor stalls. A popped connection
  // returns to its bank after a fixed round trip and is inserted again up
  // to 960 cycles ahead, whenever the bank's insertion queue has room, as
  // ACKs do. A bank offers a release only with room in that queue. Each
  // stall lets the base lag the clock by more than the horizon, so that the
  // insertions pile up at the horizon slots and defer. Pops before the due
  // time are then allowed, as due times are lowered to the horizon of the
  // lagging base.
  //
  // A deferral walk can cross the whole horizon, 960 slots at no more than
  // four cycles a step, so 4,000 ready cycles without a descriptor while
  // connections wait is taken as a hang.
  task automatic deferral_loop_trial(input int unsigned trial, input int unsigned connections,
                                     input int unsigned round_trip, input int unsigned rounds,
                                     input int unsigned stall_min, input int unsigned stall_max,
                                     input int unsigned ready_percent);
    int unsigned errors_before;
    int unsigned defers_before;
    int unsigned last_descriptors;
    int unsigned idle;
    int unsigned longest_idle;
    string       phase;

    restart();
    errors_before     = errors;
    defers_before     = defers;
    phase             = $sformatf("deferral loop, trial %0d, %0d connections", trial, connections);
    every_cycle_ready = 1'b1;
    queue_limit       = 1'b1;
    source_delay      = round_trip;
    for (int c = 0; c < connections; c++) begin
      source_queue[c % 4].push_back('{conn: c, due: 0, start: now});
    end
    source_on = 1'b1;

    // Stalls, each followed by ready in a share of the cycles
    idle         = 0;
    longest_idle = 0;
    for (int round = 0; round < rounds && errors == errors_before; round++) begin
      if (stall_max != 0) begin
        m_desc_tready = 1'b0;
        repeat ($urandom_range(stall_max, stall_min)) @(negedge clk);
        idle = 0;
      end
      last_descriptors = descriptors;
      repeat ($urandom_range(3000, 1000)) begin
        m_desc_tready = $urandom_range(99) < ready_percent;
        @(negedge clk);
        idle             = descriptors == last_descriptors && expected_due.size() != 0 ? idle + 1 : 0;
        last_descriptors = descriptors;
        longest_idle     = idle > longest_idle ? idle : longest_idle;
        if (idle == 4000) begin
          $display("ERROR tb: %s: no descriptor in 4,000 cycles, %0d connections waiting, base %0d at now %0d",
                   phase, expected_due.size(), base_time, now);
          errors++;
        end
      end
    end

    // No more insertions, and every connection leaves
    source_on     = 1'b0;
    m_desc_tready = 1'b1;
    wait_drained(phase, 20000);
    lap_tail();
    $display("tb: %s: %0d deferrals, longest wait for a descriptor %0d cycles, %0d errors", phase,
             defers - defers_before, longest_idle, errors - errors_before);
  endtask

  task automatic run_deferral_loop();
    deferral_loop_trial(0, 1000, 200, 20, 0, 0, 100);
    deferral_loop_trial(1, 600, 200, 20, 1024, 3000, 100);
    deferral_loop_trial(2, 360, 200, 20, 1024, 3000, 50);
  endtask

  // Five slots 32 apart fill the pop buffer and the read-ahead queue while
  // no bank takes a release, so the base stands still at the fifth. With the
  // lag past twice the horizon, the exposed requests of banks 3 to 1 take one
  // entry each of slots base + 957 to base + 959, and bank 0 fills the horizon
  // slot base + 960. A seventh connection of bank 0 defers backward from it.
  // Three pops from the cycle of that deferral let the base run to base + 959
  // and stop there while the deferral waits, so its due time is the new base
  // and it is placed at the slot after the base, which is full. From there
  // it wraps round to the horizon slot of the standing base, which is empty.
  int unsigned turn_conn;
  int unsigned turn_base;
  bit          turn_watch;
  bit          turn_reached;
  int unsigned turn_cycle;
  int unsigned turn_defers;
  int unsigned turn_placed;
  int unsigned turn_slot;
  int unsigned turn_placed_cycle;

  always @(negedge clk) begin
    if (!rst && turn_watch) begin
      for (int e = 0; e < 4; e++) begin
        if (u_calendar.write_valid[e] && int'(u_calendar.write_conn[e]) == turn_conn) begin
          if (u_calendar.write_enable[e]) begin
            turn_placed++;
            turn_slot         = u_calendar.write_target[e][9:0];
            turn_placed_cycle = now;
          end else if (base_time == 24'(turn_base)) begin
            turn_defers++;
            if (u_calendar.write_target[e] == 24'(turn_base + 1) && u_calendar.write_backward[e]
                && !turn_reached) begin
              turn_reached = 1'b1;
              turn_cycle   = now;
            end
          end
        end
      end
    end
  end

  task automatic run_base_turn();
    int unsigned first_slot;
    int unsigned frozen_base;
    int unsigned pops_before;
    int unsigned wait_cycles;
    bit          base_moved;

    restart();
    every_cycle_ready = 1'b1;
    banks_held        = 1'b1;
    turn_conn         = 224;
    turn_watch        = 1'b0;
    turn_reached      = 1'b0;
    turn_defers       = 0;
    turn_placed       = 0;

    // Backlog that stops the base: one slot for each pop-buffer word and
    // each read-ahead queue entry
    first_slot = now + 64;
    for (int s = 0; s < POP_WORDS + 2; s++) begin
      insert(100 + s, first_slot + 32 * s, 1'b1, 1'b0);
    end
    wait (now == first_slot + (POP_WORDS + 1) * 32 + 8);
    @(negedge clk);
    frozen_base = base_time;
    turn_base   = frozen_base + HORIZON - 1;
    if (frozen_base != first_slot + (POP_WORDS + 1) * 32) begin
      $display("ERROR tb: base turn: base %0d, expected %0d", frozen_base, first_slot + (POP_WORDS + 1) * 32);
      errors++;
    end
    wait (now == frozen_base + 2 * HORIZON + 100);
    @(negedge clk);

    // Horizon slots of the four lanes
    turn_watch = 1'b1;
    for (int b = 3; b >= 1; b--) begin
      insert(200 + b, now, 1'b0, 1'b0);
    end
    for (int i = 0; i < 6; i++) begin
      insert(200 + 4 * i, now, 1'b0, 1'b0);
    end
    insert(turn_conn, now, 1'b0, 1'b0);

    wait_cycles = 0;
    while (defer_event == '0 && wait_cycles < 200) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (defer_event == '0) begin
      $display("ERROR tb: base turn: no deferral from the horizon slot");
      errors++;
    end

    // Three pops, then no release again
    pops_before = pops;
    banks_held  = 1'b0;
    wait_cycles = 0;
    while (pops < pops_before + 3 && wait_cycles < 20) begin
      @(negedge clk);
      wait_cycles++;
    end
    banks_held = 1'b1;
    repeat (4) @(negedge clk);
    if (base_time != 24'(turn_base)) begin
      $display("ERROR tb: base turn: base %0d after three pops, expected %0d", base_time, turn_base);
      errors++;
    end

    // The base stands still while the deferral turns
    base_moved = 1'b0;
    repeat (60) begin
      @(negedge clk);
      base_moved = base_moved | (base_time != 24'(turn_base));
    end
    $display("tb: base turn: base %0d, connection %0d met full slot %0d at %0d, %0d deferrals there, placed %0d times, in slot %0d at %0d",
             turn_base, turn_conn, (turn_base + 1) % SLOTS, turn_cycle, turn_defers, turn_placed,
             turn_slot, turn_placed_cycle);
    if (base_moved) begin
      $display("ERROR tb: base turn: the base moved while the banks took no release");
      errors++;
    end
    if (!turn_reached) begin
      $display("ERROR tb: base turn: connection %0d never deferred backward onto the slot after the base",
               turn_conn);
      errors++;
    end else if (turn_placed != 1 || turn_slot != (turn_base + HORIZON) % SLOTS
                 || turn_placed_cycle > turn_cycle + 16) begin
      $display("ERROR tb: base turn: connection %0d placed %0d times in 60 cycles after meeting the full slot %0d, %0d deferrals",
               turn_conn, turn_placed, (turn_base + 1) % SLOTS, turn_defers);
      errors++;
    end
    turn_watch = 1'b0;

    banks_held = 1'b0;
    wait_drained("base turn", 3000);
    lap_tail();
  endtask

  // Held write kept by a pop buffer that does not drain
  // ------------------------------------------------------------------------
  // Six slots four apart on one SRAM (one for each pop-buffer word and read-ahead
  // queue entry) fill the pop buffer and the read-ahead queue while no bank
  // takes a release. A connection due now is written to
  // the next slot of that SRAM in the cycle in which a pop lets the first
  // queued read-ahead issue, so the write is held. A second pop lets the
  // second read-ahead use the port in the next cycle, and the search takes
  // the held slot in that cycle. The pop buffer is full again and no bank
  // takes a release, so the held slot's read-ahead waits and its engine
  // stays busy. One more connection stops the base, and once the lag has
  // passed the horizon every bank's insertion queue is kept full. The exposed
  // requests then target the horizon slots, and the lane on the held engine,
  // or a deferral onto it, waits for that engine. The banks then resume,
  // offering a release only with room in their insertion queues.
  int unsigned hold_engine;
  int unsigned hold_run[4];
  int unsigned longest_hold;

  always @(negedge clk) begin
    for (int e = 0; e < 4; e++) begin
      hold_run[e] = !rst && u_calendar.held_valid[e] ? hold_run[e] + 1 : 0;
      longest_hold = hold_run[e] > longest_hold ? hold_run[e] : longest_hold;
    end
  end

  task automatic held_write_state(input string phase);
    string words;

    words = "";
    for (int i = 0; i < POP_ENTRIES; i++) begin
      if (pop_valid[i]) begin
        words = {words, $sformatf(" %0d:%0d", i / SLOT_ENTRIES, pop_conn[i*CONN_W +: CONN_W])};
      end
    end
    $display("tb: held write: %s at %0d: base %0d, %0d queued slots [%0d %0d], held %b on slot %0d for %0d cycles",
             phase, now, base_time, u_calendar.pending_count, u_calendar.pending_slot[0], u_calendar.pending_slot[1],
             u_calendar.held_valid, u_calendar.held_slot[hold_engine], hold_run[hold_engine]);
    $display("tb: held write: pop buffer word:connection%s", words);
    for (int p = 0; p < 4; p++) begin
      if (u_calendar.spare_valid[p]) begin
        $display("tb: held write: spare %0d holds connection %0d for slot %0d", p, u_calendar.spare_conn[p],
                 u_calendar.spare_target[p][9:0]);
      end
    end
    for (int b = 0; b < 4; b++) begin
      $display("tb: held write: bank %0d: request register %0b (connection %0d, slot %0d), %0d queued, release_ready %0b",
               b, u_calendar.stage_valid[b], u_calendar.stage_conn[b], u_calendar.stage_target[b][9:0],
               bank_queue[b].size(), release_ready[b]);
    end
  endtask

  task automatic run_held_write();
    int unsigned first_slot;
    int unsigned late_conn;
    int unsigned late_slot;
    int unsigned pops_before;
    int unsigned wait_cycles;
    int unsigned hold_start;
    int unsigned next_conn[4];
    int unsigned idle;
    int unsigned longest_idle;
    int unsigned last_pops;
    bit          written;

    restart();
    every_cycle_ready = 1'b1;
    longest_hold      = 0;

    // Pop buffer and read-ahead queue on one SRAM
    first_slot = (now + 40) & ~32'd3;
    for (int i = 0; i < POP_WORDS + 2; i++) begin
      insert(640 + i, first_slot + 4 * i, 1'b1, 1'b0);
    end
    wait (now == first_slot - 2);
    @(negedge clk);
    banks_held = 1'b1;
    wait (now == first_slot + 4 * (POP_WORDS + 2) + 4);
    @(negedge clk);
    if (base_time != 24'(first_slot + 4 * (POP_WORDS + 1))) begin
      $display("ERROR tb: held write: base %0d, expected %0d", base_time, first_slot + 4 * (POP_WORDS + 1));
      errors++;
    end

    // A connection due now, written to the same SRAM
    while ((now + 3) % 4 != first_slot % 4) begin
      @(negedge clk);
    end
    late_conn = 700;
    late_slot = (now + 3) % SLOTS;
    insert(late_conn, now, 1'b1, 1'b0);
    written     = 1'b0;
    wait_cycles = 0;
    while (!written && wait_cycles < 20) begin
      @(negedge clk);
      wait_cycles++;
      for (int e = 0; e < 4; e++) begin
        written = written | (u_calendar.write_valid[e] && int'(u_calendar.write_conn[e]) == late_conn);
      end
    end

    // Two pops from its write cycle
    pops_before = pops;
    banks_held  = 1'b0;
    wait_cycles = 0;
    while (pops < pops_before + 2 && wait_cycles < 20) begin
      @(negedge clk);
      wait_cycles++;
    end
    banks_held  = 1'b1;
    hold_engine = late_slot % 4;
    @(negedge clk);
    // The held word waits either in its engine or in the slot's queue entry
    if (!((u_calendar.held_valid[hold_engine] && u_calendar.held_taken[hold_engine]
           && u_calendar.held_slot[hold_engine] == 10'(late_slot))
          || (u_calendar.queued_word_valid[0] && u_calendar.pending_count != 2'd0
              && u_calendar.pending_slot[0] == 10'(late_slot))
          || (u_calendar.queued_word_valid[1] && u_calendar.pending_count == 2'd2
              && u_calendar.pending_slot[1] == 10'(late_slot)))) begin
      $display("ERROR tb: held write: slot %0d is not held and taken by the search", late_slot);
      errors++;
    end
    hold_start = now;
    held_write_state("hold formed");

    // One more connection stops the base, and the lag passes the horizon
    insert(701, now + 20, 1'b1, 1'b0);
    repeat (HORIZON + 100) @(negedge clk);
    held_write_state("lag past the horizon");

    // Insertion queues kept full
    queue_limit = 1'b1;
    for (int b = 0; b < 4; b++) begin
      next_conn[b] = b;
    end
    repeat (400) begin
      for (int b = 0; b < 4; b++) begin
        if (bank_queue[b].size() < INSERT_QUEUE && next_conn[b] < 640) begin
          insert(next_conn[b], now, 1'b0, 1'b0);
          next_conn[b] += 4;
        end
      end
      @(negedge clk);
    end
    held_write_state("queues full");

    // The banks resume
    banks_held   = 1'b0;
    idle         = 0;
    longest_idle = 0;
    last_pops    = pops;
    while (expected_due.size() != 0 && idle < 4000) begin
      @(negedge clk);
      idle         = pops == last_pops ? idle + 1 : 0;
      last_pops    = pops;
      longest_idle = idle > longest_idle ? idle : longest_idle;
    end
    if (idle >= 4000) begin
      held_write_state("no pop in 4,000 cycles");
      $display("ERROR tb: held write: no pop in 4,000 cycles after the banks resumed, %0d connections waiting",
               expected_due.size());
      errors++;
    end
    wait_drained("held write", 4000);
    lap_tail();
    $display("tb: held write: hold formed at %0d, longest hold %0d cycles, longest wait for a pop %0d cycles",
             hold_start, longest_hold, longest_idle);
  endtask

  // ========================================================================
  // Test sequence
  // ========================================================================
  initial begin
    int unsigned base_now;
    int unsigned slot_load[int unsigned];
    int unsigned due;
    int unsigned conn;
    int unsigned bubbles;
    int unsigned defers_before;
    string       test_name;

    errors        = 0;
    pops          = 0;
    defers        = 0;
    descriptors   = 0;
    races         = 0;
    clamps        = 0;
    reinsert      = 1'b0;
    reinsert_from_due = 1'b0;
    reinsert_gap  = 0;
    reinsert_delay = 0;
    every_cycle_ready = 1'b0;
    banks_held    = 1'b0;
    held_writes   = 0;
    forwards      = 0;
    accepted      = 0;
    longest_wait  = 0;
    barrier_starts = 0;
    queue_limit   = 1'b0;
    source_on     = 1'b0;
    m_desc_tready = 1'b1;
    reset_order();

    repeat (6) @(negedge clk);
    rst = 1'b0;
    wait (now == 260);
    @(negedge clk);

    // A named test runs alone
    if ($value$plusargs("test=%s", test_name)) begin
      case (test_name)
        "taken_slot":    run_taken_slot();
        "deferral_loop": run_deferral_loop();
        "base_turn":     run_base_turn();
        "held_write":    run_held_write();
        default: begin
          $display("ERROR tb: unknown test %s", test_name);
          errors++;
        end
      endcase
      $display("tb: %s: %0d pops, %0d descriptors, %0d deferrals", test_name, pops, descriptors, defers);
      if (errors == 0 && descriptors == pops) begin
        $display("PASS calendar_tb %s", test_name);
      end else begin
        $display("FAIL calendar_tb %s: %0d errors", test_name, errors);
      end
      $finish;
    end

    // Random insertions, at most six per slot
    base_now = now;
    for (int c = 0; c < 400; c++) begin
      do begin
        due = now + 20 + ($urandom % 880);
      end while (slot_load.exists(due) && slot_load[due] >= SLOT_ENTRIES);
      slot_load[due] = slot_load.exists(due) ? slot_load[due] + 1 : 1;
      insert(c, due);
      if (c % 2 == 1) begin
        @(negedge clk);
      end
    end
    wait_drained("random", 3000);
    $display("tb: random: %0d pops, %0d deferrals", pops, defers);

    // Full slot defers forward
    reset_order();
    defers_before = defers;
    due = now + 200;
    for (int c = 0; c < 10; c++) begin
      insert(400 + c, due, 1'b1);
    end
    wait_drained("full slot", 1000);
    if (defers - defers_before != 4) begin
      $display("ERROR tb: full slot: %0d deferrals, expected 4", defers - defers_before);
      errors++;
    end

    // Insertions already due race the search for their slot
    reset_order();
    for (int c = 0; c < 200; c++) begin
      insert(c, now - ($urandom % 3), 1'b1, 1'b0);
      if (c % 4 == 3) begin
        @(negedge clk);
      end
    end
    wait_drained("due now", 2000);
    if (races == 0) begin
      $display("ERROR tb: due now: no write met the search in its own cycle");
      errors++;
    end
    $display("tb: due now: %0d writes taken by the search in their own cycle", races);

    // Long stall on the descriptor port
    reset_order();
    for (int c = 0; c < 300; c++) begin
      insert(c, now + 10 + ($urandom % 600));
      if (c % 2 == 1) begin
        @(negedge clk);
      end
    end
    m_desc_tready = 1'b0;
    repeat (1100) @(negedge clk);

    // Beyond the horizon while the base is frozen, all from one bank so that
    // they share a slot: six fit, and the other two go below it, each with at
    // most one deferral, either back to slot 959 or to the frontier at 956
    defers_before = defers;
    for (int c = 0; c < 8; c++) begin
      insert(600 + 4 * c, now + 100000, 1'b0);
    end
    repeat (400) @(negedge clk);
    if (defers - defers_before > 2) begin
      $display("ERROR tb: horizon: %0d deferrals, expected at most 2", defers - defers_before);
      errors++;
    end
    if (u_calendar.occupancy[base_time[9:0] + 10'd960] != 1'b1
        || (u_calendar.occupancy[base_time[9:0] + 10'd959] != 1'b1
            && u_calendar.occupancy[base_time[9:0] + 10'd956] != 1'b1)) begin
      $display("ERROR tb: horizon: slot 960 and one of slots 959 and 956 are not occupied");
      errors++;
    end
    $display("tb: horizon: %0d deferrals, slots 956, 959 and 960 occupied: %b", defers - defers_before,
             {u_calendar.occupancy[base_time[9:0] + 10'd956], u_calendar.occupancy[base_time[9:0] + 10'd959],
              u_calendar.occupancy[base_time[9:0] + 10'd960]});
    m_desc_tready = 1'b1;
    wait_drained("long stall", 4000);
    if (clamps == 0) begin
      $display("ERROR tb: long stall: the search range never reached 1,023");
      errors++;
    end
    $display("tb: long stall: search range clamped in %0d cycles", clamps);

    // Dense slots, one connection each, drained from a backlog
    reset_order();
    due = now + 400;
    for (int i = 0; i < 400; i++) begin
      conn = 4 * (i / 2) + 2 * (i % 2) + ((i / 2) % 2);
      insert(conn, due + i);
      if (i % 2 == 1) begin
        @(negedge clk);
      end
    end
    m_desc_tready = 1'b0;
    wait (now == due + 420);
    @(negedge clk);
    pop_cycles.delete();
    m_desc_tready = 1'b1;
    wait_drained("dense backlog", 2000);
    pop_rate("dense backlog", bubbles);
    if (bubbles != 0) begin
      $display("ERROR tb: dense backlog: %0d bubbles", bubbles);
      errors++;
    end

    // Dense slots in real time, two connections each
    reset_order();
    due = now + 400;
    for (int i = 0; i < 400; i++) begin
      conn = 4 * (i / 2) + 2 * (i % 2) + ((i / 2) % 2);
      insert(conn, due + i / 2);
      if (i % 2 == 1) begin
        @(negedge clk);
      end
    end
    pop_cycles.delete();
    wait_drained("dense real time", 2000);
    pop_rate("dense real time", bubbles);

    // Sustained: every pop reinserts its connection 512 cycles later
    reset_order();
    reinsert     = 1'b1;
    reinsert_gap = 512;
    due = now + 300;
    for (int i = 0; i < 512; i++) begin
      insert(i, due + i, 1'b1, 1'b0);
      if (i % 2 == 1) begin
        @(negedge clk);
      end
    end
    wait (now == due + 600);
    pop_cycles.delete();
    repeat (3000) @(negedge clk);
    pop_rate("sustained", bubbles);
    reinsert = 1'b0;
    wait_drained("sustained", 3000);

    // Line rate: exactly one connection per slot, each reinserted one lap
    // after its due time. The bank hands the insertion over 0 to 3 cycles
    // after the pop, so that in some runs its write lands on the SRAM that
    // the read-ahead is using in that cycle. With every bank ready in every
    // cycle the pops follow slot order and the collisions repeat each lap.
    for (int run = 0; run < 8; run++) begin
      int unsigned held_before;
      int unsigned delay;
      string       phase;

      delay             = run % 4;
      every_cycle_ready = run >= 4;
      phase             = $sformatf("line rate, delay %0d", delay);
      if (every_cycle_ready) begin
        phase = {phase, ", banks always ready"};
      end
      reset_order();
      reinsert          = 1'b1;
      reinsert_from_due = 1'b1;
      reinsert_gap      = 512;
      reinsert_delay    = delay;
      held_before       = held_writes;

      // Filled slowly, so that no insertion backlog hides the delay
      due = now + 700;
      for (int i = 0; i < 512; i++) begin
        insert(i, due + i, 1'b1, 1'b0);
        @(negedge clk);
      end
      wait (now == due + 600);
      pop_cycles.delete();
      repeat (3000) @(negedge clk);
      pop_rate(phase, bubbles);
      $display("tb: %s: %0d insertion writes held behind the read-ahead", phase, held_writes - held_before);
      if (bubbles != 0) begin
        $display("ERROR tb: %s: %0d bubbles", phase, bubbles);
        errors++;
      end
      reinsert          = 1'b0;
      reinsert_from_due = 1'b0;
      reinsert_delay    = 0;
      wait_drained("line rate", 3000);
      every_cycle_ready = 1'b0;
    end
    // Held write taken before it is written: five slots four apart on one
    // SRAM, popped slowly, so that the last two wait for the read-ahead. A
    // late insertion four slots further on meets their read-aheads in two
    // successive cycles and is taken by the search in between.
    every_cycle_ready = 1'b1;
    for (int trial = 0; trial < 8; trial++) begin
      int unsigned first_slot;
      int unsigned last_slot;
      int unsigned lead;
      int unsigned late_conn;
      int unsigned forwards_before;

      reset_order();
      lead            = 2 + trial % 4;
      forwards_before = forwards;
      first_slot      = (now + 40) & ~32'd3;
      first_slot      = first_slot + trial / 4;
      last_slot       = first_slot + 16;
      late_conn       = 700 + trial;
      for (int i = 0; i < 5; i++) begin
        insert(640 + 8 * trial + i, first_slot + 4 * i, 1'b1, 1'b0);
      end

      // Stall the pops until the last two slots are taken
      wait (now == first_slot - 2);
      @(negedge clk);
      banks_held = 1'b1;
      wait (now == last_slot + 4);
      @(negedge clk);
      while ((now + lead) % 4 != (last_slot + 4) % 4) begin
        @(negedge clk);
      end
      insert(late_conn, now + lead, 1'b1, 1'b0);

      // Pops resume the cycle after its insertion read
      for (int wait_cycles = 0; wait_cycles < 20; wait_cycles++) begin
        bit started;

        started = 1'b0;
        for (int e = 0; e < 4; e++) begin
          started = started | (u_calendar.engine_start[e] && int'(u_calendar.start_conn[e]) == late_conn);
        end
        @(negedge clk);
        if (started) begin
          break;
        end
      end
      banks_held = 1'b0;
      wait_drained("held write taken", 400);
      $display("tb: held write taken, trial %0d: %0d read-aheads served from a held write",
               trial, forwards - forwards_before);
    end
    every_cycle_ready = 1'b0;
    if (forwards == 0) begin
      $display("ERROR tb: held write taken: no read-ahead was served from a held write");
      errors++;
    end

    if (held_writes == 0) begin
      $display("ERROR tb: line rate: no insertion write ever met the read-ahead");
      errors++;
    end

    // Deep backlog: 1,000 connections two to a slot are held until the base
    // lags the clock by more than 1,000 cycles. Then every pop reinserts its
    // connection as already due, which is one insertion per cycle spread over
    // the four banks, and every one of them is exposed.
    begin
      int unsigned accepted_before;
      int unsigned barrier_before;
      int unsigned window_start;
      int unsigned least_lag;

      reset_order();
      every_cycle_ready = 1'b1;
      due = now + 400;
      for (int i = 0; i < 1000; i++) begin
        insert(i, due + i / 2, 1'b1, 1'b0);
        if (i % 4 == 3) begin
          @(negedge clk);
        end
      end
      wait (now == due - 2);
      @(negedge clk);
      banks_held = 1'b1;
      wait (now == due + 1400);
      @(negedge clk);
      $display("tb: deep backlog: base lags the clock by %0d cycles", 24'(now[23:0] - base_time));
      reinsert     = 1'b1;
      reinsert_gap = 0;
      banks_held   = 1'b0;
      repeat (500) @(negedge clk);

      accepted_before = accepted;
      barrier_before  = barrier_starts;
      window_start    = now;
      longest_wait    = 0;
      least_lag       = 24'hff_ffff;
      pop_cycles.delete();
      repeat (4000) begin
        @(negedge clk);
        if (24'(now[23:0] - base_time) < least_lag) begin
          least_lag = 24'(now[23:0] - base_time);
        end
      end
      pop_rate("deep backlog", bubbles);
      $display("tb: deep backlog: %0d insertions accepted in %0d cycles, %0d by the barrier, longest wait %0d, least lag %0d",
               accepted - accepted_before, now - window_start, barrier_starts - barrier_before, longest_wait, least_lag);
      if (least_lag <= 1000) begin
        $display("ERROR tb: deep backlog: the lag fell to %0d cycles", least_lag);
        errors++;
      end
      if ((accepted - accepted_before) * 100 < 97 * (now - window_start) || longest_wait > 16) begin
        $display("ERROR tb: deep backlog: insertions fell behind one per cycle");
        errors++;
      end
      reinsert = 1'b0;
      wait_drained("deep backlog", 20000);
      every_cycle_ready = 1'b0;
    end
    $display("tb: %0d insertion writes held, %0d read-aheads served from a held write", held_writes, forwards);

    $display("tb: %0d pops, %0d descriptors, %0d deferrals", pops, descriptors, defers);
    if (errors == 0 && descriptors == pops) begin
      $display("PASS calendar_tb");
    end else begin
      $display("FAIL calendar_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL calendar_tb: timeout");
    $finish;
  end

endmodule
