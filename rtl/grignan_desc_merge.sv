// ---------------------------------------------------------------------------
// grignan_desc_merge.sv  Descriptor merge and output queue
// ---------------------------------------------------------------------------
module grignan_desc_merge
  import grignan_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic [31:0]         now,

  input  logic [3:0]          desc_valid,
  input  logic [4*DESC_W-1:0] desc_data,
  input  logic [4*32-1:0]     desc_pop_cycle,

  output logic [DESC_W-1:0]   m_desc_tdata,
  output logic                m_desc_tvalid,
  input  logic                m_desc_tready,

  output logic                desc_space,
  output logic                desc_event
);

  // Pops stop while more than one descriptor is held. Up to five more are
  // then still on their way from the banks, so six entries sit behind the
  // output register. One held descriptor also keeps the release bound.
  localparam int STORE      = 6;
  localparam int POINTER_W  = 3;
  localparam int OPEN_LEVEL = 1;

  // Merge the bank pulses
  logic              in_valid;
  logic [DESC_W-1:0] in_data;
  logic [31:0]       in_pop_cycle;

  always_comb begin
    in_valid     = |desc_valid;
    in_data      = '0;
    in_pop_cycle = '0;
    for (int b = 0; b < 4; b++) begin
      in_data      = in_data | ({DESC_W{desc_valid[b]}} & desc_data[b*DESC_W +: DESC_W]);
      in_pop_cycle = in_pop_cycle | ({32{desc_valid[b]}} & desc_pop_cycle[b*32 +: 32]);
    end
  end

  // Queue storage behind the output register
  logic [STORE-1:0][DESC_W-1:0] store_data;
  logic [STORE-1:0][31:0]       store_pop_cycle;
  logic [POINTER_W-1:0]         head;
  logic [POINTER_W-1:0]         tail;
  logic [POINTER_W:0]           stored;
  logic [31:0]                  last_stall;

  logic out_free;
  logic from_store;
  logic from_input;
  logic to_store;
  logic out_held;

  assign out_free   = ~m_desc_tvalid | m_desc_tready;
  assign from_store = out_free & (stored != '0);
  assign from_input = out_free & (stored == '0) & in_valid;
  assign to_store   = in_valid & ~from_input;
  assign out_held   = from_store | from_input | (m_desc_tvalid & ~out_free);

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(STORE - 1)) ? '0 : pointer + POINTER_W'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      store_data      <= '0;
      store_pop_cycle <= '0;
      head            <= '0;
      tail            <= '0;
      stored          <= '0;
      m_desc_tvalid   <= 1'b0;
      m_desc_tdata    <= '0;
      desc_event      <= 1'b0;
      desc_space      <= 1'b0;
      last_stall      <= '0;
    end else begin
      desc_event <= m_desc_tvalid & m_desc_tready;

      if (m_desc_tvalid && !m_desc_tready) begin
        last_stall <= now;
      end

      // Output register
      if (out_free) begin
        m_desc_tvalid <= from_store || from_input;
        m_desc_tdata  <= (stored != '0) ? store_data[head] : in_data;
      end
      if (from_store) begin
        head <= advance(head);
      end

      // Storage
      // Every arriving descriptor is written at the tail, and the tail moves
      // on only when it stays. This keeps m_desc_tready off the write enables
      // of the queue.
      if (in_valid) begin
        store_data[tail]      <= in_data;
        store_pop_cycle[tail] <= in_pop_cycle;
      end
      if (to_store) begin
        tail <= advance(tail);
      end

      stored <= stored + (POINTER_W+1)'(to_store) - (POINTER_W+1)'(from_store);

      desc_space <= (stored + (POINTER_W+1)'(to_store) - (POINTER_W+1)'(from_store)
                     + (POINTER_W+1)'(out_held))
                    <= (POINTER_W+1)'(OPEN_LEVEL);

      // Checks
      assert ((desc_valid & (desc_valid - 4'd1)) == 4'd0)
        else $error("desc_merge: two descriptors in one cycle");
      assert (!to_store || stored < (POINTER_W+1)'(STORE) || from_store)
        else $error("desc_merge: descriptor queue overflow");
      assert (!from_store || (now + 32'd1 - store_pop_cycle[head] <= 32'(RELEASE_BOUND))
              || (last_stall - store_pop_cycle[head] < 32'h8000_0000))
        else $error("desc_merge: descriptor presented later than the release bound");
      assert (!from_input || (now + 32'd1 - in_pop_cycle <= 32'(RELEASE_BOUND))
              || (last_stall - in_pop_cycle < 32'h8000_0000))
        else $error("desc_merge: descriptor presented later than the release bound");
    end
  end

endmodule
