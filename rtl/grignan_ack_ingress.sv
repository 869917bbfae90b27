// ---------------------------------------------------------------------------
// grignan_ack_ingress.sv  ACK stream input register and bank dispatch
// ---------------------------------------------------------------------------
module grignan_ack_ingress
  import grignan_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_ready,
  input  logic [31:0]  now,
  input  logic [23:0]  tick_now,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] s_ack_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_ack_tvalid,
  output logic         s_ack_tready,

  output logic [3:0]   ack_valid,
  output logic [7:0]   ack_word,
  output logic [15:0]  ack_seq,
  output logic [23:0]  ack_tick,
  output logic [31:0]  ack_cycle,
  input  logic [3:0]   ack_space,
  output logic         ack_event
);

  logic       accept;
  logic       held;
  logic [1:0] held_bank;
  logic [3:0] arriving;
  logic [3:0] bank_clear;
  logic       ready_next;

  assign accept = s_ack_tvalid && s_ack_tready;

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------
  // The register is the skid stage behind the registered ready. It always
  // empties into its bank's queue in the next cycle, because the ready rule
  // below never lets a bank hold more than two unread ACKs. The record is
  // taken in every cycle and is used only when held is set, which keeps the
  // input port off a wide load enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      held      <= 1'b0;
      held_bank <= '0;
      ack_word  <= '0;
      ack_seq   <= '0;
      ack_tick  <= '0;
      ack_cycle <= '0;
      ack_event <= 1'b0;
    end else begin
      held      <= accept;
      ack_event <= accept;
      held_bank <= s_ack_tdata[1:0];
      ack_word  <= s_ack_tdata[9:2];
      ack_seq   <= s_ack_tdata[25:10];
      ack_tick  <= tick_now;
      ack_cycle <= now;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_dispatch
    assign ack_valid[b] = held && held_bank == 2'(b);
    assign arriving[b]  = accept && s_ack_tdata[1:0] == 2'(b);
  end

  // ------------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------------
  // A bank reads its oldest queued ACK in every ACK cycle (every second
  // cycle), and the state write follows the read by at most 1 + 8 cycles, so
  // an ACK accepted in cycle h must be read by cycle h + 4. The ready for
  // cycle h is raised only if no bank has more than one unread ACK at the
  // start of h, counting the one accepted in h - 1 and the one in this
  // register. With one unread ACK ahead, the new ACK reaches the queue in
  // h + 2 and the one ahead is read by h + 2 at the latest:
  //   ahead accepted in h - 1:  read in h + 1 or h + 2, new one in h + 3 or h + 4
  //   ahead already queued:     read in h or h + 1,     new one in h + 2 or h + 3
  // ack_space from a bank means that no ACK waits there after this cycle's
  // read, so the count below is exact. Two ACKs to one bank back to back are
  // accepted, a third waits, and ACKs spread over the banks flow every cycle.
  for (genvar b = 0; b < 4; b++) begin : g_ready
    assign bank_clear[b] = 2'(arriving[b]) + 2'(ack_valid[b]) + 2'(!ack_space[b]) <= 2'd1;
  end

  assign ready_next = core_ready && &bank_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_ack_tready <= 1'b0;
    end else begin
      s_ack_tready <= ready_next;
    end
  end

endmodule
