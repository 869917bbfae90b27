// ---------------------------------------------------------------------------
// grignan_reset_sync.sv  Reset port synchronizer with test bypass
// ---------------------------------------------------------------------------
module grignan_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Both stages load from the port, so they need no reset of their own and
  // are defined two edges into any reset.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  // In test mode the port drives the reset directly so that scan capture
  // controls it.
  assign rst = test_mode ? ~rst_n : stage2;

endmodule
