// ---------------------------------------------------------------------------
// grignan_req_ingress.sv  Post stream skid buffer and bank dispatch
// ---------------------------------------------------------------------------
module grignan_req_ingress
  import grignan_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_ready,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] s_req_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_req_tvalid,
  output logic         s_req_tready,

  output logic [3:0]   post_valid,
  output logic [7:0]   post_word,
  output logic [23:0]  post_bytes,
  input  logic [3:0]   post_space,
  output logic         post_event
);

  logic        accept;
  logic        main_valid;
  logic [1:0]  main_bank;
  logic        skid_valid;
  logic [1:0]  skid_bank;
  logic [7:0]  skid_word;
  logic [23:0] skid_bytes;
  logic        main_leaves;
  logic        main_free;
  logic        skid_valid_next;

  assign accept      = s_req_tvalid && s_req_tready;
  assign main_leaves = main_valid && post_space[main_bank];
  assign main_free   = !main_valid || main_leaves;

  for (genvar b = 0; b < 4; b++) begin : g_dispatch
    assign post_valid[b] = main_valid && main_bank == 2'(b);
  end

  // ------------------------------------------------------------------------
  // Main and skid registers
  // ------------------------------------------------------------------------
  // Data loads on enables that depend on registers only. A free register
  // takes the port's data in every cycle, and its valid bit says whether
  // that data was a transfer, so the input valid drives no wide enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      main_bank  <= '0;
      post_word  <= '0;
      post_bytes <= '0;
    end else if (main_free) begin
      main_valid <= skid_valid || accept;
      if (skid_valid) begin
        main_bank  <= skid_bank;
        post_word  <= skid_word;
        post_bytes <= skid_bytes;
      end else begin
        main_bank  <= s_req_tdata[1:0];
        post_word  <= s_req_tdata[9:2];
        post_bytes <= s_req_tdata[33:10];
      end
    end
  end

  assign skid_valid_next = main_free ? (skid_valid && accept) : (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      skid_bank  <= '0;
      skid_word  <= '0;
      skid_bytes <= '0;
    end else begin
      skid_valid <= skid_valid_next;
      if (!skid_valid || main_free) begin
        skid_bank  <= s_req_tdata[1:0];
        skid_word  <= s_req_tdata[9:2];
        skid_bytes <= s_req_tdata[33:10];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Ready and event
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      s_req_tready <= 1'b0;
      post_event   <= 1'b0;
    end else begin
      s_req_tready <= core_ready && !skid_valid_next;
      post_event   <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(accept && skid_valid && !main_free))
        else $error("post ingress overflow");
    end
  end

endmodule
