// ---------------------------------------------------------------------------
// grignan_outer_timer.sv  Parked connections and their epoch scanner
// ---------------------------------------------------------------------------
module grignan_outer_timer (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       enable,
  input  logic [4:0] now_epoch,

  input  logic       park,
  input  logic [7:0] park_word,
  input  logic [4:0] park_epoch,

  output logic       scan_valid,
  output logic [7:0] scan_word,
  input  logic       scan_take
);

  localparam int GROUP  = 16;
  localparam int GROUPS = 256 / GROUP;

  logic [255:0] parked;
  logic [4:0]   epoch [256];
  logic [7:0]   pointer;
  logic [4:0]   epoch_age;

  // ------------------------------------------------------------------------
  // Scanner
  // ------------------------------------------------------------------------
  // An entry is due once now_epoch has reached its epoch. Parked epochs are
  // at most 15 ahead, so half the 5-bit circle separates early from due. This
  // also releases an entry that a stalled scanner reaches late.
  assign epoch_age  = now_epoch - epoch[pointer];
  assign scan_valid = enable && parked[pointer] && epoch_age < 5'd16;
  assign scan_word  = pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (enable && (!scan_valid || scan_take)) begin
      pointer <= pointer + 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Entries, gated in groups of 16
  // ------------------------------------------------------------------------
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic              group_enable;
    logic              group_clock;
    logic [GROUP-1:0]  group_parked;
    logic [4:0]        group_epoch [GROUP];

    assign group_enable = rst
                        | (park && park_word[7:4] == 4'(g))
                        | (scan_take && pointer[7:4] == 4'(g));

    grignan_clock_gate u_gate (
      .clk     (clk),
      .enable  (group_enable),
      .scan_en (scan_en),
      .gclk    (group_clock)
    );

    for (genvar j = 0; j < GROUP; j++) begin : g_entry
      localparam int ENTRY = g * GROUP + j;

      always_ff @(posedge group_clock) begin
        if (rst) begin
          group_parked[j] <= 1'b0;
          group_epoch[j]  <= '0;
        end else if (park && park_word == 8'(ENTRY)) begin
          group_parked[j] <= 1'b1;
          group_epoch[j]  <= park_epoch;
        end else if (scan_take && pointer == 8'(ENTRY)) begin
          group_parked[j] <= 1'b0;
        end
      end

      assign epoch[ENTRY] = group_epoch[j];
    end

    assign parked[g * GROUP +: GROUP] = group_parked;
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(park && parked[park_word]))
        else $error("outer timer entry %0d parked twice", park_word);
      assert (!(scan_take && !scan_valid))
        else $error("outer timer take without a due entry");
    end
  end

endmodule
