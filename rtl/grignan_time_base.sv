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
  logic [31:0] now_ahead;
  logic [3:0]  shift;

  assign now_next = now + 32'd1;

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now_next;
    end
  end

  // Tick
  // The tick is shifted from a private copy of now + 1 and a local copy of
  // tick_shift, so that neither the count's fanout across the block nor the
  // register file's distance lies on the shifter path. A new tick_shift
  // therefore reaches tick_now one cycle later than before.
  always_ff @(posedge clk) begin
    if (rst) begin
      now_ahead <= 32'd1;
      shift     <= 4'd4;
      tick_now  <= '0;
    end else begin
      now_ahead <= now_ahead + 32'd1;
      shift     <= tick_shift;
      tick_now  <= 24'(now_ahead >> shift);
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
