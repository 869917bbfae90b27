// ---------------------------------------------------------------------------
// grignan_slot_search.sv  Single-cycle next occupied slot search
// ---------------------------------------------------------------------------
// The range is distance 1..L from the base slot, with L = 1023 while
// whole_ring is set and L = (end_slot - base_slot) mod 1024 otherwise. The
// ring is searched as 32 groups of 32 slots, in two halves: the part after
// the base, then the part that wraps past slot 1023. Both ends of the range
// and the wrap flag are held in registers, decoded one cycle ahead, so the
// search starts from register outputs instead of comparing slot numbers.
module grignan_slot_search
  import grignan_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [SLOTS-1:0] occupancy,
  input  logic             whole_ring,
  input  logic             next_whole_ring,
  input  logic             hold,
  input  logic [9:0]       skip_slot,
  input  logic [9:0]       next_end_slot,

  input  logic [9:0]       base_slot,
  input  logic [9:0]       end_slot,

  output logic             found,
  output logic [9:0]       slot,
  output logic             wrapped
);

  localparam int GROUPS  = 32;
  localparam int GROUP_W = 32;

  function automatic logic [31:0] above(input logic [4:0] value);
    logic [31:0] mask;

    for (int i = 0; i < 32; i++) begin
      mask[i] = 5'(i) > value;
    end
    return mask;
  endfunction

  function automatic logic [31:0] below(input logic [4:0] value);
    logic [31:0] mask;

    for (int i = 0; i < 32; i++) begin
      mask[i] = 5'(i) < value;
    end
    return mask;
  endfunction

  function automatic logic [31:0] equal(input logic [4:0] value);
    logic [31:0] mask;

    for (int i = 0; i < 32; i++) begin
      mask[i] = 5'(i) == value;
    end
    return mask;
  endfunction

  // Lowest set bit of 32, as {any, index}
  function automatic logic [5:0] first_bit(input logic [31:0] bits);
    logic [31:0]      node_any;
    logic [31:0][4:0] node_index;

    node_any   = bits;
    node_index = '0;
    for (int level = 0; level < 5; level++) begin
      for (int n = 0; n < (16 >> level); n++) begin
        if (node_any[2*n]) begin
          node_any[n]   = 1'b1;
          node_index[n] = node_index[2*n];
        end else begin
          node_any[n]   = node_any[2*n+1];
          node_index[n] = node_index[2*n+1] | (5'd1 << level);
        end
      end
    end

    return {node_any[0], node_index[0]};
  endfunction

  // Exclusive prefix OR of 32
  function automatic logic [31:0] any_below(input logic [31:0] bits);
    logic [31:0] prefix;

    prefix = bits;
    for (int level = 0; level < 5; level++) begin
      for (int i = 31; i >= (1 << level); i--) begin
        prefix[i] = prefix[i] | prefix[i - (1 << level)];
      end
    end
    return {prefix[30:0], 1'b0};
  endfunction

  // ========================================================================
  // Range masks
  // ========================================================================
  logic [GROUPS-1:0]  base_group_after;
  logic [GROUPS-1:0]  base_group_equal;
  logic [GROUPS-1:0]  base_group_before;
  logic [GROUP_W-1:0] base_bit_after;
  logic [GROUP_W-1:0] base_bit_before;
  logic [GROUPS-1:0]  end_group_before;
  logic [GROUPS-1:0]  end_group_equal;
  logic [GROUP_W-1:0] end_bit_upto;
  logic               wrap;
  logic               next_wrap;

  // Limits per group. Outside whole_ring the wrapped half ends at the end
  // slot, and the half after the base ends there too unless the range wraps.
  // They are registered, so that the wrap flag has no fanout into the search.
  logic [GROUPS-1:0]  after_limit;
  logic [GROUPS-1:0]  wrapped_full;
  logic [GROUPS-1:0]  wrapped_base;
  logic [GROUPS-1:0]  wrapped_end;
  logic [GROUPS-1:0]  next_group_before;
  logic [GROUPS-1:0]  next_end_group_before;
  logic [GROUPS-1:0]  next_end_group_equal;

  logic [GROUPS-1:0]  next_group_after;
  logic [GROUPS-1:0]  next_group_equal;
  logic [GROUP_W-1:0] next_bit_after;
  logic [GROUP_W-1:0] next_bit_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      base_group_after  <= above(5'd0);
      base_group_equal  <= equal(5'd0);
      base_group_before <= '0;
      base_bit_after    <= above(5'd0);
      base_bit_before   <= '0;
      end_group_before  <= '0;
      end_group_equal   <= equal(5'd0);
      end_bit_upto      <= equal(5'd0);
      wrap              <= 1'b0;
      after_limit       <= '0;
      wrapped_full      <= '0;
      wrapped_base      <= '0;
      wrapped_end       <= '0;
    end else begin
      if (!hold) begin
        base_group_after  <= next_group_after;
        base_group_equal  <= next_group_equal;
        base_group_before <= next_group_before;
        base_bit_after    <= next_bit_after;
        base_bit_before   <= next_bit_before;
      end

      end_group_before <= next_end_group_before;
      end_group_equal  <= next_end_group_equal;
      end_bit_upto     <= ~above(next_end_slot[4:0]);
      wrap             <= next_wrap;

      after_limit  <= next_end_group_before | {GROUPS{next_wrap}};
      wrapped_end  <= next_end_group_equal & {GROUPS{next_wrap & ~next_whole_ring}};
      if (next_whole_ring) begin
        wrapped_full <= hold ? base_group_before : next_group_before;
        wrapped_base <= hold ? base_group_equal : next_group_equal;
      end else begin
        wrapped_full <= next_end_group_before & {GROUPS{next_wrap}};
        wrapped_base <= '0;
      end

      // A one-hot group mask of zero only occurs before the first reset, so
      // the consistency checks start once the masks hold a slot.
      assert (base_group_equal == '0 || (base_group_equal == equal(base_slot[9:5]) && base_bit_after == above(base_slot[4:0])))
        else $error("slot_search: base masks do not match the base slot");
      assert (base_group_equal == '0 || (end_group_equal == equal(end_slot[9:5]) && end_bit_upto == ~above(end_slot[4:0])))
        else $error("slot_search: end masks do not match the end slot");
      assert (base_group_equal == '0 || wrap == (whole_ring | (end_slot < base_slot)))
        else $error("slot_search: wrap flag does not match the range");
      assert (base_group_equal == '0 || after_limit == (end_group_before | {GROUPS{wrap}})
              && wrapped_full == (whole_ring ? base_group_before : end_group_before & {GROUPS{wrap}})
              && wrapped_base == (base_group_equal & {GROUPS{whole_ring}})
              && wrapped_end == (end_group_equal & {GROUPS{wrap & ~whole_ring}}))
        else $error("slot_search: group limits do not match the range");
    end
  end

  assign next_end_group_before = below(next_end_slot[9:5]);
  assign next_end_group_equal  = equal(next_end_slot[9:5]);
  assign next_group_before     = ~next_group_after & ~next_group_equal;

  // ========================================================================
  // Groups
  // ========================================================================
  logic [GROUPS-1:0]      after_any;
  logic [GROUPS-1:0][4:0] after_index;
  logic [GROUPS-1:0]      wrapped_any;
  logic [GROUPS-1:0][4:0] wrapped_index;

  always_comb begin
    logic [GROUP_W-1:0] bits;
    logic [GROUP_W-1:0] after_bits;
    logic [GROUP_W-1:0] wrapped_bits;
    logic [5:0]         first;

    for (int g = 0; g < GROUPS; g++) begin
      bits = occupancy[g*GROUP_W +: GROUP_W];

      after_bits   = bits
                   & ({GROUP_W{base_group_after[g]}} | ({GROUP_W{base_group_equal[g]}} & base_bit_after))
                   & ({GROUP_W{after_limit[g]}} | ({GROUP_W{end_group_equal[g]}} & end_bit_upto));
      wrapped_bits = bits
                   & ({GROUP_W{wrapped_full[g]}}
                      | ({GROUP_W{wrapped_base[g]}} & base_bit_before)
                      | ({GROUP_W{wrapped_end[g]}} & end_bit_upto));

      first            = first_bit(after_bits);
      after_any[g]     = first[5];
      after_index[g]   = first[4:0];
      first            = first_bit(wrapped_bits);
      wrapped_any[g]   = first[5];
      wrapped_index[g] = first[4:0];
    end
  end

  // ========================================================================
  // Group selection
  // ========================================================================
  // One-hot AND-OR over both halves, the half after the base first
  logic [GROUPS-1:0] after_lower;
  logic [GROUPS-1:0] wrapped_lower;
  logic              after_found;
  logic [GROUPS-1:0] after_first;
  logic [GROUPS-1:0] wrapped_first;
  logic [4:0]        group;
  logic [4:0]        bit_index;

  assign after_lower   = any_below(after_any);
  assign wrapped_lower = any_below(wrapped_any);
  assign after_found   = |after_any;
  assign after_first   = after_any & ~after_lower;
  assign wrapped_first = wrapped_any & ~wrapped_lower & {GROUPS{~after_found}};

  always_comb begin
    group     = '0;
    bit_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group     = group | ({5{after_first[g] | wrapped_first[g]}} & 5'(g));
      bit_index = bit_index | ({5{after_first[g]}} & after_index[g]) | ({5{wrapped_first[g]}} & wrapped_index[g]);
    end
  end

  assign found   = after_found | (|wrapped_any);
  assign wrapped = ~after_found;
  assign slot    = {group, bit_index};

  // Next wrap flag. For a found slot the compare with the next end slot is
  // split at the one-hot group, so that only the bit index arrives late.
  logic found_group_above;
  logic found_group_equal;
  logic found_above_end;

  assign found_group_above = |((after_first | wrapped_first) & above(next_end_slot[9:5]));
  assign found_group_equal = |((after_first | wrapped_first) & equal(next_end_slot[9:5]));
  assign found_above_end   = found_group_above | (found_group_equal & (bit_index > next_end_slot[4:0]));

  always_comb begin
    if (hold) begin
      next_wrap = next_end_slot < base_slot;
    end else if (found) begin
      next_wrap = found_above_end;
    end else begin
      next_wrap = next_end_slot < skip_slot;
    end
    next_wrap = next_wrap | next_whole_ring;
  end

  // ========================================================================
  // Next base masks
  // ========================================================================
  // With nothing found the base skips to skip_slot
  always_comb begin
    if (found) begin
      next_group_after = after_found ? after_lower : wrapped_lower;
      next_group_equal = after_first | wrapped_first;
      next_bit_after   = above(bit_index);
      next_bit_before  = below(bit_index);
    end else begin
      next_group_after = above(skip_slot[9:5]);
      next_group_equal = equal(skip_slot[9:5]);
      next_bit_after   = above(skip_slot[4:0]);
      next_bit_before  = below(skip_slot[4:0]);
    end
  end

endmodule
