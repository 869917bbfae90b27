// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test through every scan chain of a netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int PATTERN    = 256;
  localparam int MAX_CYCLES = 16384;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent     [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];
  int                stitched [CHAINS];
  int                longest = 0;
  int                cycles;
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

  // Stitched lengths, one "chain length" line each
  initial begin
    string path;
    int    file;
    int    chain;
    int    length;
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("scan_shift: FAIL, no +lengths file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL, cannot open %s", path);
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d\n", chain, length) != 2 || chain != index || length < 1) begin
        $display("scan_shift: FAIL, line %0d of %s is not 'chain length'", index + 1, path);
        $finish;
      end
      stitched[index] = length;
      longest = length > longest ? length : longest;
    end
    $fclose(file);

    // Every chain gets its own pattern of random runs of one to eight equal
    // bits, then zeros until the pattern has left the longest chain. Runs keep
    // the netlist's activity, and so the simulation time, well below that of
    // random bits.
    cycles = longest + PATTERN + 16;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL, chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit level;
      int run;
      level = 1'($urandom);
      run   = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (run == 0) begin
          level = ~level;
          run   = 1 + $urandom_range(7);
        end
        sent[cycle][chain] = cycle < PATTERN ? level : 1'b0;
        run--;
      end
    end
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = sent[cycle];
      @(negedge clk);
      received[cycle] = scan_out;
    end

    // A bit shifted in at cycle c leaves an L-flop chain at cycle c + L - 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    found;
      bit    inverted;
      string polarity_name;
      found = -1;
      for (int length = 1; length <= cycles - PATTERN + 1 && found < 0; length++) begin
        for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int cycle = length - 1; cycle < cycles && match; cycle++) begin
            if (received[cycle][chain] !== (sent[cycle - length + 1][chain] ^ polarity[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            found    = length;
            inverted = polarity[0];
          end
        end
      end
      polarity_name = inverted ? "inverted" : "true";
      if (found == stitched[chain]) begin
        $display("scan_shift: chain %2d  %5d flops as stitched, pattern of %0d bits out exactly, %s", chain,
                 found, PATTERN, polarity_name);
      end else if (found > 0) begin
        errors++;
        $display("scan_shift: chain %2d  %5d flops, stitched %0d", chain, found, stitched[chain]);
      end else begin
        errors++;
        $display("scan_shift: chain %2d  pattern never reaches scan_out[%0d], stitched %0d", chain, chain,
                 stitched[chain]);
      end
    end

    if (errors == 0) begin
      $display("scan_shift: PASS, %0d chains over %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains wrong", errors, CHAINS);
    end
    $finish;
  end

endmodule
