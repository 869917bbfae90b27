// ---------------------------------------------------------------------------
// grignan_release.sv  Slot pop and hand-off to the banks
// ---------------------------------------------------------------------------
module grignan_release
  import grignan_pkg::*;
#(
  parameter int POP_WORDS = 3
) (
  input  logic                                     rst,
  input  logic [31:0]                              now,

  input  logic [POP_WORDS*SLOT_ENTRIES-1:0]        pop_valid,
  input  logic [POP_WORDS*SLOT_ENTRIES*CONN_W-1:0] pop_conn,
  output logic [POP_WORDS*SLOT_ENTRIES-1:0]        pop_take,

  input  logic [3:0]                               release_ready,
  output logic [3:0]                               release_valid,
  output logic [WORD_W-1:0]                        release_word,
  output logic [31:0]                              release_pop_cycle,
  input  logic                                     desc_space
);

  localparam int POP_ENTRIES = POP_WORDS * SLOT_ENTRIES;

  // The pop is combinational because release_ready already names the next
  // cycle as the bank's read cycle. Entries are scanned oldest word first,
  // so a younger slot goes ahead only when no older entry has a ready bank.
  always_comb begin
    logic [CONN_W-1:0] conn;
    logic              granted;

    pop_take      = '0;
    release_valid = '0;
    release_word  = '0;
    granted       = 1'b0;

    for (int i = 0; i < POP_ENTRIES; i++) begin
      conn = pop_conn[i*CONN_W +: CONN_W];
      if (!granted && pop_valid[i] && release_ready[conn[1:0]] && desc_space && !rst) begin
        granted                 = 1'b1;
        pop_take[i]             = 1'b1;
        release_valid[conn[1:0]] = 1'b1;
        release_word            = conn[CONN_W-1:2];
      end
    end
  end

  assign release_pop_cycle = now;

endmodule
