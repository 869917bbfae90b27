// ---------------------------------------------------------------------------
// grignan_tb.sv  Self-checking top-level testbench of grignan
// ---------------------------------------------------------------------------

module grignan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import grignan_tb_pkg::*;

  localparam int CONNECTIONS = 1024;
  localparam longint NEVER   = -64'sd1000000000;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_TICK_SHIFT  = 12'h008;
  localparam logic [11:0] ADDR_MSS         = 12'h00C;
  localparam logic [11:0] ADDR_INIT_GAP    = 12'h010;
  localparam logic [11:0] ADDR_INIT_CWND   = 12'h014;
  localparam logic [11:0] ADDR_MRTT_WINDOW = 12'h018;
  localparam logic [11:0] ADDR_GAIN_INV0   = 12'h020;
  localparam logic [11:0] ADDR_CWND_GAIN   = 12'h030;
  localparam logic [11:0] ADDR_ACK_COUNT   = 12'h100;
  localparam logic [11:0] ADDR_POST_COUNT  = 12'h104;
  localparam logic [11:0] ADDR_DESC_COUNT  = 12'h108;
  localparam logic [11:0] ADDR_EARLY_POP   = 12'h10C;
  localparam logic [11:0] ADDR_DEFER       = 12'h110;
  localparam logic [11:0] ADDR_PARK        = 12'h114;
  localparam logic [11:0] ADDR_STALE_ACK   = 12'h118;

  localparam logic [31:0] ID_VALUE     = 32'h4750_5453;
  localparam logic [31:0] IDCODE_VALUE = 32'h1671_2001;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         lite_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;
  logic         jtag_trst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         jtag_tck = 1'b0;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         jtag_tdo;
  logic [127:0] s_ack_tdata = '0;
  logic         s_ack_tvalid = 1'b0;
  logic         s_ack_tready;
  logic [127:0] s_req_tdata = '0;
  logic         s_req_tvalid = 1'b0;
  logic         s_req_tready;
  logic [127:0] m_desc_tdata;
  logic         m_desc_tvalid;
  logic         m_desc_tready = 1'b1;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;

  // AXI4-Lite inputs reach the design 0.1 ns after the edge that drove them.
  // The bench tasks drive them from initial blocks, where Verilator makes every
  // assignment blocking, so without the delay a flop may sample either the old
  // or the new value at that edge, and the gate netlist and the RTL differ.
  logic [11:0] axil_awaddr;
  logic        axil_awvalid;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_wvalid;
  logic        axil_bready;
  logic [11:0] axil_araddr;
  logic        axil_arvalid;
  logic        axil_rready;

  assign #0.1 axil_awaddr  = s_axil_awaddr;
  assign #0.1 axil_awvalid = s_axil_awvalid;
  assign #0.1 axil_wdata   = s_axil_wdata;
  assign #0.1 axil_wstrb   = s_axil_wstrb;
  assign #0.1 axil_wvalid  = s_axil_wvalid;
  assign #0.1 axil_bready  = s_axil_bready;
  assign #0.1 axil_araddr  = s_axil_araddr;
  assign #0.1 axil_arvalid = s_axil_arvalid;
  assign #0.1 axil_rready  = s_axil_rready;

  grignan dut (
    .*,
    .s_axil_awaddr  (axil_awaddr),
    .s_axil_awvalid (axil_awvalid),
    .s_axil_wdata   (axil_wdata),
    .s_axil_wstrb   (axil_wstrb),
    .s_axil_wvalid  (axil_wvalid),
    .s_axil_bready  (axil_bready),
    .s_axil_araddr  (axil_araddr),
    .s_axil_arvalid (axil_arvalid),
    .s_axil_rready  (axil_rready)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real period_ns = 1.111;

  // Both clocks change in one process, so lite_clk rises in the same time step as clk.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk      = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  string   test_name;
  bit      trace = 1'b0;
  longint  cycle = 0;
  longint  lite_cycle = 0;
  int      errors = 0;
  config_t cfg;

  typedef enum int {CORE_RUN, CORE_RESET, CORE_SWEEP} core_phase_t;

  core_phase_t core_phase = CORE_RESET;
  longint      reset_start = 0;
  longint      release_cycle = 0;
  longint      anchor = 0;
  longint      ready_delay = -1;
  int          core_resets = 0;
  bit          first_access_pending = 1'b0;
  bit          first_access_enable = 1'b1;
  logic [9:0]  first_conn = 10'd1023;

  // Per-connection scoreboard
  typedef struct {
    longint       h;
    logic [127:0] state;
  } ack_entry_t;

  typedef struct {
    longint cycle;
    longint total;
  } post_entry_t;

  // Histories live in associative arrays keyed by {connection, index}, because arrays of queues
  // lose entries in Verilator 5.046.
  ack_entry_t  ack_store [longint];
  int          ack_head [CONNECTIONS];
  int          ack_tail [CONNECTIONS];
  post_entry_t post_store [longint];
  int          post_head [CONNECTIONS];
  int          post_tail [CONNECTIONS];

  // Newest entries and largest gap of each history, kept beside the tables for the per-cycle scans
  longint       ack_newest_cycle [CONNECTIONS];
  logic [127:0] ack_newest_state [CONNECTIONS];
  longint       ack_gap_largest [CONNECTIONS];
  longint       post_newest_cycle [CONNECTIONS];
  longint       post_newest_total [CONNECTIONS];
  longint       last_gap_cycles [CONNECTIONS];

  longint      sent_bytes [CONNECTIONS];
  longint      posted_bytes [CONNECTIONS];
  int unsigned next_seq [CONNECTIONS];
  logic [40:0] records [CONNECTIONS][4];
  logic [1:0]  rec_slot [CONNECTIONS];
  bit          has_desc [CONNECTIONS];
  logic [16:0] last_tick [CONNECTIONS];
  logic [19:0] last_gap [CONNECTIONS];
  longint      last_desc_cycle [CONNECTIONS];
  longint      owed_since [CONNECTIONS];
  longint      owed_backpressure [CONNECTIONS];
  bit          active [CONNECTIONS];
  int          active_list [$];
  int          ack_rtt [CONNECTIONS];
  int          ack_every [CONNECTIONS];
  int          ack_skipped [CONNECTIONS];

  // Totals since the last core reset
  longint ack_accepted = 0;
  longint post_accepted = 0;
  longint desc_accepted = 0;
  longint stale_acks = 0;
  int     max_inflight_seen = 0;
  int     max_cwnd_seen = 0;

  // ACK source
  typedef struct {
    longint      ready;
    logic [9:0]  conn;
    logic [15:0] ack;
  } pending_ack_t;

  pending_ack_t pending_bank0 [longint];
  pending_ack_t pending_bank1 [longint];
  pending_ack_t pending_bank2 [longint];
  pending_ack_t pending_bank3 [longint];
  pending_ack_t pending_late [longint];
  longint       pending_serial = 0;
  logic [127:0] ack_manual [$];
  bit           ack_auto = 1'b0;
  bit           ack_hold = 1'b0;
  bit           ack_interleave = 1'b0;
  bit           ack_rotate = 1'b0;
  bit           ack_fill_duplicates = 1'b0;
  bit           ack_slotted = 1'b0;
  int           ack_drop_percent = 0;
  int           ack_double_percent = 0;
  int           ack_late_delay = 300;
  int           last_ack_bank = 0;
  int           ack_spacing = 1;
  int           source_bank = -1;
  longint       last_ack_shown = NEVER;
  longint       ack_ready_low_cycles = 0;

  // Post source
  logic [127:0] post_manual [$];
  bit           post_auto = 1'b0;
  int           post_auto_min = 256;
  int           post_auto_max = 4096;
  longint       post_auto_cap = 64'd262144;
  int           post_auto_percent = 100;
  bit           post_sweep = 1'b0;
  int           post_sweep_bytes = 32768;
  longint       post_sweep_below = 16384;
  bit           joins_hurried = 1'b0;

  // Descriptor port
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW} ready_mode_t;

  ready_mode_t  desc_ready_mode = READY_ALWAYS;
  int           desc_ready_percent = 100;
  longint       head_since = 0;
  longint       last_idle = 0;
  longint       last_backpressure = NEVER;
  longint       backpressure_cycles = 0;
  bit           desc_held = 1'b0;
  logic [127:0] desc_held_data;

  // Descriptors of one watched connection
  int          watch_conn = -1;
  longint      watch_cycle [$];
  logic [19:0] watch_gap [$];
  logic [10:0] watch_window [$];
  bit          watch_written [$];

  // Wake lateness of parked connections
  bit     park_watch = 1'b0;
  int     park_checked = 0;
  longint park_late_max = 0;

  // Send lateness against the gap in force
  bit     lateness_watch = 1'b0;
  longint lateness_sends = 0;
  longint lateness_total = 0;
  longint lateness_max = 0;
  longint lateness_over_100 = 0;

  // Lost-wakeup check
  bit  wake_check = 1'b1;
  int  wake_slack = 1200;

  // Throughput window
  bit     window_open = 1'b0;
  longint window_acks = 0;
  longint window_descs = 0;
  longint window_stale = 0;
  longint window_desc_idle = 0;
  longint window_ack_closed = 0;
  longint window_req_closed = 0;
  int     fast_below = 0;
  int     overdue_below = 0;
  longint window_idle_overdue = 0;
  longint first_idle_overdue = -1;
  longint window_fast = 0;
  longint window_fast_gap = 0;

  // Lite domain
  typedef enum int {LITE_RUN, LITE_RESET} lite_phase_t;

  lite_phase_t lite_phase = LITE_RESET;
  longint      lite_reset_start = 0;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH ERROR cycle %0d now %0d: %s", cycle, cycle - anchor, message);
    end
  endfunction

  task automatic finish_test();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  function automatic logic [23:0] tick_at(longint at_cycle);
    longint now_value;
    now_value = at_cycle - anchor;
    return 24'(now_value >> cfg.tick_shift);
  endfunction

  function automatic void activate(int conn);
    if (!active[conn]) begin
      active[conn] = 1'b1;
      active_list.push_back(conn);
    end
  endfunction

  function automatic longint history_key(int conn, int index);
    return (longint'(conn) << 32) + longint'(index);
  endfunction

  function automatic int ack_size(int conn);
    return ack_tail[conn] - ack_head[conn];
  endfunction

  function automatic ack_entry_t ack_get(int conn, int index);
    return ack_store[history_key(conn, ack_head[conn] + index)];
  endfunction

  function automatic ack_entry_t ack_last(int conn);
    ack_entry_t entry;
    entry.h     = ack_newest_cycle[conn];
    entry.state = ack_newest_state[conn];
    return entry;
  endfunction

  function automatic void ack_push(int conn, ack_entry_t entry);
    longint gap;
    gap = gap_cycles(state_gap(entry.state));
    if (ack_size(conn) == 0 || gap > ack_gap_largest[conn]) begin
      ack_gap_largest[conn] = gap;
    end
    ack_store[history_key(conn, ack_tail[conn])] = entry;
    ack_tail[conn]++;
    ack_newest_cycle[conn] = entry.h;
    ack_newest_state[conn] = entry.state;
  endfunction

  // Drop the oldest entries, never the newest
  function automatic void ack_pop(int conn, int count);
    bit largest_gone;
    largest_gone = 1'b0;
    for (int i = 0; i < count; i++) begin
      if (gap_cycles(state_gap(ack_get(conn, 0).state)) == ack_gap_largest[conn]) begin
        largest_gone = 1'b1;
      end
      ack_store.delete(history_key(conn, ack_head[conn]));
      ack_head[conn]++;
    end
    if (largest_gone) begin
      ack_gap_largest[conn] = gap_cycles(state_gap(ack_newest_state[conn]));
      for (int i = 0; i < ack_size(conn) - 1; i++) begin
        if (gap_cycles(state_gap(ack_get(conn, i).state)) > ack_gap_largest[conn]) begin
          ack_gap_largest[conn] = gap_cycles(state_gap(ack_get(conn, i).state));
        end
      end
    end
  endfunction

  function automatic int post_size(int conn);
    return post_tail[conn] - post_head[conn];
  endfunction

  function automatic post_entry_t post_get(int conn, int index);
    return post_store[history_key(conn, post_head[conn] + index)];
  endfunction

  function automatic void post_push(int conn, post_entry_t entry);
    post_store[history_key(conn, post_tail[conn])] = entry;
    post_tail[conn]++;
    post_newest_cycle[conn] = entry.cycle;
    post_newest_total[conn] = entry.total;
  endfunction

  function automatic void post_pop(int conn);
    post_store.delete(history_key(conn, post_head[conn]));
    post_head[conn]++;
  endfunction

  function automatic void scoreboard_clear();
    ack_entry_t  first_ack;
    post_entry_t first_post;
    first_ack.h      = NEVER;
    first_ack.state  = '0;
    first_post.cycle = NEVER;
    first_post.total = 0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      ack_head[c]  = 0;
      ack_tail[c]  = 0;
      post_head[c] = 0;
      post_tail[c] = 0;
      sent_bytes[c]      = 0;
      posted_bytes[c]    = 0;
      next_seq[c]        = 0;
      rec_slot[c]        = '0;
      has_desc[c]        = 1'b0;
      last_tick[c]       = '0;
      last_gap[c]        = '0;
      last_gap_cycles[c] = gap_cycles('0);
      last_desc_cycle[c] = NEVER;
      owed_since[c]      = -1;
      ack_skipped[c]     = 0;
      for (int i = 0; i < 4; i++) begin
        records[c][i] = '0;
      end
    end
    ack_store.delete();
    post_store.delete();
    for (int c = 0; c < CONNECTIONS; c++) begin
      ack_push(c, first_ack);
      post_push(c, first_post);
    end
    pending_bank0.delete();
    pending_bank1.delete();
    pending_bank2.delete();
    pending_bank3.delete();
    pending_late.delete();
    ack_manual.delete();
    post_manual.delete();
    ack_accepted  = 0;
    post_accepted = 0;
    desc_accepted = 0;
    stale_acks    = 0;
    cfg           = config_reset();
  endfunction

  function automatic logic [255:0] ring_of(int conn);
    logic [40:0] slots [4];
    for (int i = 0; i < 4; i++) begin
      slots[i] = records[conn][i];
    end
    return ring_pack(16'(next_seq[conn]), slots);
  endfunction

  function automatic void ack_accept(logic [127:0] data);
    int           conn;
    logic [15:0]  ack_in;
    logic [127:0] state;
    bit           stale;
    ack_entry_t   entry;
    conn   = int'(data[9:0]);
    ack_in = data[25:10];
    state  = ack_last(conn).state;
    entry.h     = cycle;
    entry.state = estimate(state, ring_of(conn), ack_in, tick_at(cycle), cfg, stale);
    ack_push(conn, entry);
    if (trace) begin
      $display("%0d   state conn %0d %032h from %032h ring %064h tick %06h gains %0d %0d %0d %0d", cycle - anchor,
               conn, entry.state, state, ring_of(conn), tick_at(cycle), cfg.gain_inv[0], cfg.gain_inv[1],
               cfg.gain_inv[2], cfg.gain_inv[3]);
    end
    if (stale) begin
      stale_acks++;
      if (window_open) begin
        window_stale++;
      end
    end
    ack_accepted++;
    if (window_open) begin
      window_acks++;
    end
  endfunction

  function automatic void post_accept(logic [127:0] data);
    int          conn;
    post_entry_t entry;
    conn = int'(data[9:0]);
    posted_bytes[conn] += longint'(data[33:10]);
    entry.cycle = cycle;
    entry.total = posted_bytes[conn];
    post_push(conn, entry);
    activate(conn);
    post_accepted++;
  endfunction

  function automatic void pending_push(int queue_index, pending_ack_t entry);
    longint key;
    key = (entry.ready << 24) + (pending_serial % (64'd1 << 24));
    pending_serial++;
    case (queue_index)
      0:       pending_bank0[key] = entry;
      1:       pending_bank1[key] = entry;
      2:       pending_bank2[key] = entry;
      3:       pending_bank3[key] = entry;
      default: pending_late[key] = entry;
    endcase
  endfunction

  function automatic int pending_size(int queue_index);
    case (queue_index)
      0:       return pending_bank0.size();
      1:       return pending_bank1.size();
      2:       return pending_bank2.size();
      3:       return pending_bank3.size();
      default: return pending_late.size();
    endcase
  endfunction

  // Oldest entry of a queue, removed when take is set
  function automatic bit pending_head(int queue_index, bit take, output pending_ack_t entry);
    longint key;
    bit     found;
    case (queue_index)
      0: begin
        found = pending_bank0.first(key);
        if (found) entry = pending_bank0[key];
        if (found && take) pending_bank0.delete(key);
      end
      1: begin
        found = pending_bank1.first(key);
        if (found) entry = pending_bank1[key];
        if (found && take) pending_bank1.delete(key);
      end
      2: begin
        found = pending_bank2.first(key);
        if (found) entry = pending_bank2[key];
        if (found && take) pending_bank2.delete(key);
      end
      3: begin
        found = pending_bank3.first(key);
        if (found) entry = pending_bank3[key];
        if (found && take) pending_bank3.delete(key);
      end
      default: begin
        found = pending_late.first(key);
        if (found) entry = pending_late[key];
        if (found && take) pending_late.delete(key);
      end
    endcase
    return found;
  endfunction

  function automatic void desc_accept(logic [127:0] data, longint visible);
    int          conn;
    logic [15:0] seq;
    logic [23:0] offset;
    int          length;
    logic [16:0] send_tick;
    logic [10:0] inflight;
    logic [19:0] gap;
    logic [10:0] cwnd;
    bit          written;
    logic [1:0]  slot;
    logic [1:0]  round;
    longint      read_min;
    longint      must_cycle;
    int          low;
    int          high;
    int          found;
    logic [15:0] ack_read;
    int          mss_effective;
    longint      ready_bytes;
    longint      span;
    logic [16:0] tick_now;
    logic [16:0] lag;
    bit          live;
    pending_ack_t pending;
    ack_entry_t  history;
    string       text;

    conn      = int'(data[9:0]);
    seq       = data[25:10];
    offset    = data[49:26];
    length    = int'(data[63:50]);
    send_tick = data[80:64];
    inflight  = data[91:81];
    gap       = data[111:92];
    cwnd      = data[122:112];
    written   = data[123];
    slot      = data[125:124];
    round     = data[127:126];
    ack_read  = seq - 16'(inflight);

    // Earliest read cycle of this release
    read_min = (last_backpressure >= last_idle) ? last_idle - 5 : visible - 5;
    if (read_min < release_cycle) begin
      read_min = release_cycle;
    end

    // Sequence and offset
    if (seq != 16'(next_seq[conn])) begin
      fail($sformatf("conn %0d: segment %0d, expected %0d", conn, seq, 16'(next_seq[conn])));
    end
    if (offset != 24'(sent_bytes[conn])) begin
      fail($sformatf("conn %0d seq %0d: byte offset %0d, expected %0d", conn, seq, offset, 24'(sent_bytes[conn])));
    end

    // Length against posts
    mss_effective = cfg.mss == 0 ? 1 : int'(cfg.mss);
    if (length < 1 || length > mss_effective) begin
      fail($sformatf("conn %0d seq %0d: length %0d outside 1..%0d", conn, seq, length, mss_effective));
    end
    high = 0;
    for (int i = post_size(conn) - 1; i > 0 && high == 0; i--) begin
      if (post_get(conn, i).cycle < visible) begin
        high = i;
      end
    end
    found = -1;
    for (int i = 0; i <= high && found < 0; i++) begin
      ready_bytes = post_get(conn, i).total - sent_bytes[conn];
      if (ready_bytes >= longint'(length) && (length == mss_effective || ready_bytes == longint'(length))) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("conn %0d seq %0d: length %0d, ready bytes %0d (sent %0d of %0d posted)", conn, seq, length,
                     post_get(conn, high).total - sent_bytes[conn], sent_bytes[conn],
                     post_get(conn, high).total));
      found = high;
    end
    for (int i = 0; i < found; i++) begin
      post_pop(conn);
    end

    // State in force
    must_cycle = read_min - 15;
    low        = 0;
    high       = 0;
    for (int i = ack_size(conn) - 1; i > 0 && (low == 0 || high == 0); i--) begin
      history = ack_get(conn, i);
      if (history.h <= must_cycle && low == 0) begin
        low = i;
      end
      if (history.h < visible && high == 0) begin
        high = i;
      end
    end
    found = -1;
    for (int i = low; i <= high && found < 0; i++) begin
      history = ack_get(conn, i);
      if (state_ack_seq(history.state) == ack_read && state_gap(history.state) == gap
          && state_cwnd(history.state) == cwnd && state_round(history.state) == round) begin
        found = i;
      end
    end
    if (found < 0) begin
      text = $sformatf("conn %0d seq %0d: state seen ack_seq %0d gap %05h cwnd %0d round %0d", conn, seq, ack_read, gap,
                       cwnd, round);
      text = {text, $sformatf(", expected one of %0d states from ack at cycle %0d (ack_seq %0d gap %05h cwnd %0d round %0d)",
                              high - low + 1, ack_get(conn, low).h, state_ack_seq(ack_get(conn, low).state),
                              state_gap(ack_get(conn, low).state), state_cwnd(ack_get(conn, low).state),
                              state_round(ack_get(conn, low).state))};
      text = {text, $sformatf(" to ack at cycle %0d (ack_seq %0d gap %05h cwnd %0d round %0d)",
                              ack_get(conn, high).h, state_ack_seq(ack_get(conn, high).state),
                              state_gap(ack_get(conn, high).state), state_cwnd(ack_get(conn, high).state),
                              state_round(ack_get(conn, high).state))};
      fail(text);
      found = high;
    end
    ack_pop(conn, found);

    // Window
    if (int'(inflight) != 0 && int'(inflight) >= (cwnd == 0 ? 1 : int'(cwnd))) begin
      fail($sformatf("conn %0d seq %0d: sent with %0d in flight and window %0d", conn, seq, inflight, cwnd));
    end
    if (int'(inflight) > max_inflight_seen) begin
      max_inflight_seen = int'(inflight);
    end
    if (int'(cwnd) > max_cwnd_seen) begin
      max_cwnd_seen = int'(cwnd);
    end

    // Pacing
    if (has_desc[conn]) begin
      span = longint'(17'(send_tick - last_tick[conn])) * (longint'(1) << cfg.tick_shift)
             + (longint'(1) << cfg.tick_shift) - 1;
      if (span < gap_cycles(gap)) begin
        fail($sformatf("conn %0d seq %0d: sent at tick %0d after tick %0d, gap %05h is %0d cycles", conn, seq,
                       send_tick, last_tick[conn], gap, gap_cycles(gap)));
      end
    end

    // Lateness against the gap in force
    if (lateness_watch && has_desc[conn]) begin
      span = (longint'(17'(send_tick - last_tick[conn])) << cfg.tick_shift) - gap_cycles(gap);
      lateness_sends++;
      lateness_total += span;
      if (span > lateness_max) begin
        lateness_max = span;
      end
      if (span > 100) begin
        lateness_over_100++;
      end
    end

    // Wake from the outer timer, no later than the end of the epoch that holds the due time less 256
    // cycles. The release that parked the connection used the earlier gap, the due test the later.
    if (park_watch && has_desc[conn] && gap_cycles(last_gap[conn]) > 960) begin
      span = cycle - last_desc_cycle[conn]
             - (gap_cycles(gap) > gap_cycles(last_gap[conn]) ? gap_cycles(gap) : gap_cycles(last_gap[conn]));
      park_checked++;
      if (span > park_late_max) begin
        park_late_max = span;
      end
      if (span > 320) begin
        fail($sformatf("conn %0d seq %0d: sent %0d cycles after its due time, expected a wake within 256",
                       conn, seq, span));
      end
    end

    // Send tick against the handshake
    tick_now = 17'(tick_at(cycle));
    lag      = tick_now - send_tick;
    if (lag >= 17'h10000 || (longint'(lag) > ((cycle - read_min) >> cfg.tick_shift) + 1)) begin
      fail($sformatf("conn %0d seq %0d: send tick %0d, tick at handshake %0d, read no earlier than cycle %0d", conn,
                     seq, send_tick, tick_now, read_min));
    end

    // Send record
    if (slot != rec_slot[conn]) begin
      fail($sformatf("conn %0d seq %0d: record slot %0d, expected %0d", conn, seq, slot, rec_slot[conn]));
    end
    live = record_live(records[conn][slot], ack_read, seq);
    if (written == live) begin
      fail($sformatf("conn %0d seq %0d: record written %0d into slot %0d that is %s", conn, seq, written, slot,
                     live ? "live" : "free"));
    end
    if (written) begin
      records[conn][slot] = record_pack(seq[11:0], send_tick[15:0], inflight, round);
      rec_slot[conn]      = slot + 2'd1;
    end else begin
      rec_slot[conn] = slot;
    end

    // Update
    next_seq[conn]++;
    sent_bytes[conn]      += longint'(length);
    last_tick[conn]        = send_tick;
    last_gap[conn]         = gap;
    last_gap_cycles[conn]  = gap_cycles(gap);
    has_desc[conn]         = 1'b1;
    last_desc_cycle[conn]  = cycle;
    owed_since[conn]       = -1;
    desc_accepted++;
    if (window_open) begin
      window_descs++;
      if (conn < fast_below) begin
        window_fast++;
        window_fast_gap += gap_cycles(gap);
      end
    end

    if (conn == watch_conn) begin
      watch_cycle.push_back(cycle);
      watch_gap.push_back(gap);
      watch_window.push_back(cwnd);
      watch_written.push_back(written);
    end

    // Acknowledgement after the round trip
    if (ack_auto) begin
      ack_skipped[conn]++;
      pending.conn  = 10'(conn);
      pending.ack   = seq + 16'd1;
      pending.ready = cycle + longint'(ack_rtt[conn]);
      if (ack_skipped[conn] < ack_every[conn]) begin
        pending.ready = pending.ready + 200;
        pending_push(4, pending);
      end else begin
        ack_skipped[conn] = 0;
        if (ack_drop_percent > 0 && $urandom_range(99) < ack_drop_percent) begin
          pending.ready = pending.ready + longint'(ack_late_delay);
          pending_push(4, pending);
        end else begin
          pending_push(conn % 4, pending);
        end
      end
    end
  endfunction

  // Any connection below a number with data, an open window and a gap passed 16 cycles ago
  function automatic bit any_overdue(int limit);
    logic [15:0] inflight;
    int          window;
    for (int c = 0; c < limit; c++) begin
      if (has_desc[c] && posted_bytes[c] > sent_bytes[c] && cycle - last_desc_cycle[c] > last_gap_cycles[c] + 16) begin
        inflight = 16'(next_seq[c]) - state_ack_seq(ack_newest_state[c]);
        window   = state_cwnd(ack_newest_state[c]) == 0 ? 1 : int'(state_cwnd(ack_newest_state[c]));
        if (inflight == 0 || int'(inflight) < window) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Data and an open window, but no descriptor within the bound
  function automatic void wake_scan();
    int           conn;
    longint       settled;
    logic [127:0] state;
    logic [15:0]  inflight;
    int           window;
    longint       gap;
    longint       due;
    for (int i = 0; i < active_list.size(); i++) begin
      conn = active_list[i];

      // Newest post at least 64 cycles old
      settled = 0;
      if (post_newest_cycle[conn] <= cycle - 64) begin
        settled = post_newest_total[conn];
      end else begin
        for (int j = post_size(conn) - 2; j >= 0; j--) begin
          if (post_get(conn, j).cycle <= cycle - 64) begin
            settled = post_get(conn, j).total;
            break;
          end
        end
      end

      state    = ack_newest_state[conn];
      inflight = 16'(next_seq[conn]) - state_ack_seq(state);
      window   = state_cwnd(state) == 0 ? 1 : int'(state_cwnd(state));
      if (settled <= sent_bytes[conn] || ack_newest_cycle[conn] > cycle - 20
          || !(inflight == 0 || int'(inflight) < window)) begin
        owed_since[conn] = -1;
      end else begin
        if (owed_since[conn] < 0) begin
          owed_since[conn]        = cycle;
          owed_backpressure[conn] = backpressure_cycles;
        end
        gap = has_desc[conn] ? last_gap_cycles[conn] : 0;
        if (ack_gap_largest[conn] > gap) begin
          gap = ack_gap_largest[conn];
        end
        due = owed_since[conn];
        if (has_desc[conn] && last_desc_cycle[conn] + gap > due) begin
          due = last_desc_cycle[conn] + gap;
        end
        due += 2 * (backpressure_cycles - owed_backpressure[conn]) + longint'(wake_slack);
        if (gap > 900) begin
          due += 1536;
        end
        if (cycle > due) begin
          fail($sformatf("conn %0d: %0d bytes ready, %0d in flight, window %0d, no descriptor since cycle %0d",
                         conn, settled - sent_bytes[conn], inflight, window, last_desc_cycle[conn]));
          owed_since[conn]        = cycle;
          owed_backpressure[conn] = backpressure_cycles;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stream sources
  // ---------------------------------------------------------------------------

  function automatic logic [101:0] reserved_bits();
    return {6'($urandom), $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [93:0] reserved_post_bits();
    return {30'($urandom), $urandom, $urandom};
  endfunction

  function automatic bit ack_next(output logic [127:0] data);
    int           bank;
    int           choice;
    int           conn;
    pending_ack_t entry;
    if (ack_manual.size() > 0) begin
      data          = ack_manual.pop_front();
      last_ack_bank = int'(data[1:0]);
      return 1'b1;
    end
    if (!ack_auto || ack_hold || cycle - last_ack_shown < longint'(ack_spacing)) begin
      return 1'b0;
    end

    // One bank a cycle in turn, whether or not it has an ACK due
    if (ack_slotted) begin
      bank          = (last_ack_bank + 1) % 4;
      last_ack_bank = bank;
      if (pending_head(bank, 1'b0, entry) && entry.ready <= cycle) begin
        void'(pending_head(bank, 1'b1, entry));
        data = {reserved_bits(), entry.ack, entry.conn};
        return 1'b1;
      end
      conn = 4 * int'($urandom_range(CONNECTIONS / 4 - 1)) + bank;
      if (ack_fill_duplicates && active[conn]) begin
        data = {reserved_bits(), state_ack_seq(ack_last(conn).state), 10'(conn)};
        return 1'b1;
      end
      return 1'b0;
    end

    choice = -1;
    if (pending_head(4, 1'b0, entry) && entry.ready <= cycle
        && !(ack_interleave && int'(entry.conn[1:0]) == last_ack_bank)) begin
      choice = 4;
    end
    for (int i = 1; i <= (ack_rotate ? 1 : 4) && choice < 0; i++) begin
      bank = (last_ack_bank + i) % 4;
      if (!(ack_interleave && bank == last_ack_bank) && pending_head(bank, 1'b0, entry)
          && entry.ready <= cycle) begin
        choice = bank;
      end
    end
    if (choice >= 0) begin
      void'(pending_head(choice, 1'b1, entry));
      data  = {reserved_bits(), entry.ack, entry.conn};
      if (ack_double_percent > 0 && $urandom_range(99) < ack_double_percent) begin
        ack_manual.push_back({reserved_bits(), entry.ack, entry.conn});
      end
      last_ack_bank = int'(entry.conn[1:0]);
      return 1'b1;
    end
    if (ack_fill_duplicates && active_list.size() > 0) begin
      for (int attempt = 0; attempt < 8; attempt++) begin
        conn = active_list[$urandom_range(active_list.size() - 1)];
        if ((ack_rotate ? conn % 4 == (last_ack_bank + 1) % 4 : !(ack_interleave && conn % 4 == last_ack_bank))
            && (source_bank < 0 || conn % 4 == source_bank)) begin
          data          = {reserved_bits(), state_ack_seq(ack_last(conn).state), 10'(conn)};
          last_ack_bank = conn % 4;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit post_next(output logic [127:0] data);
    int conn;
    int bytes;
    if (post_manual.size() > 0) begin
      data = post_manual.pop_front();
      return 1'b1;
    end

    // Sweep over the connections in number order, one each cycle
    if (post_sweep) begin
      conn = int'(cycle % CONNECTIONS);
      if (!active[conn] || posted_bytes[conn] - sent_bytes[conn] >= post_sweep_below) begin
        return 1'b0;
      end
      data = {reserved_post_bits(), 24'(post_sweep_bytes), 10'(conn)};
      return 1'b1;
    end

    if (!post_auto || active_list.size() == 0 || $urandom_range(99) >= post_auto_percent) begin
      return 1'b0;
    end
    conn = active_list[$urandom_range(active_list.size() - 1)];
    for (int attempt = 0; attempt < 8 && source_bank >= 0 && conn % 4 != source_bank; attempt++) begin
      conn = active_list[$urandom_range(active_list.size() - 1)];
    end
    if (source_bank >= 0 && conn % 4 != source_bank) begin
      return 1'b0;
    end
    bytes = int'($urandom_range(post_auto_max, post_auto_min));
    if (posted_bytes[conn] - sent_bytes[conn] + longint'(bytes) >= post_auto_cap) begin
      return 1'b0;
    end
    data = {reserved_post_bits(), 24'(bytes), 10'(conn)};
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Core-domain monitor and drivers
  // ---------------------------------------------------------------------------

  logic [127:0] next_data;

  always @(posedge clk) begin

    // Core reset tracking
    if (!rst_n && core_phase != CORE_RESET) begin
      core_phase  = CORE_RESET;
      reset_start = cycle;
      core_resets++;
      scoreboard_clear();
      s_ack_tvalid <= 1'b0;
      s_req_tvalid <= 1'b0;
    end else if (rst_n && core_phase == CORE_RESET) begin
      core_phase    = CORE_SWEEP;
      release_cycle = cycle;
    end else if (core_phase == CORE_SWEEP && s_ack_tready) begin

      // The two-flop synchronizer ends the reset two cycles after rst_n is seen high, and now is 0 in
      // that cycle. In test mode the reset port acts directly.
      anchor = release_cycle + (test_mode ? 0 : 2);
      if (ready_delay >= 0 && cycle - release_cycle != ready_delay) begin
        fail($sformatf("s_ack_tready rose %0d cycles after reset release, %0d before", cycle - release_cycle,
                       ready_delay));
      end
      if (cycle - anchor < 256 || cycle - anchor > 260) begin
        fail($sformatf("s_ack_tready rose at now %0d", cycle - anchor));
      end
      if (!s_req_tready) begin
        fail("s_req_tready did not rise with s_ack_tready after the sweep");
      end
      ready_delay = cycle - release_cycle;
      core_phase  = CORE_RUN;
    end

    // Ports closed in reset and sweep
    if ((core_phase == CORE_RESET && cycle - reset_start >= 4) || core_phase == CORE_SWEEP) begin
      if (s_ack_tready || s_req_tready || m_desc_tvalid) begin
        fail($sformatf("core port open in reset or sweep (s_ack_tready %0d s_req_tready %0d m_desc_tvalid %0d)",
                       s_ack_tready, s_req_tready, m_desc_tvalid));
      end
    end

    // The synchronized reset reaches the core's registers at the second edge after rst_n is first seen
    // low, so from the third edge on no port may take a transfer until the sweep ends
    if (core_phase == CORE_RESET && cycle - reset_start >= 3
        && ((s_ack_tvalid && s_ack_tready) || (s_req_tvalid && s_req_tready))) begin
      fail($sformatf("transfer taken %0d cycles into a core reset (ACK %0d, post %0d)", cycle - reset_start,
                     s_ack_tvalid && s_ack_tready, s_req_tvalid && s_req_tready));
    end

    // First access after reset, held from the third reset cycle
    if (core_phase != CORE_RUN && cycle - reset_start == 2 && first_access_enable) begin
      s_ack_tvalid         <= 1'b1;
      s_ack_tdata          <= {reserved_bits(), 16'd0, first_conn};
      s_req_tvalid         <= 1'b1;
      s_req_tdata          <= {reserved_post_bits(), 24'd300, first_conn};
      first_access_pending  = 1'b1;
    end

    // Accepted transfers
    if (core_phase == CORE_RUN) begin
      if (first_access_pending) begin
        if (!(s_ack_tvalid && s_ack_tready && s_req_tvalid && s_req_tready)) begin
          fail("ACK and post held through the sweep were not accepted in the first ready cycle");
        end
        first_access_pending = 1'b0;
      end
      if (s_ack_tvalid && s_ack_tready) begin
        if (trace) begin
          $display("%0d ack conn %0d seq %0d", cycle - anchor, s_ack_tdata[9:0], s_ack_tdata[25:10]);
        end
        ack_accept(s_ack_tdata);
      end
      if (s_req_tvalid && s_req_tready) begin
        if (trace) begin
          $display("%0d post conn %0d bytes %0d", cycle - anchor, s_req_tdata[9:0], s_req_tdata[33:10]);
        end
        post_accept(s_req_tdata);
      end
      if (!s_ack_tready) begin
        ack_ready_low_cycles++;
      end
      if (window_open && !m_desc_tvalid && overdue_below > 0 && any_overdue(overdue_below)) begin
        window_idle_overdue++;
        if (first_idle_overdue < 0) begin
          first_idle_overdue = cycle;
        end
      end
      if (window_open) begin
        window_desc_idle  += longint'(!m_desc_tvalid);
        window_ack_closed += longint'(!s_ack_tready);
        window_req_closed += longint'(!s_req_tready);
      end
    end

    // Descriptor port
    if (desc_held && (!m_desc_tvalid || m_desc_tdata != desc_held_data) && core_phase == CORE_RUN) begin
      fail("m_desc changed while stalled");
    end
    if (m_desc_tvalid) begin
      if (!desc_held) begin
        head_since = cycle;
      end
    end else begin
      last_idle = cycle;
    end
    if (m_desc_tvalid && !m_desc_tready) begin
      last_backpressure = cycle;
      backpressure_cycles++;
    end
    desc_held      = m_desc_tvalid && !m_desc_tready;
    desc_held_data = m_desc_tdata;
    if (m_desc_tvalid && m_desc_tready && core_phase == CORE_RUN) begin
      if (trace) begin
        $display("%0d desc %032h conn %0d seq %0d len %0d", cycle - anchor, m_desc_tdata, m_desc_tdata[9:0],
                 m_desc_tdata[25:10], m_desc_tdata[63:50]);
      end
      desc_accept(m_desc_tdata, head_since);
    end

    // Sources
    if (core_phase == CORE_RUN) begin
      if (!(s_ack_tvalid && !s_ack_tready)) begin
        if (ack_next(next_data)) begin
          s_ack_tvalid   <= 1'b1;
          s_ack_tdata    <= next_data;
          last_ack_shown  = cycle;
        end else begin
          s_ack_tvalid <= 1'b0;
        end
      end
      if (!(s_req_tvalid && !s_req_tready)) begin
        if (post_next(next_data)) begin
          s_req_tvalid <= 1'b1;
          s_req_tdata  <= next_data;
        end else begin
          s_req_tvalid <= 1'b0;
        end
      end
    end
    case (desc_ready_mode)
      READY_ALWAYS: m_desc_tready <= 1'b1;
      READY_RANDOM: m_desc_tready <= $urandom_range(99) < desc_ready_percent;
      default:      m_desc_tready <= 1'b0;
    endcase

    // Lost wakeups
    if (core_phase == CORE_RUN && wake_check && cycle % 8 == 0) begin
      wake_scan();
    end

    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Lite-domain monitor
  // ---------------------------------------------------------------------------

  bit lite_must_close;

  always @(posedge lite_clk) begin
    if (!lite_rst_n && lite_phase == LITE_RUN) begin
      lite_phase       = LITE_RESET;
      lite_reset_start = lite_cycle;
    end else if (lite_rst_n && lite_phase == LITE_RESET) begin
      lite_phase = LITE_RUN;
    end

    lite_must_close = (lite_phase == LITE_RESET && lite_cycle - lite_reset_start >= 3)
                      || (core_phase == CORE_RESET && cycle - reset_start >= 8)
                      || (core_phase == CORE_SWEEP && cycle < release_cycle + 256);
    if (lite_must_close && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      fail($sformatf("AXI4-Lite ready high in reset or sweep (aw %0d w %0d ar %0d)", s_axil_awready,
                     s_axil_wready, s_axil_arready));
    end
    lite_cycle <= lite_cycle + 1;
  end

  // Write and read responses
  // The signals are sampled at the falling edge, and a handshake may be seen one sample early or
  // late, so a response may only fall while the ready was high in either of its last two samples.
  // A response is owed for 32 lite cycles after the master last showed a request, which covers the
  // slave's own latency with a wide margin.
  longint      lite_sample = 0;
  longint      write_request_sample = -1000;
  longint      read_request_sample = -1000;
  bit          bvalid_last = 1'b0;
  bit          bready_last = 1'b0;
  bit          rvalid_last = 1'b0;
  bit          rready_last = 1'b0;
  logic [31:0] rdata_last;

  always @(negedge lite_clk) begin
    if (s_axil_awvalid || s_axil_wvalid) begin
      write_request_sample = lite_sample;
    end
    if (s_axil_arvalid) begin
      read_request_sample = lite_sample;
    end
    if (lite_rst_n && lite_phase == LITE_RUN) begin
      if (s_axil_bvalid && lite_sample - write_request_sample > 32) begin
        fail($sformatf("AXI4-Lite bvalid %0d lite cycles after the last write request",
                       lite_sample - write_request_sample));
      end
      if (s_axil_rvalid && lite_sample - read_request_sample > 32) begin
        fail($sformatf("AXI4-Lite rvalid %0d lite cycles after the last read request",
                       lite_sample - read_request_sample));
      end
      if (bvalid_last && !s_axil_bvalid && !bready_last && !s_axil_bready) begin
        fail("AXI4-Lite bvalid fell with bready low");
      end
      if (rvalid_last && !rready_last && !s_axil_rready && (!s_axil_rvalid || s_axil_rdata !== rdata_last)) begin
        fail($sformatf("AXI4-Lite read response changed with rready low (rvalid %0d rdata %08h, was %08h)",
                       s_axil_rvalid, s_axil_rdata, rdata_last));
      end
    end
    bvalid_last = s_axil_bvalid && lite_rst_n;
    bready_last = s_axil_bready;
    rvalid_last = s_axil_rvalid && lite_rst_n;
    rready_last = s_axil_rready;
    rdata_last  = s_axil_rdata;
    lite_sample++;
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 1'b0;
    data_done    = 1'b0;
    waited       = 0;
    @(posedge lite_clk);
    s_axil_awaddr  <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata   <= data;
    s_axil_wstrb   <= strobe;
    s_axil_wvalid  <= 1'b1;
    s_axil_bready  <= 1'b1;
    while (!(address_done && data_done) && waited < 4000) begin
      @(posedge lite_clk);
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
        s_axil_wvalid <= 1'b0;
      end
      waited++;
    end
    while (!s_axil_bvalid && waited < 4000) begin
      @(posedge lite_clk);
      waited++;
    end
    if (waited >= 4000) begin
      fail($sformatf("AXI4-Lite write to %03h timed out", address));
    end else if (s_axil_bresp != 2'b00) begin
      fail($sformatf("AXI4-Lite write to %03h response %0d", address, s_axil_bresp));
    end
    @(posedge lite_clk);
    s_axil_bready  <= 1'b0;
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    waited = 0;
    @(posedge lite_clk);
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready  <= 1'b1;
    do begin
      @(posedge lite_clk);
      waited++;
    end while (!(s_axil_arvalid && s_axil_arready) && waited < 4000);
    s_axil_arvalid <= 1'b0;
    while (!s_axil_rvalid && waited < 4000) begin
      @(posedge lite_clk);
      waited++;
    end
    data = s_axil_rdata;
    if (waited >= 4000) begin
      fail($sformatf("AXI4-Lite read of %03h timed out", address));
    end else if (s_axil_rresp != 2'b00) begin
      fail($sformatf("AXI4-Lite read of %03h response %0d", address, s_axil_rresp));
    end
    @(posedge lite_clk);
    s_axil_rready <= 1'b0;
  endtask

  // Write with its address and data transfers apart by lead cycles (data first when negative), and
  // bready held low for hold cycles once bvalid is seen
  task automatic axil_write_apart(input logic [11:0] address, input logic [31:0] data, input int lead,
                                  input int hold);
    int waited;
    bit address_done;
    bit data_done;
    waited       = 0;
    address_done = 1'b0;
    data_done    = 1'b0;
    @(posedge lite_clk);
    s_axil_awaddr <= address;
    s_axil_wdata  <= data;
    s_axil_wstrb  <= 4'hF;
    s_axil_bready <= 1'b0;
    while (!(address_done && data_done) && waited < 4000) begin
      s_axil_awvalid <= !address_done && waited >= (lead < 0 ? -lead : 0);
      s_axil_wvalid  <= !data_done && waited >= (lead > 0 ? lead : 0);
      @(posedge lite_clk);
      address_done |= s_axil_awvalid && s_axil_awready;
      data_done    |= s_axil_wvalid && s_axil_wready;
      if (s_axil_bvalid && !(address_done && data_done)) begin
        fail($sformatf("AXI4-Lite write to %03h answered before its %s transfer", address,
                       address_done ? "data" : "address"));
      end
      waited++;
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    while (!s_axil_bvalid && waited < 4000) begin
      @(posedge lite_clk);
      waited++;
    end
    repeat (hold) @(posedge lite_clk);
    s_axil_bready <= 1'b1;
    @(posedge lite_clk);
    s_axil_bready <= 1'b0;
    if (waited >= 4000) begin
      fail($sformatf("AXI4-Lite write to %03h timed out", address));
    end
  endtask

  // Read with rready held low for hold cycles once rvalid is seen
  task automatic axil_read_held(input logic [11:0] address, input int hold, output logic [31:0] data);
    int waited;
    waited = 0;
    @(posedge lite_clk);
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready  <= 1'b0;
    do begin
      @(posedge lite_clk);
      waited++;
    end while (!(s_axil_arvalid && s_axil_arready) && waited < 4000);
    s_axil_arvalid <= 1'b0;
    while (!s_axil_rvalid && waited < 4000) begin
      @(posedge lite_clk);
      waited++;
    end
    repeat (hold) @(posedge lite_clk);
    data = s_axil_rdata;
    s_axil_rready <= 1'b1;
    @(posedge lite_clk);
    s_axil_rready <= 1'b0;
    if (waited >= 4000) begin
      fail($sformatf("AXI4-Lite read of %03h timed out", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    axil_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value, expected));
    end
  endtask

  // Configuration write that the scoreboard follows
  task automatic configure(input logic [11:0] address, input logic [31:0] data);
    axil_write(address, data);
    repeat (16) @(posedge clk);
    case (address)
      ADDR_TICK_SHIFT:  cfg.tick_shift  = int'(data[3:0]);
      ADDR_MSS:         cfg.mss         = int'(data[13:0]);
      ADDR_INIT_GAP:    cfg.init_gap    = data[19:0];
      ADDR_INIT_CWND:   cfg.init_cwnd   = data[10:0];
      ADDR_MRTT_WINDOW: cfg.mrtt_window = data[7:0];
      ADDR_CWND_GAIN:   cfg.cwnd_gain   = data[7:0];
      default: begin
        if (address >= ADDR_GAIN_INV0 && address <= ADDR_GAIN_INV0 + 12'hC) begin
          cfg.gain_inv[2'((address - ADDR_GAIN_INV0) >> 2)] = data[7:0];
        end
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // JTAG master
  // ---------------------------------------------------------------------------

  // TCK runs at clk / 16 unless a phase sets the fastest allowed rate, clk / 8
  int jtag_half = 8;

  task automatic jtag_step(input bit tms, input bit tdi, output bit tdo);
    @(posedge clk);
    jtag_tck <= 1'b0;
    jtag_tms <= tms;
    jtag_tdi <= tdi;
    repeat (jtag_half) @(posedge clk);
    tdo = jtag_tdo;
    jtag_tck <= 1'b1;
    repeat (jtag_half - 1) @(posedge clk);
  endtask

  task automatic tap_idle();
    bit unused;
    jtag_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset();
    bit unused;
    for (int i = 0; i < 6; i++) begin
      jtag_step(1'b1, 1'b0, unused);
    end
    jtag_step(1'b0, 1'b0, unused);
  endtask

  task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    bit tdo;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      jtag_step(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask

  task automatic dr_scan(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    ir_scan(instruction, captured);
    if (captured[1:0] != 2'b01) begin
      fail($sformatf("IR capture %04b, expected xx01", captured));
    end
  endtask

  task automatic expect_idcode(input string when);
    logic [63:0] value;
    dr_scan(64'd0, 32, value);
    if (value[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE %s reads %08h", when, value[31:0]));
    end
  endtask

  // Steps outside Shift-DR and Shift-IR, where TDO must stay low
  task automatic jtag_idle_step(input bit tms, input string where);
    bit tdo;
    jtag_step(tms, 1'b0, tdo);
    if (tdo !== 1'b0) begin
      fail($sformatf("TDO high in %s", where));
    end
  endtask

  // Shift-DR split by Pause-DR after bit split, then Exit1, Pause and Exit2 into Update-DR
  task automatic dr_scan_paused(input logic [63:0] data_in, input int length, input int split,
                                output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      jtag_step(i == split - 1 || i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == split - 1) begin
        jtag_idle_step(1'b0, "Exit1-DR");
        jtag_idle_step(1'b0, "Pause-DR");
        jtag_idle_step(1'b1, "Pause-DR");
        jtag_idle_step(1'b0, "Exit2-DR");
      end
    end
    jtag_idle_step(1'b0, "Exit1-DR");
    jtag_idle_step(1'b1, "Pause-DR");
    jtag_idle_step(1'b1, "Exit2-DR");
    jtag_idle_step(1'b0, "Update-DR");
  endtask

  // Shift-IR split by Pause-IR after two bits, then Exit1, Pause and Exit2 into Update-IR
  task automatic ir_scan_paused(input logic [3:0] instruction, output logic [3:0] captured);
    bit tdo;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      jtag_step(i == 1 || i == 3, instruction[i], tdo);
      captured[i] = tdo;
      if (i == 1) begin
        jtag_idle_step(1'b0, "Exit1-IR");
        jtag_idle_step(1'b0, "Pause-IR");
        jtag_idle_step(1'b1, "Pause-IR");
        jtag_idle_step(1'b0, "Exit2-IR");
      end
    end
    jtag_idle_step(1'b0, "Exit1-IR");
    jtag_idle_step(1'b1, "Pause-IR");
    jtag_idle_step(1'b1, "Exit2-IR");
    jtag_idle_step(1'b0, "Update-IR");
  endtask

  // Capture-DR, then Capture-IR, each straight to Exit1 and Update with nothing shifted. The
  // instruction register then holds its capture value, 0001, which is IDCODE.
  task automatic capture_without_shift();
    jtag_idle_step(1'b1, "Run-Test/Idle");
    jtag_idle_step(1'b0, "Select-DR");
    jtag_idle_step(1'b1, "Capture-DR");
    jtag_idle_step(1'b1, "Exit1-DR");
    jtag_idle_step(1'b1, "Update-DR");
    jtag_idle_step(1'b1, "Select-DR");
    jtag_idle_step(1'b0, "Select-IR");
    jtag_idle_step(1'b1, "Capture-IR");
    jtag_idle_step(1'b1, "Exit1-IR");
    jtag_idle_step(1'b0, "Update-IR");
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing helpers
  // ---------------------------------------------------------------------------

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (core_phase != CORE_RUN && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (core_phase != CORE_RUN) begin
      fail("core did not become ready after reset");
      finish_test();
    end
    repeat (100) @(posedge clk);
  endtask

  task automatic core_reset(input int length);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic lite_reset(input int length);
    @(posedge lite_clk);
    lite_rst_n <= 1'b0;
    repeat (length) @(posedge lite_clk);
    lite_rst_n <= 1'b1;
  endtask

  task automatic jtag_reset(input int length);
    @(posedge clk);
    jtag_trst_n <= 1'b0;
    repeat (length) @(posedge clk);
    jtag_trst_n <= 1'b1;
  endtask

  task automatic post(input int conn, input int bytes);
    activate(conn);
    post_manual.push_back({reserved_post_bits(), 24'(bytes), 10'(conn)});
  endtask

  task automatic set_rtt(input int conn, input int rtt, input int every = 1);
    ack_rtt[conn]   = rtt;
    ack_every[conn] = every;
  endtask

  // Posts and duplicate ACKs stop, while every sent segment is still acknowledged
  task automatic stop_sources();
    ack_fill_duplicates = 1'b0;
    ack_double_percent  = 0;
    post_auto           = 1'b0;
    post_sweep          = 1'b0;
    while (ack_manual.size() > 0 || post_manual.size() > 0 || s_ack_tvalid || s_req_tvalid) begin
      @(posedge clk);
    end
    repeat (64) @(posedge clk);
  endtask

  // Every posted byte sent, with ACKs still returned
  task automatic drain(input int limit);
    int remaining;
    int waited;
    desc_ready_mode     = READY_ALWAYS;
    post_auto           = 1'b0;
    post_sweep          = 1'b0;
    ack_fill_duplicates = 1'b0;
    ack_hold            = 1'b0;
    waited              = 0;
    do begin
      repeat (16) @(posedge clk);
      waited += 16;
      remaining = 0;
      foreach (active_list[i]) begin
        if (posted_bytes[active_list[i]] != sent_bytes[active_list[i]]) begin
          remaining++;
        end
      end
    end while (remaining > 0 && waited < limit);
    if (remaining > 0) begin
      $display("drain: s_ack valid %0d ready %0d data %032h, s_req valid %0d ready %0d, m_desc valid %0d ready %0d",
               s_ack_tvalid, s_ack_tready, s_ack_tdata, s_req_tvalid, s_req_tready, m_desc_tvalid, m_desc_tready);
    end
    foreach (active_list[i]) begin
      if (posted_bytes[active_list[i]] != sent_bytes[active_list[i]]) begin
        fail($sformatf("conn %0d: %0d of %0d posted bytes sent after the drain", active_list[i],
                       sent_bytes[active_list[i]], posted_bytes[active_list[i]]));
      end
    end
    while (pending_size(0) + pending_size(1) + pending_size(2) + pending_size(3) + pending_size(4) > 0
           && waited < limit + 8000) begin
      @(posedge clk);
      waited++;
    end
    stop_sources();
  endtask

  task automatic check_counters(input bit with_descriptors);
    expect_register(ADDR_ACK_COUNT, 32'(ack_accepted), "ACK_COUNT");
    expect_register(ADDR_POST_COUNT, 32'(post_accepted), "POST_COUNT");
    expect_register(ADDR_STALE_ACK, 32'(stale_acks), "STALE_ACK_COUNT");
    if (with_descriptors) begin
      expect_register(ADDR_DESC_COUNT, 32'(desc_accepted), "DESC_COUNT");
    end
  endtask

  task automatic initial_reset(input int core_length, input int lite_length, input int jtag_length);
    fork
      begin
        repeat (core_length) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (lite_length) @(posedge lite_clk);
        lite_rst_n <= 1'b1;
      end
      begin
        repeat (jtag_length) @(posedge clk);
        jtag_trst_n <= 1'b1;
      end
    join
    wait_core_ready();
  endtask

  task automatic reset_traffic_config();
    ack_auto            = 1'b1;
    ack_hold            = 1'b0;
    ack_interleave      = 1'b0;
    ack_rotate          = 1'b0;
    ack_fill_duplicates = 1'b0;
    ack_slotted         = 1'b0;
    ack_drop_percent    = 0;
    ack_double_percent  = 0;
    post_auto           = 1'b0;
    post_sweep          = 1'b0;
    desc_ready_mode     = READY_ALWAYS;
    for (int c = 0; c < CONNECTIONS; c++) begin
      ack_rtt[c]   = 64;
      ack_every[c] = 1;
    end
  endtask

  // Core reset with no access held through the sweep
  task automatic quiet_core_reset();
    first_access_enable = 1'b0;
    core_reset(4);
    wait_core_ready();
    first_access_enable = 1'b1;
  endtask

  // Every reset asserted, and the ports, sources and checks set back to their values at time zero,
  // so that the phase which follows starts as a run of its own. The phase releases the resets with
  // initial_reset(). The ready delay is measured again, because it is shorter in test mode.
  task automatic start_over(input string phase);
    $display("%s: every reset asserted at cycle %0d", phase, cycle);
    @(posedge lite_clk);
    rst_n          <= 1'b0;
    lite_rst_n     <= 1'b0;
    jtag_trst_n    <= 1'b0;
    jtag_tck       <= 1'b0;
    jtag_tms       <= 1'b1;
    jtag_tdi       <= 1'b0;
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    s_axil_bready  <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_rready  <= 1'b0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    jtag_half       = 8;
    ready_delay     = -1;

    // Sources
    reset_traffic_config();
    first_access_enable = 1'b1;
    ack_late_delay      = 300;
    ack_spacing         = 1;
    source_bank         = -1;
    last_ack_bank       = 0;
    post_auto_min       = 256;
    post_auto_max       = 4096;
    post_auto_cap       = 64'd262144;
    post_auto_percent   = 100;
    desc_ready_percent  = 100;
    foreach (active_list[i]) begin
      active[active_list[i]] = 1'b0;
    end
    active_list.delete();

    // Checks
    watch_conn        = -1;
    park_watch        = 1'b0;
    lateness_watch    = 1'b0;
    wake_check        = 1'b1;
    wake_slack        = 1200;
    window_open       = 1'b0;
    fast_below        = 0;
    overdue_below     = 0;
    max_inflight_seen = 0;
    max_cwnd_seen     = 0;

    // The task returns after a core edge without a lite edge, as at time zero, so that the resets
    // end in the same order of core and lite edges as in the first reset
    @(posedge clk);
  endtask

  // Clock value of the release decision that sent the latest descriptor, for a one-cycle tick
  function automatic longint send_now(int conn);
    longint seen;
    seen = last_desc_cycle[conn] - anchor;
    return seen - longint'(17'(17'(seen) - last_tick[conn]));
  endfunction

  // Due time that an ACK of the next segment, accepted at a given cycle under one gain for every
  // phase, would give a connection with one segment in flight
  function automatic longint planned_due(int conn, longint at_cycle, int gain, output int phase);
    config_t      trial;
    logic [127:0] state;
    bit           stale;
    trial = cfg;
    for (int i = 0; i < 4; i++) begin
      trial.gain_inv[i] = 8'(gain);
    end
    state = estimate(ack_last(conn).state, ring_of(conn), state_ack_seq(ack_last(conn).state) + 16'd1,
                     tick_at(at_cycle), trial, stale);
    phase = int'(state[127:126]);
    return send_now(conn) + gap_cycles(state_gap(state));
  endfunction

  // ACK placed so that its handshake falls exactly at the given cycle
  task automatic ack_at_cycle(input int conn, input logic [15:0] ack, input longint at_cycle);
    do begin
      @(negedge clk);
    end while (cycle < at_cycle - 1);
    if (cycle != at_cycle - 1) begin
      fail($sformatf("conn %0d: ACK planned for cycle %0d but presented after cycle %0d", conn, at_cycle, cycle));
    end
    ack_manual.push_back({reserved_bits(), ack, 10'(conn)});
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Estimator against the reference model's vectors
  localparam int VECTOR_FIELDS = 18;
  localparam int VECTOR_WORDS  = VECTOR_FIELDS * 4096;

  logic [255:0] vector_words [VECTOR_WORDS];

  // One request per line: delay, connection, ack, tick, cycle, tick_shift, gain_inv0..3, cwnd_gain,
  // mrtt_window, init_gap, init_cwnd, state, ring, expected state, expected stale.
  task automatic check_estimator_vectors();
    int           file;
    int           count;
    int           mismatches;
    int           base;
    config_t      vector_cfg;
    logic [9:0]   conn;
    logic [127:0] state;
    logic [127:0] expected;
    logic [127:0] result;
    bit           stale;
    longint       issue;
    longint       last_issue [CONNECTIONS];
    logic [127:0] last_result [CONNECTIONS];
    file = $fopen("tests/cases/estimator_vectors.hex", "r");
    if (file == 0) begin
      fail("tests/cases/estimator_vectors.hex is missing, the estimator self-check cannot run");
      return;
    end
    $fclose(file);
    for (int i = 0; i < VECTOR_WORDS; i++) begin
      vector_words[i] = '1;
    end
    for (int c = 0; c < CONNECTIONS; c++) begin
      last_issue[c] = NEVER;
    end
    $readmemh("tests/cases/estimator_vectors.hex", vector_words);
    count      = 0;
    mismatches = 0;
    for (base = 0; base + VECTOR_FIELDS <= VECTOR_WORDS && vector_words[base] <= 255; base += VECTOR_FIELDS) begin
      conn                   = vector_words[base + 1][9:0];
      issue                  = longint'(vector_words[base + 4][31:0]);
      vector_cfg.tick_shift  = int'(vector_words[base + 5][3:0]);
      vector_cfg.mss         = 1024;
      for (int g = 0; g < 4; g++) begin
        vector_cfg.gain_inv[g] = vector_words[base + 6 + g][7:0];
      end
      vector_cfg.cwnd_gain   = vector_words[base + 10][7:0];
      vector_cfg.mrtt_window = vector_words[base + 11][7:0];
      vector_cfg.init_gap    = vector_words[base + 12][19:0];
      vector_cfg.init_cwnd   = vector_words[base + 13][10:0];
      expected               = vector_words[base + 16][127:0];

      // Requests of one connection closer than the latency plus two form a chain
      state = vector_words[base + 14][127:0];
      if (issue - last_issue[conn] < 10) begin
        state = last_result[conn];
      end
      result = estimate(state, vector_words[base + 15], vector_words[base + 2][15:0], vector_words[base + 3][23:0],
                        vector_cfg, stale);
      last_issue[conn]  = issue;
      last_result[conn] = expected;
      count++;
      if (result != expected || stale != vector_words[base + 17][0]) begin
        mismatches++;
        if (mismatches <= 5) begin
          fail($sformatf("estimator vector %0d: state %032h stale %0d, expected %032h stale %0d", count, result,
                         stale, expected, vector_words[base + 17][0]));
        end
      end
    end
    if (count == 0) begin
      fail("no estimator vectors read");
    end
    $display("estimator vectors: %0d checked, %0d mismatches", count, mismatches);
  endtask

  // Power virus and throughput
  task automatic run_workload();
    longint window_from;
    longint window_cycles;
    real    start_ns;
    real    end_ns;
    logic [31:0] value;
    initial_reset(16, 8, 16);

    // Gain of one keeps the gap at the round trip, so each connection asks for one segment in about
    // 900 cycles and the 1,024 together ask for slightly more than one release per cycle.
    for (int i = 0; i < 4; i++) begin
      configure(ADDR_GAIN_INV0 + 12'(4 * i), 32'd64);
    end
    configure(ADDR_INIT_GAP, 32'h40380);
    configure(ADDR_INIT_CWND, 32'd64);
    ack_auto       = 1'b1;
    ack_interleave = 1'b1;
    wake_slack     = 3000;
    for (int c = 0; c < CONNECTIONS; c++) begin
      set_rtt(c, 896);
    end

    // Connections join one every two cycles, so that their first sends are already spread
    for (int c = 0; c < CONNECTIONS; c++) begin
      post(c, 12 * 1024 + int'($urandom_range(1023)));
      repeat (2) @(posedge clk);
    end
    post_auto         = 1'b1;
    post_auto_percent = 25;
    post_auto_min     = 3072;
    post_auto_max     = 5120;
    post_auto_cap     = 16384;
    while (post_manual.size() > 0) begin
      @(posedge clk);
    end
    repeat (4000) @(posedge clk);

    // Steady window
    @(negedge clk);
    window_open         = 1'b1;
    window_from         = cycle;
    window_acks         = 0;
    window_descs        = 0;
    window_stale        = 0;
    window_desc_idle    = 0;
    window_ack_closed   = 0;
    window_req_closed   = 0;
    window_idle_overdue = 0;
    first_idle_overdue  = -1;
    overdue_below       = CONNECTIONS;
    start_ns            = $realtime + period_ns / 2.0;
    repeat (4096) begin
      @(negedge clk);
    end
    window_open   = 1'b0;
    overdue_below = 0;
    window_cycles = cycle - window_from;
    end_ns        = $realtime + period_ns / 2.0;
    $display("window: %0d cycles, %0d ACKs of which %0d duplicate, %0d descriptors", window_cycles, window_acks,
             window_stale, window_descs);
    $display("window: m_desc_tvalid low %0d, s_ack_tready low %0d, s_req_tready low %0d cycles", window_desc_idle,
             window_ack_closed, window_req_closed);
    $display("window: m_desc_tvalid low with a connection overdue in %0d cycles, first at now %0d",
             window_idle_overdue, first_idle_overdue < 0 ? -1 : first_idle_overdue - anchor);
    $display("FIGURE ack_per_kcycle %0d", window_acks * 1000 / window_cycles);
    $display("FIGURE release_per_kcycle %0d", window_descs * 1000 / window_cycles);
    $display("FIGURE window_start_ns %0.3f", start_ns);
    $display("FIGURE window_end_ns %0.3f", end_ns);

    // Counters once the sources are quiet
    ack_auto = 1'b0;
    stop_sources();
    check_counters(1'b0);
    axil_read(ADDR_DEFER, value);
    $display("deferrals %0d", value);
    axil_read(ADDR_EARLY_POP, value);
    $display("early pops %0d", value);
    axil_read(ADDR_PARK, value);
    $display("parked %0d", value);
  endtask

  // Core reset alone
  task automatic run_reset_core();
    logic [31:0] value;
    logic [19:0] written;
    initial_reset(16, 8, 16);
    ack_auto      = 1'b1;
    post_auto     = 1'b1;
    post_auto_min = 1;
    post_auto_max = 3000;
    post_auto_cap = 8192;
    for (int c = 0; c < 64; c++) begin
      set_rtt(c, 50 + c);
      post(c, 6000 + c);
    end
    repeat (1200 + $urandom_range(300)) @(posedge clk);

    // Mid-traffic, with a read in flight
    fork
      begin
        axil_read(ADDR_ID, value);
        if (value != ID_VALUE && value != 32'd0) begin
          fail($sformatf("read in flight across a core reset returned %08h", value));
        end
      end
      begin
        repeat (2) @(posedge lite_clk);
        core_reset(4);
      end
    join
    wait_core_ready();
    expect_register(ADDR_ID, ID_VALUE, "ID after core reset");
    expect_register(ADDR_STATUS, 32'h1, "STATUS after core reset");
    repeat (1200 + $urandom_range(300)) @(posedge clk);
    core_reset(4 + $urandom_range(3));
    wait_core_ready();
    repeat (600) @(posedge clk);
    stop_sources();
    drain(20000);
    check_counters(1'b1);

    // Core reset in each cycle of a register write
    for (int k = 0; k < 8; k++) begin
      written = 20'h3A5C3 ^ 20'(k);
      fork
        axil_write(ADDR_INIT_GAP, 32'(written));
        begin
          @(posedge lite_clk);
          repeat (k) @(posedge lite_clk);
          core_reset(4);
        end
      join
      wait_core_ready();
      axil_read(ADDR_INIT_GAP, value);
      if (value != 32'h40040 && value != 32'(written)) begin
        fail($sformatf("INIT_GAP reads %05h after a core reset %0d cycles into its write", value, k));
      end
      cfg.init_gap = value[19:0];
    end
    expect_register(ADDR_TICK_SHIFT, 32'd4, "TICK_SHIFT after core reset");
    expect_register(ADDR_MSS, 32'd1024, "MSS after core reset");
    read_across_reset_phase();
    park_all_phase();

    // Load (b) of the paced backlog with its first posts 23 cycles after the configuration
    paced_backlog_phase("b23", 894, 1'b0, 6000, 20000, 2, 23);
  endtask

  // Every outer-timer entry of every bank takes a connection twice. A gain of one keeps the gap at
  // the round trip of 1,600 cycles, beyond the horizon, so the second and third sends of each
  // connection are parked and the sends after them come from wakes. The 1,024 connections then ask
  // for 0.64 releases per cycle, well below the rated load, so no send waits for the calendar.
  task automatic park_all_phase();
    logic [31:0] parks_before;
    logic [31:0] early_before;
    logic [31:0] parks;
    logic [31:0] early;
    first_access_enable = 1'b0;
    core_reset(4);
    wait_core_ready();
    first_access_enable = 1'b1;
    for (int i = 0; i < 4; i++) begin
      configure(ADDR_GAIN_INV0 + 12'(4 * i), 32'd64);
    end
    configure(ADDR_CWND_GAIN, 32'd255);
    axil_read(ADDR_PARK, parks_before);
    axil_read(ADDR_EARLY_POP, early_before);
    ack_auto      = 1'b1;
    post_auto     = 1'b0;
    park_watch    = 1'b1;
    park_checked  = 0;
    park_late_max = 0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      set_rtt(c, 1600);
    end
    for (int c = 0; c < CONNECTIONS; c++) begin
      post(c, 4 * 1024);
      repeat (2) @(posedge clk);
    end
    drain(12000);
    park_watch = 1'b0;
    axil_read(ADDR_PARK, parks);
    axil_read(ADDR_EARLY_POP, early);
    $display("park all: %0d parks, %0d early pops, %0d woken sends, at most %0d cycles after the due time",
             parks - parks_before, early - early_before, park_checked, park_late_max);
    if (parks - parks_before < 32'(2 * CONNECTIONS) || park_checked < 2 * CONNECTIONS) begin
      fail($sformatf("park all: %0d parks and %0d sends after a park, expected at least %0d of each",
                     parks - parks_before, park_checked, 2 * CONNECTIONS));
    end
    if (early != early_before) begin
      fail($sformatf("park all: %0d pops before the due time with no backlog", early - early_before));
    end
  endtask

  // Read presented in the first lite cycle after the reset ends
  task automatic lite_release_with_read();
    int waited;
    @(posedge lite_clk);
    lite_rst_n     <= 1'b1;
    s_axil_araddr  <= ADDR_ID;
    s_axil_arvalid <= 1'b1;
    s_axil_rready  <= 1'b1;
    waited = 0;
    do begin
      @(posedge lite_clk);
      waited++;
    end while (!(s_axil_arvalid && s_axil_arready) && waited < 2000);
    s_axil_arvalid <= 1'b0;
    while (!s_axil_rvalid && waited < 2000) begin
      @(posedge lite_clk);
      waited++;
    end
    if (waited >= 2000 || s_axil_rdata != ID_VALUE || s_axil_rresp != 2'b00) begin
      fail($sformatf("first read after lite reset: data %08h response %0d", s_axil_rdata, s_axil_rresp));
    end
    @(posedge lite_clk);
    s_axil_rready <= 1'b0;
  endtask

  task automatic lite_reset_then_read(input int length);
    @(posedge lite_clk);
    lite_rst_n <= 1'b0;
    repeat (length - 1) @(posedge lite_clk);
    lite_release_with_read();
  endtask

  // Lite reset alone
  task automatic run_reset_lite();
    logic [31:0] value;
    logic [19:0] previous;
    logic [19:0] written;
    bit          responded;
    bit          address_done;
    bit          data_done;
    initial_reset(16, 8, 16);
    ack_auto            = 1'b1;
    ack_fill_duplicates = 1'b1;
    post_auto           = 1'b1;
    post_auto_min       = 1;
    post_auto_max       = 3000;
    post_auto_cap       = 8192;
    for (int c = 0; c < 64; c++) begin
      set_rtt(c, 40 + 2 * c);
      post(c, 5000 + c);
    end

    // Mid-traffic, estimators keep their gains
    repeat (800) @(posedge clk);
    lite_reset_then_read(4);
    repeat (800) @(posedge clk);
    lite_reset_then_read(5);
    repeat (400) @(posedge clk);
    stop_sources();

    // Lite reset in each cycle of a write
    previous = cfg.init_gap;
    for (int k = 0; k < 10; k++) begin
      written      = (k % 2 == 0) ? 20'h3A5C3 : 20'h40040;
      responded    = 1'b0;
      address_done = 1'b0;
      data_done    = 1'b0;
      fork
        begin
          @(posedge lite_clk);
          s_axil_awaddr  <= ADDR_INIT_GAP;
          s_axil_awvalid <= 1'b1;
          s_axil_wdata   <= 32'(written);
          s_axil_wstrb   <= 4'hF;
          s_axil_wvalid  <= 1'b1;
          s_axil_bready  <= 1'b1;
          for (int t = 0; t < 40 && !responded; t++) begin
            @(posedge lite_clk);
            if (!lite_rst_n) begin
              break;
            end
            if (s_axil_awvalid && s_axil_awready) begin
              address_done = 1'b1;
              s_axil_awvalid <= 1'b0;
            end
            if (s_axil_wvalid && s_axil_wready) begin
              data_done = 1'b1;
              s_axil_wvalid <= 1'b0;
            end
            if (s_axil_bvalid && s_axil_bready) begin
              responded = 1'b1;
            end
          end
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid  <= 1'b0;
          s_axil_bready  <= 1'b0;
        end
        begin
          @(posedge lite_clk);
          repeat (k) @(posedge lite_clk);
          lite_rst_n <= 1'b0;
          repeat (4) @(posedge lite_clk);
          lite_rst_n <= 1'b1;
        end
      join
      repeat (8) @(posedge lite_clk);
      axil_read(ADDR_INIT_GAP, value);
      if (value != 32'(previous) && value != 32'(written)) begin
        fail($sformatf("INIT_GAP reads %05h after a lite reset %0d cycles into its write of %05h over %05h", value,
                       k, written, previous));
      end
      if (responded && value != 32'(written)) begin
        fail($sformatf("INIT_GAP write answered before a lite reset %0d cycles in was lost", k));
      end
      previous     = value[19:0];
      cfg.init_gap = value[19:0];
    end

    // Traffic again, then the counters
    ack_auto  = 1'b1;
    post_auto = 1'b1;
    repeat (800) @(posedge clk);
    drain(20000);
    check_counters(1'b1);

    // Calendar backlog at a little more than one release asked per cycle, with the rates taken over
    // 20,000 cycles. The first posts start one cycle after the configuration (see paced_backlog_phase).
    paced_backlog_phase("b", 894, 1'b0, 6000, 20000, 2, 1);
  endtask

  // Resets together at minimum length
  task automatic run_reset_all();
    initial_reset(4, 4, 4);
    tap_idle();
    expect_idcode("after the first reset");
    ack_auto      = 1'b1;
    post_auto     = 1'b1;
    post_auto_min = 1;
    post_auto_max = 3000;
    post_auto_cap = 8192;
    for (int c = 0; c < 64; c++) begin
      set_rtt(c, 30 + 3 * c);
      post(c, 7000 + c);
    end
    repeat (1300 + $urandom_range(300)) @(posedge clk);

    // All three together
    @(posedge lite_clk);
    rst_n       <= 1'b0;
    lite_rst_n  <= 1'b0;
    jtag_trst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n       <= 1'b1;
    jtag_trst_n <= 1'b1;
    repeat (3) @(posedge clk);
    lite_release_with_read();
    tap_idle();
    expect_idcode("after the common reset");
    wait_core_ready();
    repeat (1200) @(posedge clk);

    // TAP reset alone under traffic
    jtag_reset(4);
    tap_idle();
    expect_idcode("after a TAP reset");
    load_instruction(4'hF);
    jtag_reset(4);
    tap_idle();
    expect_idcode("after a TAP reset from BYPASS");
    repeat (400) @(posedge clk);
    drain(20000);
    check_counters(1'b1);
    test_mode_phase();
  endtask

  // Same-connection collisions
  task automatic run_collide();
    initial_reset(16, 8, 16);
    ack_auto           = 1'b1;
    ack_double_percent = 25;
    post_auto          = 1'b1;
    post_auto_percent  = 12;
    post_auto_min      = 1;
    post_auto_max      = 3000;
    post_auto_cap      = 16384;
    desc_ready_mode    = READY_RANDOM;
    desc_ready_percent = 85;
    wake_slack         = 1500;
    for (int c = 0; c < 8; c++) begin
      set_rtt(c, 18 + 3 * c);
      post(c, 2048 + c);
    end
    for (int burst = 0; burst < 12; burst++) begin
      repeat (600) @(posedge clk);
      ack_hold = 1'b1;
      repeat (120 + $urandom_range(80)) @(posedge clk);
      ack_hold = 1'b0;
    end
    drain(20000);
    check_counters(1'b1);
    long_stall_phase();

    // Load (b) of the paced backlog with its first posts three cycles after the configuration
    paced_backlog_phase("b3", 894, 1'b0, 6000, 20000, 2, 3);
  endtask

  // The descriptor port is held for close to three calendar turns while only a few slots are
  // occupied, so once it opens the calendar base has more than 1,023 slots of lag to make up
  // with nothing to find
  task automatic long_stall_phase();
    desc_ready_mode    = READY_ALWAYS;
    ack_double_percent = 0;
    for (int c = 0; c < 10; c++) begin
      set_rtt(100 + c, 20 + 5 * c);
      post(100 + c, 30000 + 3 * c);
    end
    repeat (800) @(posedge clk);
    desc_ready_mode = READY_LOW;
    repeat (2800) @(posedge clk);
    desc_ready_mode = READY_ALWAYS;
    drain(30000);
    check_counters(1'b1);
  endtask

  // Posts in every free cycle of a bank must not keep its write buffers from draining, so every
  // ACK at one in two cycles still takes effect and no post is lost
  task automatic busy_bank_phase();
    longint acks_before;
    longint stale_before;
    longint posts_before;
    longint descs_before;
    longint low_before;
    longint acks;
    longint fresh;
    longint posts;
    int     waited;
    for (int i = 0; i < 32; i++) begin
      set_rtt(4 * i, 24 + i);
      post(4 * i, 65536);
    end
    waited = 0;
    while ((post_manual.size() > 0 || s_req_tvalid) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end

    // Posts may wait for the whole phase, since they read only when both write buffers are empty
    ack_spacing         = 2;
    source_bank         = 0;
    ack_fill_duplicates = 1'b1;
    post_auto           = 1'b1;
    post_auto_percent   = 100;
    post_auto_min       = 1;
    post_auto_max       = 200;
    post_auto_cap       = 262144;
    wake_slack          = 4000;

    // Flood
    acks_before  = ack_accepted;
    stale_before = stale_acks;
    posts_before = post_accepted;
    descs_before = desc_accepted;
    low_before   = ack_ready_low_cycles;
    repeat (4000) @(posedge clk);
    acks  = ack_accepted - acks_before;
    fresh = acks - (stale_acks - stale_before);
    posts = post_accepted - posts_before;
    $display("busy bank: %0d ACKs (%0d new data), %0d posts, %0d descriptors in 4000 cycles, s_ack_tready low %0d",
             acks, fresh, posts, desc_accepted - descs_before, ack_ready_low_cycles - low_before);
    if (acks < 1900) begin
      fail($sformatf("busy bank: %0d ACKs in 4000 cycles, expected one in two cycles", acks));
    end
    ack_spacing = 1;
    source_bank = -1;
    drain(40000);
    check_counters(1'b1);
  endtask

  // Seven connections of bank 0 due in consecutive slots, one connection each, with no ACKs while
  // they are released. The calendar takes the slot from the due time, which the bench sets through
  // the gap. Each connection sends one segment, and the ACK of that segment is timed, with a gain
  // of its own, so that the new gap puts the next send in the planned slot.
  task automatic same_bank_slots_phase();
    localparam int RUN = 7;
    int     conns [RUN];
    longint due [RUN];
    longint seen [$];
    longint target;
    longint wanted;
    longint lead;
    longint found_cycle;
    int     found_gain;
    int     found_phase;
    int     estimate_gain;
    int     phase;
    int     waited;
    int     sent;
    int     run;
    int     longest;
    int     shortest_pause;
    longint span;
    longint descs_before;
    string  pattern;

    quiet_core_reset();
    configure(ADDR_TICK_SHIFT, 32'd0);
    ack_auto = 1'b0;

    // First segment of each
    for (int k = 0; k < RUN; k++) begin
      conns[k] = 4 * k;
      post(conns[k], 2048);
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      sent = 0;
      for (int k = 0; k < RUN; k++) begin
        sent += int'(next_seq[conns[k]] == 1);
      end
    end while (sent < RUN && waited < 1000);
    if (sent < RUN) begin
      fail($sformatf("same bank: %0d of %0d first segments sent", sent, RUN));
    end

    // Round trips of 200 cycles and more keep the gain needed below 4
    repeat (200) @(posedge clk);

    // Timed ACKs, one slot each
    target = cycle - anchor + 940;
    for (int k = 0; k < RUN; k++) begin
      found_cycle = -1;
      for (longint at_cycle = cycle + 80; at_cycle < cycle + 400 && found_cycle < 0; at_cycle++) begin
        lead = target + k - (at_cycle - anchor);
        if (lead < 48 || lead > 900) begin
          continue;
        end
        wanted        = target + k - send_now(conns[k]);
        estimate_gain = int'((128 * wanted) / (planned_due(conns[k], at_cycle, 128, phase) - send_now(conns[k])));
        for (int gain = estimate_gain - 3; gain <= estimate_gain + 3 && found_cycle < 0; gain++) begin
          if (gain >= 16 && gain <= 255 && planned_due(conns[k], at_cycle, gain, phase) == target + k) begin
            found_cycle = at_cycle;
            found_gain  = gain;
            found_phase = phase;
          end
        end
      end
      if (found_cycle < 0) begin
        fail($sformatf("same bank: no ACK time and gain put conn %0d into slot %0d", conns[k], target + k));
        continue;
      end
      configure(ADDR_GAIN_INV0 + 12'(4 * found_phase), 32'(found_gain));
      ack_at_cycle(conns[k], 16'd1, found_cycle);

      // The gain is sampled in estimator stage 5
      repeat (24) @(posedge clk);
      due[k] = send_now(conns[k]) + gap_cycles(state_gap(ack_last(conns[k]).state));
      if (ack_last(conns[k]).h != found_cycle || due[k] != target + k) begin
        fail($sformatf("same bank: conn %0d ACK at cycle %0d due %0d, planned cycle %0d due %0d", conns[k],
                       ack_last(conns[k]).h, due[k], found_cycle, target + k));
      end
    end

    // Release of the seven slots
    descs_before = desc_accepted;
    while (cycle - anchor < target + RUN + 48) begin
      @(posedge clk);
    end
    for (int k = 0; k < RUN; k++) begin
      if (next_seq[conns[k]] != 2) begin
        fail($sformatf("same bank: conn %0d not sent from slot %0d", conns[k], target + k));
      end else begin
        seen.push_back(last_desc_cycle[conns[k]]);
      end
    end
    if (desc_accepted - descs_before != RUN) begin
      fail($sformatf("same bank: %0d descriptors in the stretch, expected %0d", desc_accepted - descs_before, RUN));
    end

    // Every release here sends, and with m_desc_tready high each descriptor leaves a fixed number of
    // cycles after its read, so the handshake cycles have the spacing of the release reads.
    seen.sort();
    pattern        = "";
    run            = 0;
    longest        = 0;
    shortest_pause = 1000;
    for (int i = 0; i < seen.size(); i++) begin
      if (i > 0 && seen[i] != seen[i - 1] + 1) begin
        if (run == 4 && seen[i] - seen[i - 1] - 1 < shortest_pause) begin
          shortest_pause = int'(seen[i] - seen[i - 1] - 1);
        end
        if (run == 4 && seen[i] - seen[i - 1] - 1 < 3) begin
          fail($sformatf("same bank: release read %0d cycles after a run of four", seen[i] - seen[i - 1]));
        end
        for (longint c = seen[i - 1] + 1; c < seen[i]; c++) begin
          pattern = {pattern, "0"};
        end
        run = 0;
      end
      pattern = {pattern, "1"};
      run++;
      longest = run > longest ? run : longest;
    end
    span = seen.size() > 0 ? seen[seen.size() - 1] - seen[0] + 1 : 0;
    $display("same bank: slots %0d to %0d hold one connection of bank 0 each, release reads %s",
             target, target + RUN - 1, pattern);
    $display("same bank: %0d release reads in %0d cycles (%0d per 1000 cycles), longest run %0d, pause after four %0d",
             seen.size(), span, span > 0 ? 1000 * seen.size() / span : 0, longest,
             shortest_pause == 1000 ? -1 : shortest_pause);
    if (longest > 4) begin
      fail($sformatf("same bank: %0d release reads back to back, at most 4 expected", longest));
    end
    check_counters(1'b1);
  endtask

  // ACKs all to one bank
  task automatic run_unspread();
    initial_reset(16, 8, 16);
    ack_auto            = 1'b1;
    ack_fill_duplicates = 1'b1;
    post_auto           = 1'b1;
    post_auto_percent   = 30;
    post_auto_min       = 512;
    post_auto_max       = 4096;
    post_auto_cap       = 16384;
    wake_slack          = 4000;
    for (int i = 0; i < 32; i++) begin
      set_rtt(4 * i, 40);
      post(4 * i, 4096 + i);
    end
    repeat (5000) @(posedge clk);
    $display("s_ack_tready low in %0d cycles", ack_ready_low_cycles);
    if (ack_ready_low_cycles == 0) begin
      fail("ACKs to one bank never saw s_ack_tready low");
    end
    drain(20000);
    check_counters(1'b1);
    busy_bank_phase();
    same_bank_slots_phase();

    // Load (b) of the paced backlog with its first posts seven cycles after the configuration
    paced_backlog_phase("b7", 894, 1'b0, 6000, 20000, 2, 7);
  endtask

  // Descriptor port held for more than a calendar turn
  task automatic run_stall();
    int     owed [$];
    longint stall_end;
    longint inflight;
    longint gap;
    int     window;
    logic [127:0] state;
    int     seen [CONNECTIONS];
    int     late;
    logic [31:0] value;
    initial_reset(16, 8, 16);
    configure(ADDR_TICK_SHIFT, 32'd0);
    ack_auto   = 1'b1;
    wake_slack = 1200;
    for (int c = 0; c < 128; c++) begin
      set_rtt(c, 40 + 4 * c);
      post(c, 10 * 1024 + c);
    end
    repeat (2500) @(posedge clk);

    // Stall
    desc_ready_mode = READY_LOW;
    repeat (1200) @(posedge clk);
    desc_ready_mode = READY_ALWAYS;
    stall_end       = cycle;
    repeat (16) @(posedge clk);

    // Overdue connections with data and an open window
    foreach (active_list[i]) begin
      automatic int c = active_list[i];
      state    = ack_last(c).state;
      inflight = longint'(16'(16'(next_seq[c]) - state_ack_seq(state)));
      window   = state_cwnd(state) == 0 ? 1 : int'(state_cwnd(state));
      gap      = gap_cycles(state_gap(state));
      if (gap_cycles(last_gap[c]) > gap) begin
        gap = gap_cycles(last_gap[c]);
      end
      seen[c] = int'(next_seq[c]);
      if (posted_bytes[c] > sent_bytes[c] && (inflight == 0 || inflight < longint'(window))
          && ack_last(c).h < stall_end - 20 && last_desc_cycle[c] + gap < stall_end - 64
          && last_desc_cycle[c] < stall_end) begin
        owed.push_back(c);
      end
    end
    repeat (2 * owed.size() + 96) @(posedge clk);
    late = 0;
    foreach (owed[i]) begin
      if (int'(next_seq[owed[i]]) == seen[owed[i]]) begin
        late++;
        if (late <= 8) begin
          fail($sformatf("conn %0d overdue at the end of the stall not released within %0d cycles", owed[i],
                         2 * owed.size() + 112));
        end
      end
    end
    $display("stall: %0d overdue connections, %0d late", owed.size(), late);
    if (owed.size() < 16) begin
      fail($sformatf("stall left only %0d overdue connections", owed.size()));
    end
    drain(30000);
    check_counters(1'b1);
    axil_read(ADDR_PARK, value);
    $display("parked %0d", value);

    core_reset(4);
    wait_core_ready();
    mixed_gap_phase();
    backlog_phase();
    surge_phase();
  endtask

  // Slow connections popped early at every pass of the horizon would use up the release bandwidth
  // of fast ones. The gain of 1/4 turns round trips of about 28 and 5,000 cycles into gaps of about
  // 111 and 20,000 cycles.
  task automatic mixed_gap_phase();
    longint window_from;
    longint window_cycles;
    longint slow_descs;
    logic [31:0] parks_before;
    logic [31:0] early_before;
    logic [31:0] parks;
    logic [31:0] early;
    configure(ADDR_TICK_SHIFT, 32'd0);
    for (int i = 0; i < 4; i++) begin
      configure(ADDR_GAIN_INV0 + 12'(4 * i), 32'd255);
    end
    ack_auto   = 1'b1;
    wake_slack = 1500;
    fast_below = 100;
    for (int c = 0; c < fast_below; c++) begin
      set_rtt(c, 24);
      post(c, 400000);
    end
    for (int c = fast_below; c < 1000; c++) begin
      set_rtt(c, 5000);
    end

    // Slow connections start spread over one of their gaps
    fork
      for (int c = fast_below; c < 1000; c++) begin
        post(c, 4096);
        repeat (22) @(posedge clk);
      end
    join_none
    repeat (12000) @(posedge clk);
    axil_read(ADDR_PARK, parks_before);
    axil_read(ADDR_EARLY_POP, early_before);

    // Window
    @(negedge clk);
    window_open         = 1'b1;
    window_from         = cycle;
    window_descs        = 0;
    window_fast         = 0;
    window_fast_gap     = 0;
    window_desc_idle    = 0;
    window_ack_closed   = 0;
    window_idle_overdue = 0;
    first_idle_overdue  = -1;
    overdue_below       = fast_below;
    repeat (20000) @(negedge clk);
    overdue_below = 0;
    window_open   = 1'b0;
    window_cycles = cycle - window_from;
    slow_descs    = window_descs - window_fast;
    axil_read(ADDR_PARK, parks);
    axil_read(ADDR_EARLY_POP, early);
    $display("mixed gaps: %0d fast descriptors in %0d cycles, %0d per kcycle against 901, mean gap %0d", window_fast,
             window_cycles, window_fast * 1000 / window_cycles, window_fast_gap / (window_fast > 0 ? window_fast : 1));
    $display("mixed gaps: %0d slow descriptors, %0d parks and %0d early pops in the window", slow_descs,
             parks - parks_before, early - early_before);
    $display("mixed gaps: m_desc_tvalid low in %0d cycles, %0d with a fast connection overdue, first at now %0d",
             window_desc_idle, window_idle_overdue, first_idle_overdue < 0 ? -1 : first_idle_overdue - anchor);
    $display("mixed gaps: s_ack_tready low in %0d cycles", window_ack_closed);
    if (window_fast * 111 < 90 * window_cycles) begin
      fail($sformatf("fast connections sent %0d descriptors in %0d cycles, below 90%% of 100 per 111 cycles",
                     window_fast, window_cycles));
    end
    if (slow_descs < 600) begin
      fail($sformatf("slow connections sent only %0d descriptors in the window", slow_descs));
    end
    fast_below = 0;
    ack_auto   = 1'b0;
    stop_sources();
    check_counters(1'b0);
  endtask

  // Smallest window gain with lost ACKs
  task automatic run_smallgain();
    initial_reset(16, 8, 16);
    configure(ADDR_CWND_GAIN, 32'd1);
    ack_auto         = 1'b1;
    ack_drop_percent = 30;
    ack_late_delay   = 300;
    wake_slack       = 400;
    for (int c = 0; c < 16; c++) begin
      set_rtt(c, 60 + 10 * c);
      post(c, 20 * 1024 + 3 * c);
    end
    drain(40000);
    check_counters(1'b1);
    if (max_cwnd_seen > 1) begin
      fail($sformatf("window reached %0d with the smallest gain", max_cwnd_seen));
    end
    zero_gain_phase();

    // Calendar backlog at two releases asked per cycle
    paced_backlog_phase("a", 494, 1'b0, 6000, 20000, 1);
  endtask

  // Gains of zero give the one-cycle gap and a window of one segment
  task automatic zero_gain_phase();
    int minimum;
    configure(ADDR_CWND_GAIN, 32'd0);
    for (int i = 0; i < 4; i++) begin
      configure(ADDR_GAIN_INV0 + 12'(4 * i), 32'd0);
    end
    ack_drop_percent = 0;
    watch_cycle.delete();
    watch_gap.delete();
    watch_window.delete();
    watch_written.delete();
    watch_conn = 41;
    for (int c = 40; c < 48; c++) begin
      set_rtt(c, 30 + 7 * (c - 40));
      post(c, 6 * 1024 + c);
    end
    drain(20000);
    watch_conn = -1;
    check_counters(1'b1);
    minimum = 0;
    for (int i = 1; i < watch_gap.size(); i++) begin
      minimum += int'(watch_gap[i] == 20'h00010 && watch_window[i] == 11'd1);
    end
    $display("zero gains: %0d of %0d descriptors at gap 00010 and window 1", minimum, watch_gap.size());
    if (watch_gap.size() < 6 || minimum != watch_gap.size() - 1) begin
      fail($sformatf("zero gains: %0d of %0d descriptors after the first at gap 00010 and window 1", minimum,
                     watch_gap.size() - 1));
    end
    if (max_cwnd_seen > 1) begin
      fail($sformatf("window reached %0d with a window gain of zero", max_cwnd_seen));
    end
  endtask

  // Largest window, reached through a short round trip that is then lengthened
  task automatic run_wrap();
    int waited;
    initial_reset(16, 8, 16);
    configure(ADDR_MSS, 32'd64);
    configure(ADDR_CWND_GAIN, 32'd255);
    configure(ADDR_MRTT_WINDOW, 32'd0);
    for (int i = 0; i < 4; i++) begin
      configure(ADDR_GAIN_INV0 + 12'(4 * i), 32'd16);
    end
    ack_auto   = 1'b1;
    wake_slack = 1500;
    set_rtt(0, 300);
    set_rtt(9, 300);
    post(0, 1000000);
    post(9, 20000);
    repeat (2500) @(posedge clk);
    set_rtt(0, 6200);

    // Open the window
    waited = 0;
    while (max_cwnd_seen < 2047 && waited < 14000) begin
      repeat (100) @(posedge clk);
      waited += 100;
    end
    $display("wrap: window %0d after %0d cycles", max_cwnd_seen, waited);

    // Fill it
    ack_hold = 1'b1;
    waited   = 0;
    while (max_inflight_seen < 2046 && waited < 32000) begin
      repeat (100) @(posedge clk);
      waited += 100;
    end
    repeat (200) @(posedge clk);
    ack_hold = 1'b0;
    $display("wrap: %0d in flight before a send, conn 0 at segment %0d", max_inflight_seen, next_seq[0]);
    repeat (2000) @(posedge clk);
    if (max_cwnd_seen != 2047 || max_inflight_seen != 2046) begin
      fail($sformatf("largest window not exercised (window %0d, in flight %0d)", max_cwnd_seen, max_inflight_seen));
    end
    mid_window_phase();
    ack_auto = 1'b0;
    stop_sources();
    check_counters(1'b0);
  endtask

  // The window gain is lowered so that the window of connection 0 falls to about 1,536 segments,
  // the range just below the clamp
  task automatic mid_window_phase();
    logic [127:0] state;
    logic [15:0]  bandwidth;
    longint       product;
    longint       gain;
    int           exponent;
    int           waited;
    int           found;
    state     = ack_last(0).state;
    bandwidth = state[55:40];
    if (state[71:56] > bandwidth) begin
      bandwidth = state[71:56];
    end
    if (state[87:72] > bandwidth) begin
      bandwidth = state[87:72];
    end
    exponent = int'(state[92:88]);
    product  = longint'(state[31:16]) * longint'(bandwidth);
    gain     = product == 0 ? 255 : (longint'(1536) << (37 - exponent)) / product;
    gain     = gain < 1 ? 1 : gain > 255 ? 255 : gain;
    configure(ADDR_CWND_GAIN, 32'(gain));
    watch_cycle.delete();
    watch_gap.delete();
    watch_window.delete();
    watch_written.delete();
    watch_conn = 0;
    waited     = 0;
    found      = -1;
    while (found < 0 && waited < 20000) begin
      repeat (100) @(posedge clk);
      waited += 100;
      foreach (watch_window[i]) begin
        if (found < 0 && watch_window[i] >= 11'd1024 && watch_window[i] < 11'd2047) begin
          found = i;
        end
      end
    end
    watch_conn = -1;
    $display("mid window: window gain %0d, window %0d after %0d cycles", gain,
             found < 0 ? -1 : int'(watch_window[found]), waited);
    if (found < 0) begin
      fail($sformatf("mid window: no descriptor with a window of 1,024 to 2,046 within %0d cycles", waited));
    end
  endtask

  // Memory BIST through the TAP
  task automatic run_bist();
    string       fault;
    string       entry;
    int          start;
    int          index;
    int          address;
    int          bit_index;
    int          value;
    bit          planted [12];
    int          fault_address [12];
    int          fault_value [12];
    logic [63:0] status;
    logic [63:0] result;
    logic [11:0] expected_fail;
    int          polls;
    logic [31:0] value_read;

    // Planted cells, one entry per SRAM
    expected_fail = '0;
    planted       = '{default: 1'b0};
    if ($value$plusargs("sram_fault=%s", fault)) begin
      start = 0;
      for (int i = 0; i <= fault.len(); i++) begin
        if (i == fault.len() || fault[i] == ",") begin
          entry = fault.substr(start, i - 1);
          start = i + 1;
          if ($sscanf(entry, "%d:%d:%d:%d", index, address, bit_index, value) != 4 || index < 0 || index > 11) begin
            fail($sformatf("cannot read +sram_fault entry %s", entry));
          end else begin
            planted[index]       = 1'b1;
            fault_address[index] = address;
            fault_value[index]   = value;
            expected_fail[index] = 1'b1;
          end
        end
      end
    end
    test_mode = 1'b1;
    scan_en   = 1'b0;
    initial_reset(16, 8, 16);
    tap_reset();
    expect_idcode("in test mode");

    // Start and poll
    load_instruction(4'h8);
    dr_scan(64'h1, 2, status);
    repeat (40) @(posedge clk);
    axil_read(ADDR_STATUS, value_read);
    if (value_read[1] != 1'b1) begin
      fail($sformatf("STATUS %08h does not show BIST busy", value_read));
    end
    load_instruction(4'h9);
    polls = 0;
    do begin
      dr_scan(64'h0, 26, status);
      polls++;
    end while (!status[0] && polls < 60);
    if (!status[0] || status[1] || status[13:2] != expected_fail || status[25:14] != '0) begin
      fail($sformatf("BIST status %07h, expected done with fail bits %03h", status[25:0], expected_fail));
    end
    $display("BIST done after %0d polls, fail bits %03h", polls, status[13:2]);

    // Results of every memory at the fastest TCK. Each scan captures the result of the memory
    // selected by the scan before it, whose locator has had 300 cycles, and selects the next.
    jtag_half = 4;
    load_instruction(4'hA);
    dr_scan(64'd0, 32, result);
    for (int s = 0; s < 13; s++) begin
      repeat (300) @(posedge clk);
      dr_scan(64'(s + 1), 32, result);
      if (s == 12) begin
        if (result[3:0] != 4'd12 || result[6:4] != 3'd7 || result[31]) begin
          fail($sformatf("BIST result of select 12: select %0d element %0d valid %0d", result[3:0], result[6:4],
                         result[31]));
        end
      end else if (result[3:0] != 4'(s)) begin
        fail($sformatf("BIST result select %0d, expected %0d", result[3:0], s));
      end else if (planted[s]) begin
        if (result[6:4] != (fault_value[s] == 0 ? 3'd1 : 3'd0) || result[22:7] != bist_syndrome(fault_address[s])
            || result[30:23] != 8'(fault_address[s]) || !result[31]) begin
          fail($sformatf("BIST result of memory %0d: element %0d signature %04h position %0d valid %0d, expected %0d %04h %0d 1",
                         s, result[6:4], result[22:7], result[30:23], result[31], fault_value[s] == 0 ? 1 : 0,
                         bist_syndrome(fault_address[s]), fault_address[s]));
        end
      end else if (result[6:4] != 3'd7 || result[31]) begin
        fail($sformatf("BIST result of clean memory %0d: element %0d valid %0d", s, result[6:4], result[31]));
      end
    end

    // Select 15, the last code that names no memory, shows no failure
    dr_scan(64'd15, 32, result);
    repeat (300) @(posedge clk);
    dr_scan(64'd15, 32, result);
    if (result[3:0] != 4'd15 || result[6:4] != 3'd7 || result[31]) begin
      fail($sformatf("BIST result of select 15: select %0d element %0d valid %0d", result[3:0], result[6:4],
                     result[31]));
    end
    jtag_half = 8;

    // Abort by a TAP reset
    load_instruction(4'h8);
    dr_scan(64'h1, 2, status);
    repeat (300) @(posedge clk);
    jtag_reset(4);
    tap_idle();
    expect_idcode("after a TAP reset during BIST");
    load_instruction(4'h9);
    dr_scan(64'h0, 26, status);
    if (status[1]) begin
      fail("BIST still busy after a TAP reset");
    end
    axil_read(ADDR_STATUS, value_read);
    if (value_read[1]) begin
      fail($sformatf("STATUS %08h shows BIST busy after the abort", value_read));
    end

    // Start written during the sweep of a core reset, at the fastest TCK. The run must wait for
    // the sweep to end and then complete as before. The streams stay idle, as a run requires.
    first_access_enable = 1'b0;
    core_reset(4);
    jtag_half = 4;
    tap_idle();
    load_instruction(4'h8);
    dr_scan(64'h1, 2, status);
    jtag_half = 8;
    if (core_phase == CORE_RUN) begin
      fail("BIST start after a core reset came too late to fall within the sweep");
    end
    load_instruction(4'h9);
    polls = 0;
    do begin
      dr_scan(64'h0, 26, status);
      polls++;
    end while (!status[0] && polls < 60);
    if (!status[0] || status[1] || status[13:2] != expected_fail) begin
      fail($sformatf("BIST started in the sweep: status %07h, expected done with fail bits %03h", status[25:0],
                     expected_fail));
    end
    $display("BIST started in the sweep done after %0d polls, fail bits %03h", polls, status[13:2]);

    // Done is cleared by an abort, a TAP reset, a core reset and test_mode at 0, each applied
    // after a completed run has set it (interface, BIST status register, field done)
    bist_clear_abort();
    bist_run_to_done("before a TAP reset", expected_fail);
    jtag_reset(4);
    tap_idle();
    expect_bist_cleared("after a TAP reset");
    bist_run_to_done("before a core reset", expected_fail);
    quiet_core_reset();
    tap_idle();
    expect_bist_cleared("after a core reset");
    bist_run_to_done("before test_mode falls", expected_fail);
    @(posedge clk);
    test_mode <= 1'b0;
    repeat (8) @(posedge clk);
    expect_bist_cleared("while test_mode is 0");
    @(posedge clk);
    test_mode <= 1'b1;
    repeat (8) @(posedge clk);
    expect_bist_cleared("after test_mode returns to 1");
  endtask

  // A run started through BIST_CTRL and polled through BIST_STATUS until done
  task automatic bist_run_to_done(input string when, input logic [11:0] expected_fail);
    logic [63:0] status;
    int          polls;
    load_instruction(4'h8);
    dr_scan(64'h1, 2, status);
    load_instruction(4'h9);
    polls = 0;
    do begin
      dr_scan(64'h0, 26, status);
      polls++;
    end while (!status[0] && polls < 60);
    if (!status[0] || status[1] || status[13:2] != expected_fail) begin
      fail($sformatf("BIST run %s: status %07h, expected done with fail bits %03h", when, status[25:0],
                     expected_fail));
    end
  endtask

  // An abort written through BIST_CTRL to a run that has completed
  task automatic bist_clear_abort();
    logic [63:0] status;
    load_instruction(4'h9);
    dr_scan(64'h0, 26, status);
    if (!status[0]) begin
      fail($sformatf("BIST status %07h before the abort does not show done", status[25:0]));
    end
    load_instruction(4'h8);
    dr_scan(64'h2, 2, status);
    expect_bist_cleared("after an abort");
  endtask

  // BIST_STATUS shows neither done nor busy
  task automatic expect_bist_cleared(input string when);
    logic [63:0] status;
    load_instruction(4'h9);
    dr_scan(64'h0, 26, status);
    if (status[0] || status[1]) begin
      fail($sformatf("BIST status %07h %s: done %0d busy %0d, expected both 0", status[25:0], when, status[0],
                     status[1]));
    end
  endtask

  // Register file, counters and TAP
  task automatic run_regs();
    logic [31:0] value;
    logic [63:0] shifted;
    logic [3:0]  captured;
    logic [11:0] unmapped [5];
    initial_reset(16, 8, 16);

    // Reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_STATUS, 32'h1, "STATUS");
    expect_register(ADDR_TICK_SHIFT, 32'd4, "TICK_SHIFT");
    expect_register(ADDR_MSS, 32'd1024, "MSS");
    expect_register(ADDR_INIT_GAP, 32'h40040, "INIT_GAP");
    expect_register(ADDR_INIT_CWND, 32'd10, "INIT_CWND");
    expect_register(ADDR_MRTT_WINDOW, 32'd16, "MRTT_WINDOW");
    expect_register(ADDR_GAIN_INV0, 32'd51, "GAIN_INV0");
    expect_register(ADDR_GAIN_INV0 + 12'h4, 32'd85, "GAIN_INV1");
    expect_register(ADDR_GAIN_INV0 + 12'h8, 32'd64, "GAIN_INV2");
    expect_register(ADDR_GAIN_INV0 + 12'hC, 32'd64, "GAIN_INV3");
    expect_register(ADDR_CWND_GAIN, 32'd128, "CWND_GAIN");
    repeat (100) @(posedge clk);
    expect_register(ADDR_ACK_COUNT, 32'(ack_accepted), "ACK_COUNT");
    expect_register(ADDR_POST_COUNT, 32'd1, "POST_COUNT");
    expect_register(ADDR_DESC_COUNT, 32'd1, "DESC_COUNT");
    expect_register(ADDR_EARLY_POP, 32'd0, "EARLY_POP_COUNT");
    expect_register(ADDR_DEFER, 32'd0, "DEFER_COUNT");
    expect_register(ADDR_PARK, 32'd0, "PARK_COUNT");
    expect_register(ADDR_STALE_ACK, 32'(stale_acks), "STALE_ACK_COUNT");
    unmapped = '{12'h01C, 12'h034, 12'h11C, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'd0, "unmapped");
    end

    // Field widths
    axil_write(ADDR_TICK_SHIFT, 32'hFFFF_FFFF);
    expect_register(ADDR_TICK_SHIFT, 32'hF, "TICK_SHIFT all ones");
    axil_write(ADDR_MSS, 32'hFFFF_FFFF);
    expect_register(ADDR_MSS, 32'h3FFF, "MSS all ones");
    axil_write(ADDR_INIT_GAP, 32'hFFFF_FFFF);
    expect_register(ADDR_INIT_GAP, 32'hFFFFF, "INIT_GAP all ones");
    axil_write(ADDR_INIT_CWND, 32'hFFFF_FFFF);
    expect_register(ADDR_INIT_CWND, 32'h7FF, "INIT_CWND all ones");
    axil_write(ADDR_MRTT_WINDOW, 32'hFFFF_FFFF);
    expect_register(ADDR_MRTT_WINDOW, 32'hFF, "MRTT_WINDOW all ones");
    for (int i = 0; i < 4; i++) begin
      axil_write(ADDR_GAIN_INV0 + 12'(4 * i), 32'hFFFF_FF00 | 32'(i + 1));
      expect_register(ADDR_GAIN_INV0 + 12'(4 * i), 32'(i + 1), "GAIN_INV");
    end
    axil_write(ADDR_CWND_GAIN, 32'h1234_56A5);
    expect_register(ADDR_CWND_GAIN, 32'hA5, "CWND_GAIN");

    // Byte strobes
    axil_write(ADDR_MSS, 32'd1024);
    axil_write(ADDR_MSS, 32'hFFFF_FFFF, 4'b0010);
    expect_register(ADDR_MSS, 32'h3F00, "MSS byte 1 strobe");
    axil_write(ADDR_MSS, 32'h1234_5678, 4'b0001);
    expect_register(ADDR_MSS, 32'h3F78, "MSS byte 0 strobe");
    axil_write(ADDR_INIT_GAP, 32'h40040);
    axil_write(ADDR_INIT_GAP, 32'h00AB_0000, 4'b0100);
    expect_register(ADDR_INIT_GAP, 32'hB0040, "INIT_GAP byte 2 strobe");
    axil_write(ADDR_INIT_GAP, 32'hFFFF_FFFF, 4'b1000);
    expect_register(ADDR_INIT_GAP, 32'hB0040, "INIT_GAP byte 3 strobe");
    axil_write(ADDR_INIT_GAP, 32'h0000_0000, 4'b0000);
    expect_register(ADDR_INIT_GAP, 32'hB0040, "INIT_GAP no strobe");

    // Address and data transfers apart, responses held by the master
    axil_write_apart(ADDR_INIT_CWND, 32'd301, 3, 4);
    expect_register(ADDR_INIT_CWND, 32'd301, "INIT_CWND written address first");
    axil_write_apart(ADDR_INIT_CWND, 32'd302, -5, 0);
    expect_register(ADDR_INIT_CWND, 32'd302, "INIT_CWND written data first");
    axil_write_apart(ADDR_INIT_CWND, 32'd303, 0, 7);
    axil_read_held(ADDR_INIT_CWND, 6, value);
    if (value != 32'd303) begin
      fail($sformatf("INIT_CWND read with rready held reads %08h, expected 303", value));
    end

    // Read-only and unmapped writes
    axil_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE, "ID after write");
    axil_write(ADDR_ACK_COUNT, 32'h55);
    expect_register(ADDR_ACK_COUNT, 32'(ack_accepted), "ACK_COUNT after write");
    foreach (unmapped[i]) begin
      axil_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'd0, "unmapped after write");
    end

    // Back to reset values through the scoreboard
    configure(ADDR_TICK_SHIFT, 32'd4);
    configure(ADDR_INIT_GAP, 32'h40040);
    configure(ADDR_INIT_CWND, 32'd10);
    configure(ADDR_MRTT_WINDOW, 32'd16);
    configure(ADDR_GAIN_INV0, 32'd51);
    configure(ADDR_GAIN_INV0 + 12'h4, 32'd85);
    configure(ADDR_GAIN_INV0 + 12'h8, 32'd64);
    configure(ADDR_GAIN_INV0 + 12'hC, 32'd64);
    configure(ADDR_CWND_GAIN, 32'd128);

    // MSS of zero sends single bytes
    configure(ADDR_MSS, 32'd0);
    expect_register(ADDR_MSS, 32'd0, "MSS zero");
    ack_auto = 1'b1;
    post(7, 3);
    repeat (400) @(posedge clk);
    if (sent_bytes[7] != 3 || next_seq[7] != 3) begin
      fail($sformatf("MSS zero: conn 7 sent %0d bytes in %0d segments, expected 3 in 3", sent_bytes[7],
                     next_seq[7]));
    end
    configure(ADDR_MSS, 32'd1024);

    // Counters under traffic with duplicate ACKs
    ack_double_percent = 30;
    for (int c = 0; c < 16; c++) begin
      set_rtt(c, 40 + 5 * c);
      post(c, 3000 + 100 * c);
    end
    repeat (1500) @(posedge clk);
    drain(20000);
    check_counters(1'b1);
    if (stale_acks < 2) begin
      fail("no duplicate ACKs exercised");
    end
    axil_read(ADDR_EARLY_POP, value);
    $display("early pops %0d", value);

    // TAP
    tap_reset();
    expect_idcode("after Test-Logic-Reset");
    load_instruction(4'hF);
    dr_scan(64'hA5C3, 17, shifted);
    if (shifted[16:0] != {16'hA5C3, 1'b0}) begin
      fail($sformatf("BYPASS shifted %05h", shifted[16:0]));
    end
    load_instruction(4'h3);
    dr_scan(64'h5A3C, 17, shifted);
    if (shifted[16:0] != {16'h5A3C, 1'b0}) begin
      fail($sformatf("unused instruction shifted %05h, expected BYPASS", shifted[16:0]));
    end
    load_instruction(4'h1);
    expect_idcode("after loading IDCODE");

    // Pause states, and captures with nothing shifted, at the fastest TCK
    jtag_half = 4;
    dr_scan_paused(64'd0, 32, 13, shifted);
    if (shifted[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE read across Pause-DR reads %08h", shifted[31:0]));
    end
    ir_scan_paused(4'hF, captured);
    if (captured != 4'b0001) begin
      fail($sformatf("IR capture across Pause-IR %04b, expected 0001", captured));
    end
    dr_scan_paused(64'h1A5, 9, 4, shifted);
    if (shifted[8:0] != {8'hA5, 1'b0}) begin
      fail($sformatf("BYPASS across Pause-DR shifted %03h", shifted[8:0]));
    end
    capture_without_shift();
    expect_idcode("after an IR capture with nothing shifted");
    jtag_half = 8;

    // Calendar backlog with an ACK in every cycle, which settles 1,000 cycles sooner. The rates over
    // 10,000 cycles match those over 20,000.
    paced_backlog_phase("c", 494, 1'b1, 5000, 10000, 3);
  endtask

  // Line rate over 1,024 connections, every gap beyond the horizon
  //
  // A gain of 84/64 on a round trip of about 903 cycles gives each connection a gap of about 1,186
  // cycles, its share of line rate, so every release parks and every send needs a wake. A wake that
  // comes before the due time inserts the connection at that time, and the send is then decided
  // within the 6 cycles of the release bound, as inside the horizon. The load offered is therefore
  // the sum of 1 / (gap + 6) over the connections, about 856 releases per 1,000 cycles against the
  // rated 1,000. The window is seven periods of 1,192 cycles, so a connection's sends in it do not
  // depend on its phase. A send may also wait behind the connections ahead of it, up to 18 in the
  // three slot words of the pop buffer and 6 in the slot being read ahead, one a cycle. The mean
  // lateness, the decision less the previous decision and the gap in force, is held to those
  // 6 + 24 = 30 cycles, and the releases to 98% of the offered load, the rate that 30 cycles of
  // lateness leave (1,192 / 1,216).
  task automatic parked_load_phase();
    localparam int PERIOD = 1192;
    longint      join_start;
    longint      window_from;
    longint      window_cycles;
    logic [31:0] parks_before;
    logic [31:0] parks;
    real         offered;
    real         released;
    real         mean_lateness;

    // No access is held through the sweep, because its connection would send before the tick is
    // shortened and keep a gap of a few cycles from its mixed round trip
    start_over("parked load");
    first_access_enable = 1'b0;
    initial_reset(16, 8, 16);
    for (int i = 0; i < 4; i++) begin
      configure(ADDR_GAIN_INV0 + 12'(4 * i), 32'd84);
    end
    configure(ADDR_CWND_GAIN, 32'd255);
    configure(ADDR_MRTT_WINDOW, 32'd0);
    configure(ADDR_TICK_SHIFT, 32'd0);
    configure(ADDR_MSS, 32'd1024);

    // The initial gap is the one that the ACKs will set, so the first sends are paced as the later
    // ones. The joins wait until now is past it, because a first send before that is held to it.
    configure(ADDR_INIT_GAP, 32'h40000 | 32'(PERIOD - 6));
    while (cycle - anchor < PERIOD) begin
      @(posedge clk);
    end
    ack_auto       = 1'b1;
    ack_interleave = 1'b1;
    for (int c = 0; c < CONNECTIONS; c++) begin
      set_rtt(c, 900);
    end

    // Joins spread over one period
    join_start = cycle;
    for (int c = 0; c < CONNECTIONS; c++) begin
      while (cycle < join_start + longint'(c) * PERIOD / CONNECTIONS) begin
        @(posedge clk);
      end
      post(c, 12 * 1024 + int'($urandom_range(1023)));
    end
    post_auto         = 1'b1;
    post_auto_percent = 25;
    post_auto_min     = 3072;
    post_auto_max     = 5120;
    post_auto_cap     = 16384;
    while (post_manual.size() > 0) begin
      @(posedge clk);
    end
    repeat (2 * PERIOD) @(posedge clk);

    // Window
    axil_read(ADDR_PARK, parks_before);
    @(negedge clk);
    window_open       = 1'b1;
    window_from       = cycle;
    window_acks       = 0;
    window_descs      = 0;
    lateness_watch    = 1'b1;
    lateness_sends    = 0;
    lateness_total    = 0;
    lateness_max      = 0;
    lateness_over_100 = 0;
    repeat (7 * PERIOD) @(negedge clk);
    window_open    = 1'b0;
    lateness_watch = 1'b0;
    window_cycles  = cycle - window_from;
    axil_read(ADDR_PARK, parks);

    // Figures
    offered = 0.0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      if (has_desc[c]) begin
        offered += 1000.0 / real'(gap_cycles(last_gap[c]) + 6);
      end
    end
    released      = real'(window_descs) * 1000.0 / real'(window_cycles);
    mean_lateness = lateness_sends > 0 ? real'(lateness_total) / real'(lateness_sends) : 0.0;
    $display("parked load: %0d descriptors and %0d ACKs in %0d cycles, %0d parks", window_descs, window_acks,
             window_cycles, parks - parks_before);
    $display("parked load: %0d sends after a send, %0d more than 100 cycles late, at most %0d", lateness_sends,
             lateness_over_100, lateness_max);
    $display("FIGURE parked_offered_per_kcycle %0.1f", offered);
    $display("FIGURE parked_release_per_kcycle %0.1f", released);
    $display("FIGURE parked_mean_lateness %0.1f", mean_lateness);
    if (released < 0.98 * offered) begin
      fail($sformatf("parked load: %0.1f releases per 1,000 cycles against %0.1f offered, expected at least %0.1f",
                     released, offered, 0.98 * offered));
    end
    if (mean_lateness > 30.0) begin
      fail($sformatf("parked load: sends decided %0.1f cycles after their due times on average, expected at most 30",
                     mean_lateness));
    end

    ack_auto = 1'b0;
    stop_sources();
    check_counters(1'b0);
  endtask

  // Reads whose data the slave samples after the core reset took hold. The address transfer is at
  // lite edge E and rst_n is first sampled low at the core edge E, so the reset holds from E + 1 and
  // the read register is sampled at E + 2. Both inputs change half a core period before the edge
  // that must take them, because an input driven at an edge can be taken at that same edge.
  task automatic read_across_reset_phase();
    logic [11:0] addresses [2];
    string       names [2];
    int          waited;
    addresses = '{ADDR_MSS, ADDR_STATUS};
    names     = '{"MSS", "STATUS"};
    foreach (addresses[i]) begin
      @(posedge lite_clk);
      #(period_ns / 2.0);
      s_axil_araddr  = addresses[i];
      s_axil_arvalid = 1'b1;
      s_axil_rready  = 1'b1;
      @(posedge clk);
      #(period_ns / 2.0);
      rst_n = 1'b0;
      @(posedge lite_clk);
      if (!(s_axil_arvalid && s_axil_arready)) begin
        fail($sformatf("read of %s not accepted at the edge at which rst_n was first sampled low", names[i]));
      end
      s_axil_arvalid <= 1'b0;
      waited = 0;
      while (!s_axil_rvalid && waited < 32) begin
        @(posedge lite_clk);
        waited++;
      end
      if (!s_axil_rvalid || s_axil_rdata !== 32'd0 || s_axil_rresp != 2'b00) begin
        fail($sformatf("read of %s in flight as the core reset took hold: rvalid %0d rdata %08h rresp %0d, expected 0",
                       names[i], s_axil_rvalid, s_axil_rdata, s_axil_rresp));
      end
      @(posedge lite_clk);
      s_axil_rready <= 1'b0;
      rst_n         <= 1'b1;
      wait_core_ready();
    end
  endtask

  // Reset ports in test mode

  typedef struct packed {
    logic         s_ack_tready;
    logic         s_req_tready;
    logic         m_desc_tvalid;
    logic [127:0] m_desc_tdata;
    logic         s_axil_awready;
    logic         s_axil_wready;
    logic         s_axil_bvalid;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_arready;
    logic         s_axil_rvalid;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         jtag_tdo;
    logic [15:0]  scan_out;
  } outputs_t;

  function automatic outputs_t outputs_now();
    outputs_t value;
    value = {s_ack_tready, s_req_tready, m_desc_tvalid, m_desc_tdata, s_axil_awready, s_axil_wready, s_axil_bvalid,
             s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rdata, s_axil_rresp, jtag_tdo, scan_out};
    return value;
  endfunction

  function automatic string output_note(string name, logic [127:0] earlier, logic [127:0] later);
    return earlier === later ? "" : $sformatf(" %s %0h->%0h", name, earlier, later);
  endfunction

  function automatic string outputs_changed(outputs_t earlier, outputs_t later);
    return {output_note("s_ack_tready", earlier.s_ack_tready, later.s_ack_tready),
            output_note("s_req_tready", earlier.s_req_tready, later.s_req_tready),
            output_note("m_desc_tvalid", earlier.m_desc_tvalid, later.m_desc_tvalid),
            output_note("m_desc_tdata", earlier.m_desc_tdata, later.m_desc_tdata),
            output_note("s_axil_awready", earlier.s_axil_awready, later.s_axil_awready),
            output_note("s_axil_wready", earlier.s_axil_wready, later.s_axil_wready),
            output_note("s_axil_bvalid", earlier.s_axil_bvalid, later.s_axil_bvalid),
            output_note("s_axil_bresp", earlier.s_axil_bresp, later.s_axil_bresp),
            output_note("s_axil_arready", earlier.s_axil_arready, later.s_axil_arready),
            output_note("s_axil_rvalid", earlier.s_axil_rvalid, later.s_axil_rvalid),
            output_note("s_axil_rdata", earlier.s_axil_rdata, later.s_axil_rdata),
            output_note("s_axil_rresp", earlier.s_axil_rresp, later.s_axil_rresp),
            output_note("jtag_tdo", earlier.jtag_tdo, later.jtag_tdo),
            output_note("scan_out", earlier.scan_out, later.scan_out)};
  endfunction

  // One reset port changed a quarter core period after a lite edge, so that the next edge of either
  // clock is three quarters of a period away. No output may move before that edge.
  task automatic reset_port_between_edges(input int port, input bit level, input string what);
    outputs_t earlier;
    string    changed;
    @(posedge lite_clk);
    #(period_ns / 4.0);
    earlier = outputs_now();
    case (port)
      0:       rst_n       = level;
      1:       lite_rst_n  = level;
      default: jtag_trst_n = level;
    endcase
    #(period_ns / 8.0);
    changed = outputs_changed(earlier, outputs_now());
    #(period_ns / 2.0);
    if (changed == "") begin
      changed = outputs_changed(earlier, outputs_now());
    end
    if (changed != "") begin
      fail($sformatf("test mode, %s between clock edges changed outputs before the next edge:%s", what, changed));
    end
  endtask

  // Outputs driven to the values that a reset would change: stream readies high, a descriptor held,
  // TDO high in Shift-DR with IDCODE captured and TCK low, and on AXI4-Lite either both responses
  // held by their readies low or every ready high with nothing in progress
  task automatic hold_outputs(input int conn, input bit responses_held);
    int waited;
    bit address_done;
    bit data_done;
    bit read_done;

    // Descriptor held
    desc_ready_mode = READY_LOW;
    post(conn, 2048);
    waited = 0;
    while (!m_desc_tvalid && waited < 400) begin
      @(posedge clk);
      waited++;
    end

    // TDO high in Shift-DR. TDO changes only at a falling TCK, so TCK is lowered once there.
    tap_reset();
    jtag_idle_step(1'b1, "Run-Test/Idle");
    jtag_idle_step(1'b0, "Select-DR");
    jtag_idle_step(1'b0, "Capture-DR");
    @(posedge clk);
    jtag_tck <= 1'b0;
    repeat (jtag_half) @(posedge clk);

    // INIT_CWND is written with its own value, so the held write changes nothing
    if (responses_held) begin
      @(posedge lite_clk);
      s_axil_awaddr  <= ADDR_INIT_CWND;
      s_axil_awvalid <= 1'b1;
      s_axil_wdata   <= 32'(cfg.init_cwnd);
      s_axil_wstrb   <= 4'hF;
      s_axil_wvalid  <= 1'b1;
      s_axil_bready  <= 1'b0;
      s_axil_araddr  <= ADDR_ID;
      s_axil_arvalid <= 1'b1;
      s_axil_rready  <= 1'b0;
      address_done = 1'b0;
      data_done    = 1'b0;
      read_done    = 1'b0;
      waited       = 0;
      while (!(address_done && data_done && read_done && s_axil_bvalid && s_axil_rvalid) && waited < 16) begin
        @(posedge lite_clk);
        if (s_axil_awvalid && s_axil_awready) begin
          address_done = 1'b1;
          s_axil_awvalid <= 1'b0;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          data_done = 1'b1;
          s_axil_wvalid <= 1'b0;
        end
        if (s_axil_arvalid && s_axil_arready) begin
          read_done = 1'b1;
          s_axil_arvalid <= 1'b0;
        end
        waited++;
      end
      repeat (2) @(posedge lite_clk);
    end

    if (!(s_ack_tready && s_req_tready && m_desc_tvalid && jtag_tdo && s_axil_awready && s_axil_wready)
        || (responses_held ? !(s_axil_bvalid && s_axil_rvalid && s_axil_rdata == ID_VALUE) : !s_axil_arready)) begin
      fail({"test mode: outputs not as planned,",
            $sformatf(" s_ack_tready %0b s_req_tready %0b m_desc_tvalid %0b jtag_tdo %0b", s_ack_tready,
                      s_req_tready, m_desc_tvalid, jtag_tdo),
            $sformatf(" awready %0b wready %0b arready %0b bvalid %0b rvalid %0b rdata %08h", s_axil_awready,
                      s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, s_axil_rdata)});
    end
  endtask

  // Held responses taken, descriptors let out, TAP back to Run-Test/Idle
  task automatic release_outputs();
    @(posedge lite_clk);
    s_axil_bready <= 1'b1;
    s_axil_rready <= 1'b1;
    @(posedge lite_clk);
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;
    desc_ready_mode = READY_ALWAYS;
    tap_reset();
  endtask

  // A reset port falling or rising between clock edges, in test mode, for each reset and each
  // AXI4-Lite state
  task automatic test_mode_phase();
    string port_names [3];
    string states [2];
    port_names = '{"rst_n", "lite_rst_n", "jtag_trst_n"};
    states     = '{"every ready high", "both responses held"};
    start_over("test mode");
    test_mode = 1'b1;
    scan_en   = 1'b0;
    initial_reset(16, 8, 16);
    ack_auto = 1'b1;
    for (int port = 0; port < 3; port++) begin
      for (int held = 1; held >= 0; held--) begin
        hold_outputs(8 * port + 4 * held + 1, held);
        reset_port_between_edges(port, 1'b0, {port_names[port], " falling, ", states[held]});
        repeat (10) @(posedge clk);
        if (port == 2 && jtag_tdo !== 1'b0) begin
          fail("test mode: TDO still high ten cycles after jtag_trst_n fell");
        end

        // rst_n is released at a clock edge, as in every other core reset, because the bench holds
        // the ready delay after each sweep to that of the first one
        if (port == 0) begin
          @(posedge clk);
          rst_n <= 1'b1;
        end else begin
          reset_port_between_edges(port, 1'b1, {port_names[port], " rising"});
        end
        release_outputs();
        if (port == 0) begin
          wait_core_ready();
        end
        repeat (200) @(posedge clk);
      end
    end
    drain(4000);
    check_counters(1'b1);
  endtask

  // Known ACK timing, bit-exact gap and window
  task automatic pacing_phase();
    int connections [6];
    int rtts [6];
    int every [6];
    connections = '{3, 6, 9, 12, 17, 22};
    rtts        = '{30, 77, 150, 333, 700, 1500};
    every       = '{1, 1, 2, 1, 3, 1};
    ack_auto    = 1'b1;
    wake_slack  = 64;
    for (int i = 0; i < 6; i++) begin
      set_rtt(connections[i], rtts[i], every[i]);
      post(connections[i], (5000 / rtts[i] + 3) * 1024 + 7 * i + 1);
    end
    repeat (6000) @(posedge clk);
    drain(30000);
    check_counters(1'b1);
  endtask

  // A parked connection that is popped early must not be sent before its gap has passed, and a
  // release that finds every record slot live still sends
  task automatic parked_window_phase();
    int          conn;
    int          waited;
    int          inflight;
    int          gain;
    int          live;
    int          unrecorded;
    longint      previous;
    longint      spacing;
    longint      gap;
    longint      latest;
    logic [31:0] parks_before;
    logic [31:0] early_before;
    logic [31:0] parks;
    logic [31:0] early;
    conn = 5;
    configure(ADDR_TICK_SHIFT, 32'd0);
    configure(ADDR_MSS, 32'd64);
    configure(ADDR_CWND_GAIN, 32'd255);
    for (int i = 0; i < 4; i++) begin
      configure(ADDR_GAIN_INV0 + 12'(4 * i), 32'd16);
    end
    ack_auto   = 1'b1;
    wake_slack = 1500;
    set_rtt(conn, 200);
    post(conn, 200000);

    // Window opened on a short round trip, then filled with the ACKs held
    waited = 0;
    do begin
      repeat (10) @(posedge clk);
      waited += 10;
      inflight = int'(16'(next_seq[conn]) - state_ack_seq(ack_last(conn).state));
    end while (inflight < 20 && waited < 8000);
    ack_hold = 1'b1;
    waited   = 0;
    do begin
      repeat (100) @(posedge clk);
      waited += 100;
    end while ((waited < 600 || cycle - last_desc_cycle[conn] < 300) && waited < 8000);
    inflight = int'(16'(next_seq[conn]) - state_ack_seq(ack_last(conn).state));
    live     = 0;
    for (int i = 0; i < 4; i++) begin
      live += int'(record_live(records[conn][i], state_ack_seq(ack_last(conn).state), 16'(next_seq[conn])));
    end
    if (inflight < 20 || live != 4) begin
      fail($sformatf("parked window: %0d in flight with %0d live records, expected 20 or more with 4", inflight,
                     live));
    end

    // The rate was measured in one-cycle ticks, so a 256-cycle tick stretches the next gap 256 times.
    // The gain then brings it near 5,000 cycles. The gap field counts sixteenths of a cycle.
    gap  = longint'(last_gap[conn][15:0]) << last_gap[conn][19:16];
    gain = int'(5000 / (gap < 1 ? 1 : gap));
    gain = gain < 1 ? 1 : gain > 255 ? 255 : gain;
    configure(ADDR_TICK_SHIFT, 32'd8);
    for (int i = 0; i < 4; i++) begin
      configure(ADDR_GAIN_INV0 + 12'(4 * i), 32'(gain));
    end
    axil_read(ADDR_PARK, parks_before);
    axil_read(ADDR_EARLY_POP, early_before);

    // The oldest segment is acknowledged after each send, which keeps the window full. The
    // records belong to newer segments, so these ACKs take no sample and only apply the new gap.
    previous = last_desc_cycle[conn];
    watch_cycle.delete();
    watch_gap.delete();
    watch_written.delete();
    watch_conn = conn;
    waited     = 0;
    for (int sends = 0; sends < 5 && waited < 40000; sends++) begin
      ack_manual.push_back({reserved_bits(), state_ack_seq(ack_last(conn).state) + 16'd1, 10'(conn)});
      while (watch_cycle.size() <= sends && waited < 40000) begin
        repeat (10) @(posedge clk);
        waited += 10;
      end
    end
    watch_conn = -1;

    // Spacing against the rounded gap. Whether a record was written is checked against the slot on
    // every descriptor, so here only a send without one must have occurred.
    latest     = 0;
    unrecorded = 0;
    foreach (watch_cycle[i]) begin
      gap     = gap_cycles(watch_gap[i]);
      spacing = watch_cycle[i] - previous;
      if (gap <= 960) begin
        fail($sformatf("parked window: gap %05h is %0d cycles, not beyond the horizon", watch_gap[i], gap));
      end
      if (spacing < gap) begin
        fail($sformatf("parked window: conn %0d sent %0d cycles after its previous segment, gap %0d", conn, spacing,
                       gap));
      end
      if (spacing - gap > latest) begin
        latest = spacing - gap;
      end
      unrecorded += int'(!watch_written[i]);
      previous    = watch_cycle[i];
    end
    axil_read(ADDR_PARK, parks);
    axil_read(ADDR_EARLY_POP, early);
    $display("parked window: %0d in flight, %0d sends at gap %0d, %0d without a record, at most %0d cycles late",
             inflight, watch_cycle.size(), watch_cycle.size() > 0 ? gap_cycles(watch_gap[0]) : 0, unrecorded, latest);
    $display("parked window: %0d parks, %0d early pops", parks - parks_before, early - early_before);
    if (unrecorded == 0) begin
      fail("parked window: no send found every record slot live");
    end
    if (watch_cycle.size() < 5) begin
      fail($sformatf("parked window: %0d sends in %0d cycles, expected 5", watch_cycle.size(), waited));
    end
    if (parks - parks_before < 32'(watch_cycle.size())) begin
      fail("parked window: the connection was not parked before each send");
    end
    ack_auto = 1'b0;
    stop_sources();
    check_counters(1'b0);
  endtask

  // Round trips of 244 to 523 one-cycle ticks, so that the RTT reciprocal is read at each of its
  // 256 entries, and every gap and window that follows is checked against the model. Each round
  // trip is given twice, in rising and then in falling order, because the queueing of the first
  // descriptors adds a few cycles that can step over one value.
  task automatic reciprocal_sweep_phase();
    configure(ADDR_TICK_SHIFT, 32'd0);
    ack_auto   = 1'b1;
    wake_slack = 1500;
    for (int i = 0; i < 560; i++) begin
      set_rtt(i, i < 280 ? 244 + i : 803 - i);
      post(i, 1500 + i % 256);
    end
    drain(30000);
    check_counters(1'b1);
  endtask

  // A tick four times longer turns the parked connection's gap into about 20,000 cycles, beyond
  // what one outer-timer entry can hold. It is parked at the 15-epoch cap, released about 7,680
  // cycles later, popped early and parked at the cap again.
  task automatic far_park_phase();
    int          conn;
    longint      gap;
    longint      start;
    longint      spacing;
    longint      park_at [$];
    logic [31:0] parks;
    logic [31:0] parks_seen;
    conn = 5;
    configure(ADDR_TICK_SHIFT, 32'd10);
    axil_read(ADDR_PARK, parks_seen);
    ack_manual.push_back({reserved_bits(), state_ack_seq(ack_last(conn).state) + 16'd1, 10'(conn)});
    repeat (40) @(posedge clk);
    gap = gap_cycles(state_gap(ack_last(conn).state));
    if (gap <= 8640) begin
      fail($sformatf("far park: gap of %0d cycles is within reach of one parking", gap));
    end

    // Park times, polled about every 90 cycles
    start = cycle;
    while (park_at.size() < 2 && cycle - start < 16000) begin
      repeat (64) @(posedge clk);
      axil_read(ADDR_PARK, parks);
      if (parks != parks_seen) begin
        park_at.push_back(cycle);
        parks_seen = parks;
      end
    end
    spacing = park_at.size() == 2 ? park_at[1] - park_at[0] : -1;
    $display("far park: gap %0d cycles, %0d parks, %0d cycles apart", gap, park_at.size(), spacing);
    if (spacing < 7000 || spacing > 8300) begin
      fail($sformatf("far park: parks %0d cycles apart, expected 15 epochs of 512 cycles", spacing));
    end
    stop_sources();
  endtask

  // Half the connections of bank 0 are parked by their ACKs to one due time D, with D - 256 at the
  // start of an epoch. The gap follows the round trip in steps of about 1/256, so the ACK times give
  // the due times only to within a few cycles of D. Stale ACKs to bank 0 then take every ACK cycle
  // from before the epoch starts until 128 cycles after D. No connection may be sent before its due
  // time, and every one must be sent within the 16 epochs in which its entry is due.
  // A cluster (width above 0) moves D by the slot offset and keeps each due time within width slots
  // of D, or else 16 slots clear of them. Its deferrals then fill only a few slots past D, so a
  // deferral written to an earlier, free slot shows as an early pop.
  task automatic parked_same_due_phase(input bit spread = 1'b0, input int count = 128, input int slot_offset = 0,
                                       input int width = 0);
    localparam int MOST_PARKED = 256;
    localparam int STREAM_BASE = 992;
    longint      due [MOST_PARKED];
    longint      planned [MOST_PARKED];
    longint      plan_order [$];
    bit          taken [longint];
    longint      start;
    longint      latest_first;
    longint      target;
    longint      nominal;
    longint      candidate;
    longint      stream_end;
    longint      epoch_end;
    longint      limit;
    longint      best_due;
    longint      best_distance;
    longint      lateness;
    longint      latest;
    longint      last_sent;
    longint      acks_before;
    longint      stream_acks;
    longint      due_low;
    longint      due_high;
    int          phase;
    int          conn;
    int          waited;
    int          sent;
    int          during_stream;
    int          next_epoch;
    int          early;
    logic [31:0] parks_before;
    logic [31:0] early_before;
    logic [31:0] parks;
    logic [31:0] early_pops;
    int          stride;
    int          reach;
    int          clustered;
    string       where;

    // Connections 0, 4, 8 ... of bank 0, or 0, 1, 2 ... of every bank, whose wakes then come in parallel
    // and whose deferrals from the shared slots need several spares at once
    stride = spread ? 1 : 4;
    where  = spread ? "every bank" : "bank 0";
    reach  = width > 0 ? 256 : 64;
    quiet_core_reset();
    configure(ADDR_TICK_SHIFT, 32'd0);
    for (int i = 0; i < 4; i++) begin
      configure(ADDR_GAIN_INV0 + 12'(4 * i), 32'd128);
    end
    axil_read(ADDR_PARK, parks_before);
    axil_read(ADDR_EARLY_POP, early_before);
    ack_auto = 1'b0;

    // First segments eight cycles apart, so that the ACKs can be three or more apart, and sixteen
    // for a cluster, whose ACKs aim at fewer due times
    for (int i = 0; i < count; i++) begin
      post(stride * i, 2048);
      repeat (width > 0 ? 16 : 8) @(posedge clk);
    end
    waited = 0;
    do begin
      repeat (8) @(posedge clk);
      waited += 8;
      sent = 0;
      for (int i = 0; i < count; i++) begin
        sent += int'(next_seq[stride * i] == 1);
      end
    end while (sent < count && waited < 2000);
    if (sent < count) begin
      fail($sformatf("same due: %0d of %0d first segments sent", sent, count));
    end

    // A gain of 2 gives a gap of about twice the round trip, so an ACK halfway to D finds its due
    // time one round trip ahead. At least 1,000 cycles of that parks the connection.
    latest_first = 0;
    for (int i = 0; i < count; i++) begin
      latest_first = send_now(stride * i) > latest_first ? send_now(stride * i) : latest_first;
    end
    target = ((latest_first + 2100 - 256 + 511) / 512) * 512 + 256 + slot_offset;
    for (int i = 0; i < count; i++) begin
      conn          = stride * i;
      nominal       = anchor + send_now(conn) + (target - send_now(conn)) / 2;
      planned[i]    = -1;
      best_due      = -1;
      best_distance = 0;
      for (longint offset = -reach; offset <= reach; offset++) begin
        candidate = nominal + offset;
        if (candidate < cycle + 16 || taken.exists(candidate - 2) || taken.exists(candidate - 1)
            || taken.exists(candidate) || taken.exists(candidate + 1) || taken.exists(candidate + 2)) begin
          continue;
        end
        due[i] = planned_due(conn, candidate, 128, phase);
        if (due[i] < target || due[i] - (candidate - anchor) < 1000) begin
          continue;
        end

        // A cluster keeps its dues within its width, or 16 slots clear of it
        if (width > 0 && due[i] >= target + width && due[i] < target + width + 16) begin
          continue;
        end
        if (best_due < 0 || due[i] < best_due || (due[i] == best_due && (offset < 0 ? -offset : offset) < best_distance)) begin
          best_due      = due[i];
          best_distance = offset < 0 ? -offset : offset;
          planned[i]    = candidate;
        end
      end
      if (planned[i] < 0) begin
        fail($sformatf("same due: no ACK time parks conn %0d near %0d", conn, target));
      end else begin
        taken[planned[i]] = 1'b1;
        plan_order.push_back(planned[i] * count + i);
      end
    end

    // Parking ACKs in time order
    plan_order.sort();
    foreach (plan_order[j]) begin
      ack_at_cycle(stride * int'(plan_order[j] % count), 16'd1, plan_order[j] / count);
    end
    repeat (32) @(posedge clk);
    due_low  = -1;
    due_high = -1;
    for (int i = 0; i < count; i++) begin
      conn   = stride * i;
      due[i] = send_now(conn) + gap_cycles(state_gap(ack_last(conn).state));
      if (planned[i] >= 0 && ack_last(conn).h != planned[i]) begin
        fail($sformatf("same due: conn %0d ACK at cycle %0d, planned %0d", conn, ack_last(conn).h, planned[i]));
      end
      if ((due[i] - 256) / 512 != (target - slot_offset - 256) / 512) begin
        fail($sformatf("same due: conn %0d due at %0d, outside the epoch of %0d", conn, due[i], target));
      end
      due_low  = (due_low < 0 || due[i] < due_low) ? due[i] : due_low;
      due_high = due[i] > due_high ? due[i] : due_high;
    end
    axil_read(ADDR_PARK, parks);
    $display("same due: %0d connections of %s parked %0d times, due from %0d to %0d, epoch from %0d",
             count, where, parks - parks_before, due_low, due_high, target - 256);
    if (width > 0) begin
      clustered = 0;
      for (int i = 0; i < count; i++) begin
        clustered += int'(due[i] < target + width);
      end
      $display("same due: %0d of them due from %0d to %0d", clustered, target, target + width - 1);
    end
    if (parks - parks_before != 32'(count)) begin
      fail($sformatf("same due: %0d parks, expected %0d", parks - parks_before, count));
    end

    // Stale ACKs to idle connections of bank 0, one every two cycles
    while (cycle - anchor < target - 256 - 64) begin
      @(negedge clk);
    end
    stream_end   = target + 128;
    acks_before  = ack_accepted;
    stream_acks  = 0;
    while (cycle - anchor < stream_end) begin
      ack_manual.push_back({reserved_bits(), 16'd0, 10'(STREAM_BASE + 4 * (stream_acks % 8))});
      stream_acks++;
      repeat (2) @(negedge clk);
    end
    $display("same due: %0d stale ACKs to bank 0 accepted from now %0d to %0d, %0d still waiting",
             ack_accepted - acks_before, target - 320, stream_end, ack_manual.size());
    if (ack_accepted - acks_before < stream_acks - 1) begin
      fail($sformatf("same due: %0d of %0d stream ACKs accepted", ack_accepted - acks_before, stream_acks));
    end

    // Sends, within the 16 epochs from the start of the epoch
    limit = target - 256 + 16 * 512;
    do begin
      repeat (16) @(posedge clk);
      sent = 0;
      for (int i = 0; i < count; i++) begin
        sent += int'(next_seq[stride * i] == 2);
      end
    end while (sent < count && cycle - anchor < limit);

    epoch_end     = target + 256;
    during_stream = 0;
    next_epoch    = 0;
    early         = 0;
    latest        = 0;
    last_sent     = 0;
    for (int i = 0; i < count; i++) begin
      conn = stride * i;
      if (next_seq[conn] != 2) begin
        fail($sformatf("same due: conn %0d due at %0d not sent by %0d", conn, due[i], limit));
        continue;
      end
      lateness      = send_now(conn) - due[i];
      last_sent     = send_now(conn) > last_sent ? send_now(conn) : last_sent;
      latest        = lateness > latest ? lateness : latest;
      early        += int'(lateness < 0);
      during_stream += int'(send_now(conn) < stream_end);
      next_epoch    += int'(send_now(conn) >= epoch_end);
    end
    axil_read(ADDR_EARLY_POP, early_pops);
    $display("same due: %0d sent during the stream, %0d from its end to the end of the epoch at %0d, %0d after, last at %0d",
             during_stream, count - during_stream - next_epoch, epoch_end, next_epoch, last_sent);
    $display("same due: %0d early, latest send %0d cycles after its due time, %0d early pops", early, latest,
             early_pops - early_before);
    if (early > 0) begin
      fail($sformatf("same due: %0d connections sent before their due time", early));
    end

    // A woken connection is inserted at its own due slot, inside the horizon, and a full slot defers it
    // forward, so no slot that it reaches is popped before its due time
    if (early_pops != early_before) begin
      fail($sformatf("same due: %0d early pops, expected none", early_pops - early_before));
    end
    check_counters(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Calendar backlog
  // ---------------------------------------------------------------------------

  // The 256 connections of bank 0, posts in half the cycles and ACKs after 60 to 90 cycles, with
  // eight stalls of 1,024 to 2,600 cycles on m_desc and ready in 95% of the cycles between them.
  // Each stall lets the calendar base lag the clock by more than 1,023 cycles, so insertions go to
  // slot numbers that the search took long before. The scoreboard then sees every connection
  // sent once per segment, on time and with the state of an ACK, and the drain sees every byte.
  // One bank takes a turn of several hundred cycles over its connections after each stall, so a
  // connection may wait a few turns before the lost-wakeup check counts it as lost.
  task automatic backlog_phase();
    int seed;

    // The stall lengths are drawn from a stream seeded here, so that they do not depend on the
    // phases before. Seed 6 is the default because its stalls meet the insertion and read-ahead
    // sequence of design review row S1, which most seeds miss.
    if (!$value$plusargs("backlog_seed=%d", seed)) begin
      seed = 6;
    end
    void'($urandom(seed));
    start_over("backlog");
    initial_reset(16, 8, 16);
    ack_auto          = 1'b1;
    source_bank       = 0;
    post_auto         = 1'b1;
    post_auto_percent = 50;
    post_auto_min     = 256;
    post_auto_max     = 1024;
    post_auto_cap     = 4096;
    wake_slack        = 6000;
    for (int i = 0; i < CONNECTIONS / 4; i++) begin
      set_rtt(4 * i, 60 + 2 * (i % 16));
      post(4 * i, 2048 + i);
    end
    repeat (1000) @(posedge clk);
    for (int stall = 0; stall < 8; stall++) begin
      desc_ready_mode = READY_LOW;
      repeat ($urandom_range(2600, 1024)) @(posedge clk);
      desc_ready_mode    = READY_RANDOM;
      desc_ready_percent = 95;
      repeat ($urandom_range(1500, 600)) @(posedge clk);
    end
    source_bank = -1;
    drain(20000);
    check_counters(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Release surge
  // ---------------------------------------------------------------------------

  // Connections of one bank with ready bytes and an open window, whose last send lies a gap back.
  // The gap is the larger of the last descriptor's and the latest state's, because a connection
  // keeps its slot when an ACK shortens its gap.
  function automatic int count_due(int bank);
    logic [127:0] state;
    logic [15:0]  inflight;
    int           window;
    longint       gap;
    int           count;
    count = 0;
    for (int c = bank; c < CONNECTIONS; c += 4) begin
      state    = ack_last(c).state;
      inflight = 16'(next_seq[c]) - state_ack_seq(state);
      window   = state_cwnd(state) == 0 ? 1 : int'(state_cwnd(state));
      gap      = gap_cycles(state_gap(state));
      if (gap_cycles(last_gap[c]) > gap) begin
        gap = gap_cycles(last_gap[c]);
      end
      if (posted_bytes[c] > sent_bytes[c] && (inflight == 0 || int'(inflight) < window)
          && (!has_desc[c] || cycle - anchor >= send_now(c) + gap)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Round trips of 200 cycles under a gain of 118 give gaps of about 370 cycles, so the 800
  // connections posted at once ask for more than two releases per cycle and the calendar base falls
  // behind the horizon. The other 200 join one every 200 cycles with less data, which holds the
  // base near the horizon, where insertions meet full slots. A window is judged when every bank has
  // many connections due at each sample in it.
  task automatic surge_phase();
    localparam int SURGE_CONNECTIONS = 1000;
    localparam int FIRST_CONNECTIONS = 800;
    localparam int JOIN_SPACING      = 200;
    localparam int ROUND_TRIP        = 200;
    localparam int SEGMENTS_MIN      = 20;
    localparam int SEGMENTS_MAX      = 40;
    localparam int JOIN_SEGMENTS_MIN = 8;
    localparam int JOIN_SEGMENTS_MAX = 16;
    localparam int WINDOW            = 1000;
    localparam int SAMPLE            = 100;
    localparam int MOST_WINDOWS      = 80;
    localparam int JUDGED_MIN        = 10;
    localparam int SURGE_SEED        = 1;

    // Above the 38 that the pop buffer, read-ahead queue and one insertion queue hold, so some wait in slots
    localparam int DUE_FLOOR = 64;

    // One release per cycle is rated, less the cycles without a release read after runs of one bank
    localparam int RELEASE_FLOOR = 800;

    // A parked connection waits for a wake, whose time the specification does not bound, so a window
    // with more parks than this does not measure the calendar alone
    localparam int PARK_LIMIT = 4;

    int          due_start [4];
    int          due_least [4];
    int          candidates [4];
    bit          judging_over;
    int          due_now;
    int          least;
    int          judged;
    int          slow;
    int          fewest;
    int          remaining;
    longint      window_from;
    longint      descs_before;
    longint      descs;
    logic [31:0] defer_before;
    logic [31:0] defer;
    logic [31:0] park_before;
    logic [31:0] park;
    string       text;

    int          surge_seed;

    // Its own random stream, so that the surge does not depend on the phases before; +surge_seed=N
    // gives another stream for probes outside the sign-off list
    surge_seed = SURGE_SEED;
    void'($value$plusargs("surge_seed=%d", surge_seed));
    void'($urandom(surge_seed));
    start_over("surge");
    initial_reset(16, 8, 16);
    configure(ADDR_TICK_SHIFT, 32'd0);
    configure(ADDR_MSS, 32'd128);
    configure(ADDR_MRTT_WINDOW, 32'd0);
    for (int i = 0; i < 4; i++) begin
      configure(ADDR_GAIN_INV0 + 12'(4 * i), 32'd118);
    end
    configure(ADDR_CWND_GAIN, 32'd255);
    axil_read(ADDR_DEFER, defer_before);
    axil_read(ADDR_PARK, park_before);

    // Supply for the whole run, one post per connection
    ack_auto   = 1'b1;
    wake_slack = 8000;
    for (int c = 0; c < SURGE_CONNECTIONS; c++) begin
      set_rtt(c, ROUND_TRIP);
    end
    for (int c = 0; c < FIRST_CONNECTIONS; c++) begin
      post(c, 128 * int'($urandom_range(SEGMENTS_MAX, SEGMENTS_MIN)));
    end
    // The forked process sees a copy of the task's variables, so its flag is a module variable
    joins_hurried = 1'b0;
    fork
      for (int c = FIRST_CONNECTIONS; c < SURGE_CONNECTIONS; c++) begin
        for (int k = 0; k < JOIN_SPACING && !joins_hurried; k++) begin
          @(posedge clk);
        end
        post(c, 128 * int'($urandom_range(JOIN_SEGMENTS_MAX, JOIN_SEGMENTS_MIN)));
      end
    join_none

    // Windows
    judged       = 0;
    slow         = 0;
    fewest       = WINDOW;
    remaining    = FIRST_CONNECTIONS;
    judging_over = 1'b0;
    @(negedge clk);
    for (int w = 0; w < MOST_WINDOWS && !judging_over && (remaining > 0 || active_list.size() < SURGE_CONNECTIONS);
         w++) begin
      window_from  = cycle;
      descs_before = desc_accepted;
      for (int b = 0; b < 4; b++) begin
        due_start[b] = count_due(b);
        due_least[b] = due_start[b];
      end

      // The counters are read 200 cycles before the end of every window, so their differences
      // cover 1,000 cycles each, shifted by that much
      fork
        while (cycle < window_from + WINDOW) begin
          repeat (SAMPLE) @(negedge clk);
          for (int b = 0; b < 4; b++) begin
            due_now      = count_due(b);
            due_least[b] = due_now < due_least[b] ? due_now : due_least[b];
          end
        end
        begin
          repeat (WINDOW - 2 * SAMPLE) @(negedge clk);
          axil_read(ADDR_DEFER, defer);
          axil_read(ADDR_PARK, park);
        end
      join
      descs = desc_accepted - descs_before;
      $display("surge: now %0d, due %0d %0d %0d %0d, least %0d %0d %0d %0d, %0d descriptors, %0d deferrals, %0d parks",
               window_from - anchor, due_start[0], due_start[1], due_start[2], due_start[3],
               due_least[0], due_least[1], due_least[2], due_least[3], descs, defer - defer_before,
               park - park_before);

      // Judgement
      least = due_least[0];
      for (int b = 1; b < 4; b++) begin
        least = due_least[b] < least ? due_least[b] : least;
      end
      if (least >= DUE_FLOOR && park - park_before <= PARK_LIMIT) begin
        judged++;
        fewest = int'(descs) < fewest ? int'(descs) : fewest;
        if (descs * 1000 < longint'(RELEASE_FLOOR) * WINDOW) begin
          slow++;
          text = $sformatf("surge: %0d descriptors in %0d cycles from now %0d", descs, WINDOW, window_from - anchor);
          text = {text, $sformatf(" with at least %0d connections due in every bank, expected %0d", least,
                                  RELEASE_FLOOR * WINDOW / 1000)};
          fail(text);
        end
      end
      defer_before = defer;
      park_before  = park;
      remaining    = 0;
      for (int c = 0; c < SURGE_CONNECTIONS; c++) begin
        remaining += int'(posted_bytes[c] != sent_bytes[c]);
      end

      // Each connection gets one post, so only those with unsent bytes or yet to join can be due
      // again. Once a bank has fewer than DUE_FLOOR of them, no later window can be judged.
      candidates = '{default: 0};
      for (int c = 0; c < SURGE_CONNECTIONS; c++) begin
        candidates[c % 4] += int'(posted_bytes[c] != sent_bytes[c] || posted_bytes[c] == 0);
      end
      for (int b = 0; b < 4; b++) begin
        judging_over |= candidates[b] < DUE_FLOOR;
      end
    end
    $display("surge: %0d windows judged, %0d below %0d descriptors, fewest %0d", judged, slow,
             RELEASE_FLOOR * WINDOW / 1000, judged > 0 ? fewest : -1);
    if (judged < JUDGED_MIN) begin
      fail($sformatf("surge: %0d windows with %0d connections due in every bank, expected at least %0d", judged,
                     DUE_FLOOR, JUDGED_MIN));
    end

    // Joins still to come are posted at once, so the drain covers all 1,000 connections as before
    joins_hurried = 1'b1;
    while (active_list.size() < SURGE_CONNECTIONS || post_manual.size() > 0) begin
      @(posedge clk);
    end
    drain(20000);
    check_counters(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Paced backlog
  // ---------------------------------------------------------------------------

  // A gain of one paces each connection at about its round trip. With ACKs 494 cycles after each
  // descriptor the 1,024 connections ask for about two releases per cycle, and with 894 cycles a
  // little more than one. The ACK source gives each bank every fourth cycle, and a bank whose ACKs
  // fall behind holds back the releases of its own connections. The sweep posts 32 KB to a
  // connection below 16 KB of ready data, so no connection runs dry.
  // The first posts start first_post_delay cycles after the configuration. That number sets the phase
  // of the post sweep and of the ACK turns against the block's time. Under load (b) a phase can fall
  // into a lasting loss of rate, in which gaps pass the horizon, parks lead to late wakes and late
  // wakes to longer gaps. Load (b) runs at four delays in the sign-off list: one cycle (run smallgain)
  // and three, seven and 23 cycles (runs collide, unspread and reset_core), the last three being the
  // phases at which the calendar of ad15fe6 fell below the floors. The test paced runs this phase
  // alone, with the load, round trip, window and delay given as plusargs, to probe other phases.
  // Connection 1023 already holds posted bytes when the first posts are offered, so the wait for its
  // post ends at once and the lead-in counts from the offer of the first posts.
  task automatic paced_backlog_phase(input string load, input int round_trip, input bit fill, input int lead_in,
                                     input int window_cycles, input int seed, input int first_post_delay = 0);
    localparam int FIRST_POST    = 49152;
    localparam int ACK_FLOOR     = 973;
    localparam int RELEASE_FLOOR = 976;

    longint      posts_from;
    longint      last_post;
    longint      window_from;
    longint      acks_before;
    longint      stale_before;
    longint      descs_before;
    longint      acks;
    longint      descs;
    longint      low_before;
    longint      ack_rate;
    longint      release_rate;
    int          waited;
    logic [31:0] defer_before;
    logic [31:0] park_before;
    logic [31:0] early_before;
    logic [31:0] defer;
    logic [31:0] park;
    logic [31:0] early;

    // Its own random stream, so that the load does not depend on the phases before
    void'($value$plusargs("paced_seed=%d", seed));
    void'($urandom(seed));
    start_over({"paced backlog ", load});
    initial_reset(16, 8, 16);
    configure(ADDR_TICK_SHIFT, 32'd0);
    for (int i = 0; i < 4; i++) begin
      configure(ADDR_GAIN_INV0 + 12'(4 * i), 32'd64);
    end
    configure(ADDR_CWND_GAIN, 32'd255);
    configure(ADDR_MRTT_WINDOW, 32'd0);

    // The source shows an ACK in the cycle after it falls due, so the round trip is set one short
    ack_auto            = 1'b1;
    ack_fill_duplicates = fill;
    ack_slotted         = 1'b1;
    wake_slack          = 8000;
    for (int c = 0; c < CONNECTIONS; c++) begin
      set_rtt(c, round_trip - 1);
    end

    // First posts, one a cycle in number order
    repeat (first_post_delay) @(negedge clk);
    for (int c = 0; c < CONNECTIONS; c++) begin
      post(c, FIRST_POST);
    end
    posts_from = cycle;
    waited     = 0;
    while (posted_bytes[CONNECTIONS - 1] == 0 && waited < 4 * CONNECTIONS) begin
      @(negedge clk);
      waited++;
    end
    if (posted_bytes[CONNECTIONS - 1] == 0) begin
      fail($sformatf("paced backlog %s: first posts not taken within %0d cycles", load, waited));
    end
    last_post  = cycle;
    post_sweep = 1'b1;
    $display("paced backlog %s: first posts offered from now %0d", load, posts_from - anchor);

    // Window
    axil_read(ADDR_DEFER, defer_before);
    axil_read(ADDR_PARK, park_before);
    axil_read(ADDR_EARLY_POP, early_before);
    while (cycle < last_post + lead_in) begin
      @(negedge clk);
    end
    window_from  = cycle;
    acks_before  = ack_accepted;
    stale_before = stale_acks;
    descs_before = desc_accepted;
    low_before   = ack_ready_low_cycles;
    repeat (window_cycles) begin
      @(negedge clk);
    end
    acks  = ack_accepted - acks_before;
    descs = desc_accepted - descs_before;
    axil_read(ADDR_DEFER, defer);
    axil_read(ADDR_PARK, park);
    axil_read(ADDR_EARLY_POP, early);

    // Judgement
    ack_rate     = acks * 1000 / window_cycles;
    release_rate = descs * 1000 / window_cycles;
    $display("paced backlog %s: %0d ACKs (%0d duplicate) and %0d descriptors in %0d cycles from now %0d", load,
             acks, stale_acks - stale_before, descs, window_cycles, window_from - anchor);
    $display("paced backlog %s: %0d deferrals, %0d parks and %0d early pops after the first posts", load,
             defer - defer_before, park - park_before, early - early_before);
    $display("paced backlog %s: %0d ACKs and %0d releases per 1000 cycles, s_ack_tready low in %0d cycles", load,
             ack_rate, release_rate, ack_ready_low_cycles - low_before);
    $display("FIGURE backlog_%s_ack_per_kcycle %0d", load, ack_rate);
    $display("FIGURE backlog_%s_release_per_kcycle %0d", load, release_rate);
    if (ack_rate < ACK_FLOOR) begin
      fail($sformatf("paced backlog %s: %0d ACKs per 1000 cycles, floor %0d", load, ack_rate, ACK_FLOOR));
    end
    if (release_rate < RELEASE_FLOOR) begin
      fail($sformatf("paced backlog %s: %0d releases per 1000 cycles, floor %0d", load, release_rate,
                     RELEASE_FLOOR));
    end

    // Counters once the sources are quiet
    ack_auto = 1'b0;
    stop_sources();
    check_counters(1'b0);
  endtask

  task automatic run_pacing();
    int cluster_offsets [$] = '{5, 7, 9, 11};
    check_estimator_vectors();
    initial_reset(16, 8, 16);
    pacing_phase();

    // Exact ticks, other gains
    core_reset(4);
    wait_core_ready();
    configure(ADDR_TICK_SHIFT, 32'd0);
    configure(ADDR_MRTT_WINDOW, 32'd0);
    configure(ADDR_GAIN_INV0, 32'd40);
    configure(ADDR_GAIN_INV0 + 12'h4, 32'd100);
    configure(ADDR_GAIN_INV0 + 12'hC, 32'd30);
    configure(ADDR_CWND_GAIN, 32'd200);
    configure(ADDR_MSS, 32'd700);
    pacing_phase();

    core_reset(4);
    wait_core_ready();
    parked_window_phase();
    far_park_phase();

    core_reset(4);
    wait_core_ready();
    reciprocal_sweep_phase();
    parked_same_due_phase();
    parked_same_due_phase(1'b1, 256);
    foreach (cluster_offsets[i]) begin
      parked_same_due_phase(1'b1, 72, cluster_offsets[i], 3);
    end
    parked_load_phase();
  endtask

  // One paced-backlog phase alone, for probes outside the sign-off list: +paced_load=NAME (b),
  // +paced_rt=N (894), +paced_fill=0|1 (0), +paced_lead=N (6000), +paced_window=N (20000),
  // +paced_delay=N (1)
  task automatic run_paced();
    string load_name;
    int    round_trip;
    int    fill;
    int    lead_in;
    int    window_cycles;
    int    delay;

    if (!$value$plusargs("paced_load=%s", load_name)) load_name = "b";
    if (!$value$plusargs("paced_rt=%d", round_trip)) round_trip = 894;
    if (!$value$plusargs("paced_fill=%d", fill)) fill = 0;
    if (!$value$plusargs("paced_lead=%d", lead_in)) lead_in = 6000;
    if (!$value$plusargs("paced_window=%d", window_cycles)) window_cycles = 20000;
    if (!$value$plusargs("paced_delay=%d", delay)) delay = 1;
    paced_backlog_phase(load_name, round_trip, 1'(fill), lead_in, window_cycles, 2, delay);
  endtask

  // ---------------------------------------------------------------------------
  // Top sequence and watchdog
  // ---------------------------------------------------------------------------

  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    scoreboard_clear();
    reset_traffic_config();
    $display("test %s, clock period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload":   run_workload();
      "reset_core": run_reset_core();
      "reset_lite": run_reset_lite();
      "reset_all":  run_reset_all();
      "collide":    run_collide();
      "unspread":   run_unspread();
      "stall":      run_stall();
      "smallgain":  run_smallgain();
      "wrap":       run_wrap();
      "bist":       run_bist();
      "regs":       run_regs();
      "pacing":     run_pacing();
      "paced":      run_paced();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  initial begin
    #(period_ns * 150000.0);
    fail("watchdog: run exceeded 150000 cycles");
    finish_test();
  end

  always @(posedge clk) begin
    if (errors > 200) begin
      finish_test();
    end
  end

endmodule
