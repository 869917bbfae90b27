// ---------------------------------------------------------------------------
// grignan.sv  Rate-paced transmit scheduler, top level
// ---------------------------------------------------------------------------
module grignan
  import grignan_pkg::*;
#(
  parameter int ESTIMATORS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,
  input  logic         test_mode,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n,

  input  logic [127:0] s_ack_tdata,
  input  logic         s_ack_tvalid,
  output logic         s_ack_tready,

  input  logic [127:0] s_req_tdata,
  input  logic         s_req_tvalid,
  output logic         s_req_tready,

  output logic [127:0] m_desc_tdata,
  output logic         m_desc_tvalid,
  input  logic         m_desc_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready
);

  // ------------------------------------------------------------------------
  // Resets and asynchronous inputs
  // ------------------------------------------------------------------------
  logic rst;
  logic lite_rst;
  logic lite_rst_synchronized;
  logic trst;
  logic tap_rst;
  logic jtag_tck_sync;
  logic jtag_tms_sync;
  logic jtag_tdi_sync;

  grignan_reset_sync u_core_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .rst              (rst),
    .rst_synchronized ()
  );

  grignan_reset_sync u_lite_reset (
    .clk              (lite_clk),
    .rst_n            (lite_rst_n),
    .test_mode        (test_mode),
    .rst              (lite_rst),
    .rst_synchronized (lite_rst_synchronized)
  );

  grignan_reset_sync u_tap_reset (
    .clk              (clk),
    .rst_n            (jtag_trst_n),
    .test_mode        (test_mode),
    .rst              (trst),
    .rst_synchronized ()
  );

  // The test access port runs on the core clock, so a core reset clears it too
  assign tap_rst = trst | rst;

  grignan_sync #(.WIDTH(3)) u_jtag_sync (
    .clk (clk),
    .rst (tap_rst),
    .in  ({jtag_tck, jtag_tms, jtag_tdi}),
    .out ({jtag_tck_sync, jtag_tms_sync, jtag_tdi_sync})
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Time base and initialization sweep
  // ------------------------------------------------------------------------
  logic [31:0] now;
  logic [23:0] tick_now;
  logic        sweep;
  logic [7:0]  sweep_addr;
  logic        core_ready;
  logic [3:0]  tick_shift;

  grignan_time_base u_time_base (
    .clk        (clk),
    .rst        (rst),
    .tick_shift (tick_shift),
    .now        (now),
    .tick_now   (tick_now),
    .sweep      (sweep),
    .sweep_addr (sweep_addr),
    .core_ready (core_ready)
  );

  // ------------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------------
  logic [13:0] mss;
  logic [19:0] init_gap;
  logic [10:0] init_cwnd;
  logic [7:0]  mrtt_window;
  logic [7:0]  gain_inv0;
  logic [7:0]  gain_inv1;
  logic [7:0]  gain_inv2;
  logic [7:0]  gain_inv3;
  logic [7:0]  cwnd_gain;

  // ------------------------------------------------------------------------
  // Memory test bus
  // ------------------------------------------------------------------------
  logic        test_sel;
  logic        test_ce;
  logic        test_we;
  logic [7:0]  test_addr;
  logic        test_data;
  logic        test_compare;
  logic        test_expect;
  logic [11:0] test_fail;

  // ------------------------------------------------------------------------
  // Ingress
  // ------------------------------------------------------------------------
  logic [3:0]  ack_valid;
  logic [7:0]  ack_word;
  logic [15:0] ack_seq;
  logic [23:0] ack_tick;
  logic [31:0] ack_cycle;
  logic [3:0]  ack_space;
  logic        ack_event;

  logic [3:0]  post_valid;
  logic [7:0]  post_word;
  logic [23:0] post_bytes;
  logic [3:0]  post_space;
  logic        post_event;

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

  // ------------------------------------------------------------------------
  // Bank engines
  // ------------------------------------------------------------------------
  logic [3:0]         est_req_valid;
  logic [7:0]         est_req_word  [4];
  logic [15:0]        est_req_ack   [4];
  logic [23:0]        est_req_tick  [4];
  logic [31:0]        est_req_cycle [4];
  logic [127:0]       est_req_state [4];
  logic [255:0]       est_req_ring  [4];

  logic [3:0]         est_resp_valid;
  logic [7:0]         est_resp_word  [4];
  logic [31:0]        est_resp_cycle [4];
  logic [127:0]       est_resp_state [4];
  logic [3:0]         est_resp_stale;

  logic [3:0]         release_ready;
  logic [3:0]         release_valid;
  logic [7:0]         release_word;
  logic [31:0]        release_pop_cycle;
  logic [3:0]         release_in_flight;

  logic [3:0]         desc_valid;
  logic [511:0]       desc_data;
  logic [127:0]       desc_pop_cycle;

  logic [3:0]         ins_valid;
  logic [39:0]        ins_conn;
  logic [95:0]        ins_due;
  logic [3:0]         ins_ready;

  logic [3:0]         early_pop_event;
  logic [3:0]         park_event;
  logic [3:0]         stale_ack_event;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    grignan_bank #(.BANK(bank)) u_bank (
      .clk               (clk),
      .rst               (rst),
      .sweep             (sweep),
      .sweep_addr        (sweep_addr),
      .core_ready        (core_ready),
      .now               (now),
      .tick_now          (tick_now),
      .mss               (mss),
      .ack_valid         (ack_valid[bank]),
      .ack_word          (ack_word),
      .ack_seq           (ack_seq),
      .ack_tick          (ack_tick),
      .ack_cycle         (ack_cycle),
      .ack_space         (ack_space[bank]),
      .post_valid        (post_valid[bank]),
      .post_word         (post_word),
      .post_bytes        (post_bytes),
      .post_space        (post_space[bank]),
      .est_req_valid     (est_req_valid[bank]),
      .est_req_word      (est_req_word[bank]),
      .est_req_ack       (est_req_ack[bank]),
      .est_req_tick      (est_req_tick[bank]),
      .est_req_cycle     (est_req_cycle[bank]),
      .est_req_state     (est_req_state[bank]),
      .est_req_ring      (est_req_ring[bank]),
      .est_resp_valid    (est_resp_valid[bank]),
      .est_resp_word     (est_resp_word[bank]),
      .est_resp_cycle    (est_resp_cycle[bank]),
      .est_resp_state    (est_resp_state[bank]),
      .est_resp_stale    (est_resp_stale[bank]),
      .release_ready     (release_ready[bank]),
      .release_valid     (release_valid[bank]),
      .release_word      (release_word),
      .release_pop_cycle (release_pop_cycle),
      .desc_valid        (desc_valid[bank]),
      .desc_data         (desc_data[bank*128 +: 128]),
      .desc_pop_cycle    (desc_pop_cycle[bank*32 +: 32]),
      .release_in_flight (release_in_flight[bank]),
      .ins_valid         (ins_valid[bank]),
      .ins_conn          (ins_conn[bank*10 +: 10]),
      .ins_due           (ins_due[bank*24 +: 24]),
      .ins_ready         (ins_ready[bank]),
      .early_pop_event   (early_pop_event[bank]),
      .park_event        (park_event[bank]),
      .stale_ack_event   (stale_ack_event[bank]),
      .test_sel          (test_sel),
      .test_ce           (test_ce),
      .test_we           (test_we),
      .test_addr         (test_addr),
      .test_data         (test_data),
      .test_compare      (test_compare),
      .test_expect       (test_expect),
      .test_fail_state   (test_fail[bank]),
      .test_fail_ring    (test_fail[4 + bank]),
      .scan_en           (scan_en)
    );
  end

  // ------------------------------------------------------------------------
  // Estimators
  // ------------------------------------------------------------------------
  // Banks that share an estimator read ACKs on opposite cycle parities, so
  // at most one of them offers a request in any cycle and a plain select
  // serves as the arbiter.
  logic [3:0]   unit_resp_valid;
  logic [1:0]   unit_resp_bank  [4];
  logic [7:0]   unit_resp_word  [4];
  logic [31:0]  unit_resp_cycle [4];
  logic [127:0] unit_resp_state [4];
  logic [3:0]   unit_resp_stale;

  for (genvar unit = 0; unit < 4; unit++) begin : g_estimator
    if (unit < ESTIMATORS) begin : g_used
      logic         req_valid;
      logic [1:0]   req_bank;
      logic [7:0]   req_word;
      logic [15:0]  req_ack;
      logic [23:0]  req_tick;
      logic [31:0]  req_cycle;
      logic [127:0] req_state;
      logic [255:0] req_ring;

      always_comb begin
        req_valid = 1'b0;
        req_bank  = 2'(unit);
        req_word  = '0;
        req_ack   = '0;
        req_tick  = '0;
        req_cycle = '0;
        req_state = '0;
        req_ring  = '0;
        for (int bank = unit; bank < 4; bank += ESTIMATORS) begin
          if (est_req_valid[bank]) begin
            req_valid = 1'b1;
            req_bank  = 2'(bank);
            req_word  = est_req_word[bank];
            req_ack   = est_req_ack[bank];
            req_tick  = est_req_tick[bank];
            req_cycle = est_req_cycle[bank];
            req_state = est_req_state[bank];
            req_ring  = est_req_ring[bank];
          end
        end
      end

      grignan_estimator u_estimator (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .tick_shift  (tick_shift),
        .gain_inv0   (gain_inv0),
        .gain_inv1   (gain_inv1),
        .gain_inv2   (gain_inv2),
        .gain_inv3   (gain_inv3),
        .cwnd_gain   (cwnd_gain),
        .mrtt_window (mrtt_window),
        .init_gap    (init_gap),
        .init_cwnd   (init_cwnd),
        .req_valid   (req_valid),
        .req_word    (req_word),
        .req_bank    (req_bank),
        .req_ack     (req_ack),
        .req_tick    (req_tick),
        .req_cycle   (req_cycle),
        .req_state   (req_state),
        .req_ring    (req_ring),
        .resp_valid  (unit_resp_valid[unit]),
        .resp_word   (unit_resp_word[unit]),
        .resp_bank   (unit_resp_bank[unit]),
        .resp_cycle  (unit_resp_cycle[unit]),
        .resp_state  (unit_resp_state[unit]),
        .resp_stale  (unit_resp_stale[unit])
      );
    end else begin : g_unused
      assign unit_resp_valid[unit] = 1'b0;
      assign unit_resp_bank[unit]  = '0;
      assign unit_resp_word[unit]  = '0;
      assign unit_resp_cycle[unit] = '0;
      assign unit_resp_state[unit] = '0;
      assign unit_resp_stale[unit] = 1'b0;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_response
    localparam int UNIT = bank % ESTIMATORS;

    assign est_resp_valid[bank] = unit_resp_valid[UNIT] && (unit_resp_bank[UNIT] == 2'(bank));
    assign est_resp_word[bank]  = unit_resp_word[UNIT];
    assign est_resp_cycle[bank] = unit_resp_cycle[UNIT];
    assign est_resp_state[bank] = unit_resp_state[UNIT];
    assign est_resp_stale[bank] = unit_resp_stale[UNIT];
  end

  // ------------------------------------------------------------------------
  // Calendar, release and descriptor merge
  // ------------------------------------------------------------------------
  // Four slot words in the pop buffer: with three, a lasting backlog of
  // sparse words often left only connections of busy banks to choose from
  localparam int POP_WORDS = 4;

  logic [POP_WORDS*SLOT_ENTRIES-1:0]        pop_valid;
  logic [POP_WORDS*SLOT_ENTRIES*CONN_W-1:0] pop_conn;
  logic [POP_WORDS*SLOT_ENTRIES-1:0]        pop_take;
  logic [3:0]                               defer_event;
  logic                                     desc_space;
  logic                                     desc_event;

  grignan_calendar #(.POP_WORDS(POP_WORDS)) u_calendar (
    .clk          (clk),
    .rst          (rst),
    .sweep        (sweep),
    .sweep_addr   (sweep_addr),
    .now          (now),
    .ins_valid    (ins_valid),
    .ins_conn     (ins_conn),
    .ins_due      (ins_due),
    .ins_ready    (ins_ready),
    .base_time    (),
    .pop_valid    (pop_valid),
    .pop_conn     (pop_conn),
    .pop_take     (pop_take),
    .defer_event  (defer_event),
    .test_sel     (test_sel),
    .test_ce      (test_ce),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_data    (test_data),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[11:8]),
    .scan_en      (scan_en)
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

  grignan_desc_merge u_desc_merge (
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

  // ------------------------------------------------------------------------
  // AXI4-Lite slave and registers
  // ------------------------------------------------------------------------
  logic        wr_toggle;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic [11:0] rd_addr;
  logic [31:0] rd_data;
  logic        lite_in_reset;
  logic        bist_busy;

  grignan_axil u_axil (
    .lite_clk              (lite_clk),
    .lite_rst              (lite_rst),
    .lite_rst_synchronized (lite_rst_synchronized),
    .core_ready            (core_ready),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .wr_toggle             (wr_toggle),
    .wr_addr               (wr_addr),
    .wr_data               (wr_data),
    .wr_strb               (wr_strb),
    .rd_addr               (rd_addr),
    .rd_data               (rd_data),
    .lite_in_reset         (lite_in_reset)
  );

  grignan_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .core_ready      (core_ready),
    .wr_toggle       (wr_toggle),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_strb         (wr_strb),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .lite_in_reset   (lite_in_reset),
    .ack_event       (ack_event),
    .post_event      (post_event),
    .desc_event      (desc_event),
    .early_pop_event (early_pop_event),
    .defer_event     (defer_event),
    .park_event      (park_event),
    .stale_ack_event (stale_ack_event),
    .bist_busy       (bist_busy),
    .tick_shift      (tick_shift),
    .mss             (mss),
    .init_gap        (init_gap),
    .init_cwnd       (init_cwnd),
    .mrtt_window     (mrtt_window),
    .gain_inv0       (gain_inv0),
    .gain_inv1       (gain_inv1),
    .gain_inv2       (gain_inv2),
    .gain_inv3       (gain_inv3),
    .cwnd_gain       (cwnd_gain)
  );

  // ------------------------------------------------------------------------
  // Memory BIST and test access port
  // ------------------------------------------------------------------------
  logic        bist_start;
  logic        bist_abort;
  logic [3:0]  bist_select;
  logic        bist_select_update;
  logic        bist_done;
  logic [11:0] bist_fail;
  logic [2:0]  bist_result_element;
  logic [15:0] bist_result_signature;
  logic [7:0]  bist_result_position;
  logic        bist_result_valid;

  grignan_bist u_bist (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .core_ready       (core_ready),
    .start            (bist_start),
    .abort_request    (bist_abort),
    .busy             (bist_busy),
    .done             (bist_done),
    .fail             (bist_fail),
    .select           (bist_select),
    .select_update    (bist_select_update),
    .result_element   (bist_result_element),
    .result_signature (bist_result_signature),
    .result_position  (bist_result_position),
    .result_valid     (bist_result_valid),
    .test_sel         (test_sel),
    .test_ce          (test_ce),
    .test_we          (test_we),
    .test_addr        (test_addr),
    .test_data        (test_data),
    .test_compare     (test_compare),
    .test_expect      (test_expect),
    .test_fail        (test_fail)
  );

  grignan_jtag_tap u_tap (
    .clk                   (clk),
    .rst_tap               (tap_rst),
    .jtag_tck_sync         (jtag_tck_sync),
    .jtag_tms_sync         (jtag_tms_sync),
    .jtag_tdi_sync         (jtag_tdi_sync),
    .jtag_tdo              (jtag_tdo),
    .bist_start            (bist_start),
    .bist_abort            (bist_abort),
    .bist_select           (bist_select),
    .bist_select_update    (bist_select_update),
    .bist_done             (bist_done),
    .bist_busy             (bist_busy),
    .bist_fail             (bist_fail),
    .bist_result_element   (bist_result_element),
    .bist_result_signature (bist_result_signature),
    .bist_result_position  (bist_result_position),
    .bist_result_valid     (bist_result_valid)
  );

endmodule
