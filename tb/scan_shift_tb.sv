// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test through every scan chain of a netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CYCLES = 4200;
  localparam int LONGEST = 2000;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];
  int                errors = 0;

  // Both clocks at the shift period of 10 ns
  always #5 clk = ~clk;

  grignan dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .lite_clk       (clk),
    .lite_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .jtag_tck       (1'b0),
    .jtag_tms       (1'b1),
    .jtag_tdi       (1'b0),
    .jtag_tdo       (),
    .jtag_trst_n    (1'b1),
    .s_ack_tdata    (128'h0),
    .s_ack_tvalid   (1'b0),
    .s_ack_tready   (),
    .s_req_tdata    (128'h0),
    .s_req_tvalid   (1'b0),
    .s_req_tready   (),
    .m_desc_tdata   (),
    .m_desc_tvalid  (),
    .m_desc_tready  (1'b1),
    .s_axil_awaddr  (12'h0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'h0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b1)
  );

  // Shift a random pattern and record what leaves each chain. A run with
  // +stuck=N holds scan_in[N] at zero, which must fail.
  initial begin
    int stuck;
    stuck = -1;
    void'($value$plusargs("stuck=%d", stuck));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      sent[cycle] = CHAINS'($urandom);
      if (stuck >= 0) begin
        sent[cycle][stuck] = 1'b0;
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = sent[cycle];
      @(posedge clk);
      #1;
      received[cycle] = scan_out;
    end

    // Length and polarity of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      found = -1;
      for (int length = 1; length <= LONGEST && found < 0; length++) begin
        for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int cycle = LONGEST; cycle < CYCLES && match; cycle++) begin
            if (received[cycle - 1][chain] !== (sent[cycle - length][chain] ^ polarity[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            found = length;
            $display("scan_shift: chain %0d shifts through %0d flops, %s", chain, length,
                     polarity ? "inverted" : "true");
          end
        end
      end
      if (found < 0) begin
        errors++;
        $display("scan_shift: chain %0d does not carry the pattern to scan_out[%0d]", chain, chain);
      end
    end

    if (errors == 0) begin
      $display("scan_shift: PASS, %0d chains", CHAINS);
    end else begin
      $display("scan_shift: FAIL, %0d chains broken", errors);
    end
    $finish;
  end

endmodule
