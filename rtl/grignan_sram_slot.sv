// ---------------------------------------------------------------------------
// grignan_sram_slot.sv  Calendar slot SRAM wrapper
// ---------------------------------------------------------------------------
module grignan_sram_slot
  import grignan_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // functional port
  input  logic               ce,
  input  logic               we,
  input  logic [WORD_W-1:0]  addr,
  input  logic [SLOT_W-1:0]  wdata,
  output logic [SLOT_W-1:0]  rdata,

  // initialization sweep
  input  logic               sweep,
  input  logic [WORD_W-1:0]  sweep_addr,

  // memory test port
  input  logic               test_sel,
  input  logic               test_ce,
  input  logic               test_we,
  input  logic [WORD_W-1:0]  test_addr,
  input  logic               test_data,
  input  logic               test_compare,
  input  logic               test_expect,
  output logic               test_fail
);

  logic               macro_ce;
  logic               macro_we;
  logic [WORD_W-1:0]  macro_addr;
  logic [SLOT_W-1:0]  macro_wdata;
  logic               compare_pending;
  logic               expect_pending;

  // Port select
  always_comb begin
    if (sweep) begin
      macro_ce    = 1'b1;
      macro_we    = 1'b1;
      macro_addr  = sweep_addr;
      macro_wdata = '0;
    end else if (test_sel) begin
      macro_ce    = test_ce;
      macro_we    = test_we;
      macro_addr  = test_addr;
      macro_wdata = {SLOT_W{test_data}};
    end else begin
      macro_ce    = ce;
      macro_we    = we;
      macro_addr  = addr;
      macro_wdata = wdata;
    end
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Test compare
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_pending <= 1'b0;
      expect_pending  <= 1'b0;
      test_fail       <= 1'b0;
    end else begin
      compare_pending <= ~sweep & test_sel & test_ce & ~test_we & test_compare;
      expect_pending  <= test_expect;
      test_fail       <= compare_pending & (|(rdata ^ {SLOT_W{expect_pending}}));
    end
  end

endmodule
