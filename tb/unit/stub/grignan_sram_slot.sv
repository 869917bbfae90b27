// ---------------------------------------------------------------------------
// grignan_sram_slot.sv  Behavioral stand-in for the unit benches
// ---------------------------------------------------------------------------
module grignan_sram_slot (
  input  logic        clk,
  input  logic        rst,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        sweep,
  input  logic [7:0]  sweep_addr,
  input  logic        test_sel,
  input  logic        test_ce,
  input  logic        test_we,
  input  logic [7:0]  test_addr,
  input  logic        test_data,
  input  logic        test_compare,
  input  logic        test_expect,
  output logic        test_fail
);
  logic [63:0] memory [256];
  logic        compare_q;
  logic        expect_q;

  always_ff @(posedge clk) begin
    rdata <= 64'hDEAD_BEEF_DEAD_BEEF;
    if (sweep) begin
      memory[sweep_addr] <= '0;
    end else if (test_sel) begin
      if (test_ce && test_we) memory[test_addr] <= {64{test_data}};
      if (test_ce && !test_we) rdata <= memory[test_addr];
    end else if (ce) begin
      if (we) memory[addr] <= wdata;
      else rdata <= memory[addr];
    end
    compare_q <= test_sel & test_compare;
    expect_q  <= test_expect;
    test_fail <= compare_q && (rdata != {64{expect_q}});
  end
endmodule
