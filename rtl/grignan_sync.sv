// ---------------------------------------------------------------------------
// grignan_sync.sv  Two-flop synchronizer
// ---------------------------------------------------------------------------
module grignan_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= in;
      stage2 <= stage1;
    end
  end

  assign out = stage2;

endmodule
