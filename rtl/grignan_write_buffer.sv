// ---------------------------------------------------------------------------
// grignan_write_buffer.sv  SRAM write buffer with newest-entry forwarding
// ---------------------------------------------------------------------------
module grignan_write_buffer #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       push,
  input  logic [7:0]                 push_addr,
  input  logic [WIDTH-1:0]           push_data,

  input  logic [7:0]                 lookup_addr,
  output logic                       lookup_hit,
  output logic [WIDTH-1:0]           lookup_data,

  input  logic                       pop,
  output logic                       head_valid,
  output logic [7:0]                 head_addr,
  output logic [WIDTH-1:0]           head_data,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [PTR_W-1:0]   head;
  logic [PTR_W-1:0]   tail;
  logic [COUNT_W-1:0] count_next;
  logic [7:0]         entry_addr [DEPTH];
  logic [WIDTH-1:0]   entry_data [DEPTH];

  // pointer plus distance, modulo DEPTH
  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] pointer, input logic [COUNT_W-1:0] distance);
    logic [PTR_W:0] sum;
    sum = (PTR_W+1)'(pointer) + (PTR_W+1)'(distance);
    return (sum >= (PTR_W+1)'(DEPTH)) ? PTR_W'(sum - (PTR_W+1)'(DEPTH)) : PTR_W'(sum);
  endfunction

  assign tail       = advance(head, count);
  assign head_valid = count != 0;
  assign head_addr  = entry_addr[head];
  assign head_data  = entry_data[head];
  assign count_next = count + COUNT_W'(push) - COUNT_W'(pop && head_valid);

  // ------------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (pop && head_valid) begin
        head <= advance(head, COUNT_W'(1));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_enable;
    logic             entry_clock;
    logic [7:0]       addr_q;
    logic [WIDTH-1:0] data_q;

    assign entry_enable = rst | (push && tail == PTR_W'(i));

    grignan_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_enable),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        addr_q <= '0;
        data_q <= '0;
      end else begin
        addr_q <= push_addr;
        data_q <= push_data;
      end
    end

    assign entry_addr[i] = addr_q;
    assign entry_data[i] = data_q;
  end

  // ------------------------------------------------------------------------
  // Newest matching entry
  // ------------------------------------------------------------------------
  // The entry is chosen in the read cycle, including a push of that cycle,
  // and the result is shown with the SRAM read data in the next cycle. No
  // entry leaves in a read cycle, so the chosen one is still held then.
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] match_next;
  logic             hit;

  always_comb begin
    logic [PTR_W-1:0] index;

    match_next = '0;
    for (int k = 0; k < DEPTH; k++) begin
      index = advance(head, COUNT_W'(k));
      if (COUNT_W'(k) < count && entry_addr[index] == lookup_addr) begin
        match_next        = '0;
        match_next[index] = 1'b1;
      end
    end
    if (push && push_addr == lookup_addr) begin
      match_next       = '0;
      match_next[tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match <= '0;
      hit   <= 1'b0;
    end else begin
      match <= match_next;
      hit   <= |match_next;
    end
  end

  assign lookup_hit = hit;

  always_comb begin
    lookup_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      lookup_data |= {WIDTH{match[i]}} & entry_data[i];
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && count == COUNT_W'(DEPTH) && !pop))
        else $error("write buffer overflow at address %0d", push_addr);
    end
  end

endmodule
