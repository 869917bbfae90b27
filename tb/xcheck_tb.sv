// ---------------------------------------------------------------------------
// xcheck_tb.sv  Four-state check of the control outputs after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module xcheck_tb;

  logic         clk = 1'b0;
  logic         lite_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;
  logic         jtag_trst_n = 1'b0;
  logic [127:0] m_desc_tdata;
  logic         m_desc_tvalid;
  logic         s_ack_tready;
  logic         s_req_tready;
  logic         jtag_tdo;
  logic [15:0]  scan_out;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  int           unknown = 0;
  int           cycles  = 0;

  always #0.5555 clk = ~clk;

  always @(posedge clk) begin
    lite_clk <= ~lite_clk;
  end

  grignan dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out),
    .jtag_tck       (1'b0),
    .jtag_tms       (1'b1),
    .jtag_tdi       (1'b0),
    .jtag_tdo       (jtag_tdo),
    .jtag_trst_n    (jtag_trst_n),
    .s_ack_tdata    (128'h0),
    .s_ack_tvalid   (1'b0),
    .s_ack_tready   (s_ack_tready),
    .s_req_tdata    (128'h0),
    .s_req_tvalid   (1'b0),
    .s_req_tready   (s_req_tready),
    .m_desc_tdata   (m_desc_tdata),
    .m_desc_tvalid  (m_desc_tvalid),
    .m_desc_tready  (1'b1),
    .s_axil_awaddr  (12'h0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'h0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1)
  );

  // Control outputs after the resets
  task automatic check_controls();
    logic [10:0] controls;
    controls = {m_desc_tvalid, s_ack_tready, s_req_tready, jtag_tdo, s_axil_awready, s_axil_wready, s_axil_bvalid,
                s_axil_arready, s_axil_rvalid, s_axil_bresp[0], s_axil_rresp[0]};
    if (^controls === 1'bx) begin
      unknown++;
      if (unknown <= 5) begin
        $display("xcheck: unknown control output %b at cycle %0d", controls, cycles);
      end
    end
  endtask

  // A run with +no_reset keeps every reset released from time zero, which
  // must leave outputs unknown and fail.
  initial begin
    if ($test$plusargs("no_reset")) begin
      rst_n       = 1'b1;
      lite_rst_n  = 1'b1;
      jtag_trst_n = 1'b1;
    end
    repeat (8) @(posedge clk);
    rst_n       = 1'b1;
    lite_rst_n  = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (8) @(posedge clk);
    repeat (400) begin
      @(negedge clk);
      cycles++;
      check_controls();
    end
    if (unknown == 0) begin
      $display("xcheck: PASS, no unknown control output in %0d cycles after reset", cycles);
    end else begin
      $display("xcheck: FAIL, %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
