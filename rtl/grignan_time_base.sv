// ---------------------------------------------------------------------------
// grignan_time_base.sv  Cycle counter, tick and SRAM sweep
// ---------------------------------------------------------------------------
module grignan_time_base (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  tick_shift,
  output logic [31:0] now,
  output logic [23:0] tick_now,
  output logic        sweep,
  output logic [7:0]  sweep_addr,
  output logic        core_ready
);

  logic [31:0] now_next;
  logic [23:0] tick_next;

  assign now_next  = now + 32'd1;
  assign tick_next = 24'(now_next >> tick_shift);

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      now      <= '0;
      tick_now <= '0;
    end else begin
      now      <= now_next;
      tick_now <= tick_next;
    end
  end

  // Sweep of 256 cycles, now = 0 to 255
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep      <= 1'b1;
      core_ready <= 1'b0;
    end else if (sweep && now[7:0] == 8'hFF) begin
      sweep      <= 1'b0;
      core_ready <= 1'b1;
    end
  end

  assign sweep_addr = now[7:0];

endmodule
