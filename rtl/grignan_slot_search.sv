// ---------------------------------------------------------------------------
// grignan_slot_search.sv  Single-cycle next occupied slot search
// ---------------------------------------------------------------------------
// The range is distance 1..L from base_slot, with L = 1023 when whole_ring is
// set and L = (end_slot - base_slot) mod 1024 otherwise, so end_slot equal to
// base_slot searches nothing. The ring is never rotated. The part after base
// and the wrapped part below it are searched side by side as 32 groups of 32.
module grignan_slot_search
  import grignan_pkg::*;
(
  input  logic [SLOTS-1:0] occupancy,
  input  logic [9:0]       base_slot,
  input  logic [9:0]       end_slot,
  input  logic             whole_ring,
  output logic             found,
  output logic [9:0]       slot,
  output logic             wrapped,
  output logic [9:0]       distance
);

  localparam int GROUPS  = 32;
  localparam int GROUP_W = 32;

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

  // Lowest occupied group of 32, as {any, group, bit}
  function automatic logic [10:0] first_group(input logic [31:0]      group_any,
                                              input logic [31:0][4:0] group_bit);
    logic [31:0]      node_any;
    logic [31:0][9:0] node_index;

    node_any = group_any;
    for (int n = 0; n < 32; n++) begin
      node_index[n] = {5'd0, group_bit[n]};
    end

    for (int level = 0; level < 5; level++) begin
      for (int n = 0; n < (16 >> level); n++) begin
        if (node_any[2*n]) begin
          node_any[n]   = 1'b1;
          node_index[n] = node_index[2*n];
        end else begin
          node_any[n]   = node_any[2*n+1];
          node_index[n] = node_index[2*n+1] | (10'd32 << level);
        end
      end
    end

    return {node_any[0], node_index[0]};
  endfunction

  // Thermometers inside a group
  logic [4:0] base_group;
  logic [4:0] base_bit;
  logic [4:0] end_group;
  logic [4:0] end_bit;

  assign base_group = base_slot[9:5];
  assign base_bit   = base_slot[4:0];
  assign end_group  = end_slot[9:5];
  assign end_bit    = end_slot[4:0];

  logic [GROUP_W-1:0] above_base_bit;
  logic [GROUP_W-1:0] below_base_bit;
  logic [GROUP_W-1:0] upto_end_bit;

  always_comb begin
    for (int j = 0; j < GROUP_W; j++) begin
      above_base_bit[j] = 5'(j) > base_bit;
      below_base_bit[j] = 5'(j) < base_bit;
      upto_end_bit[j]   = 5'(j) <= end_bit;
    end
  end

  // Range wraps past slot 1023
  logic wrap;

  assign wrap = whole_ring | (end_slot < base_slot);

  // Masked groups
  logic [GROUPS-1:0]      after_any;
  logic [GROUPS-1:0][4:0] after_index;
  logic [GROUPS-1:0]      wrapped_any;
  logic [GROUPS-1:0][4:0] wrapped_index;

  always_comb begin
    logic [GROUP_W-1:0] after_mask;
    logic [GROUP_W-1:0] upto_mask;
    logic [GROUP_W-1:0] after_bits;
    logic [GROUP_W-1:0] wrapped_bits;
    logic [5:0]         first;

    for (int g = 0; g < GROUPS; g++) begin
      if (5'(g) > base_group) begin
        after_mask = '1;
      end else if (5'(g) == base_group) begin
        after_mask = above_base_bit;
      end else begin
        after_mask = '0;
      end

      if (whole_ring) begin
        if (5'(g) < base_group) begin
          upto_mask = '1;
        end else if (5'(g) == base_group) begin
          upto_mask = below_base_bit;
        end else begin
          upto_mask = '0;
        end
      end else begin
        if (5'(g) < end_group) begin
          upto_mask = '1;
        end else if (5'(g) == end_group) begin
          upto_mask = upto_end_bit;
        end else begin
          upto_mask = '0;
        end
      end

      after_bits   = occupancy[g*GROUP_W +: GROUP_W] & after_mask & (wrap ? '1 : upto_mask);
      wrapped_bits = occupancy[g*GROUP_W +: GROUP_W] & upto_mask & {GROUP_W{wrap}};

      first            = first_bit(after_bits);
      after_any[g]     = first[5];
      after_index[g]   = first[4:0];
      first            = first_bit(wrapped_bits);
      wrapped_any[g]   = first[5];
      wrapped_index[g] = first[4:0];
    end
  end

  // Group level
  logic [10:0] after_first;
  logic [10:0] wrapped_first;

  assign after_first   = first_group(after_any, after_index);
  assign wrapped_first = first_group(wrapped_any, wrapped_index);

  assign found    = after_first[10] | wrapped_first[10];
  assign wrapped  = ~after_first[10];
  assign slot     = after_first[10] ? after_first[9:0] : wrapped_first[9:0];
  assign distance = slot - base_slot;

endmodule
