// ---------------------------------------------------------------------------
// grignan_sram_state.sv  Behavioral stand-in for the unit benches
// ---------------------------------------------------------------------------
module grignan_sram_state (
  input  logic           clk,
  input  logic           rst,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [128-1:0]  wdata,
  output logic [128-1:0]  rdata,
  input  logic           sweep,
  input  logic [7:0]     sweep_addr,
  input  logic           test_sel,
  input  logic           test_ce,
  input  logic           test_we,
  input  logic [7:0]     test_addr,
  input  logic           test_data,
  input  logic           test_compare,
  input  logic           test_expect,
  output logic           test_fail
);
  logic [128-1:0] mem [256];
  logic          m_ce, m_we;
  logic [7:0]    m_addr;
  logic [128-1:0] m_wd;
  logic          cmp_q, exp_q;
  always_comb begin
    if (sweep) begin m_ce = 1; m_we = 1; m_addr = sweep_addr; m_wd = '0; end
    else if (test_sel) begin m_ce = test_ce; m_we = test_we; m_addr = test_addr; m_wd = {128{test_data}}; end
    else begin m_ce = ce; m_we = we; m_addr = addr; m_wd = wdata; end
  end
  always_ff @(posedge clk) begin
    if (m_ce) begin
      if (m_we) begin mem[m_addr] <= m_wd; rdata <= {128{1'bx}}; end
      else rdata <= mem[m_addr];
    end
    if (rst) begin cmp_q <= 0; exp_q <= 0; test_fail <= 0; end
    else begin
      cmp_q <= ~sweep & test_sel & test_ce & ~test_we & test_compare;
      exp_q <= test_expect;
      test_fail <= cmp_q & (|(rdata ^ {128{exp_q}}));
    end
  end
endmodule
