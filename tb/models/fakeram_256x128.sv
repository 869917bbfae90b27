// ---------------------------------------------------------------------------
// fakeram_256x128.sv  Simulation model of the 128-bit SRAM macro
// ---------------------------------------------------------------------------
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter int BITS       = 128;
  parameter int WORD_DEPTH = 256;
  parameter int ADDR_WIDTH = 8;

  // SRAM index of the first macro of this kind for +sram_fault
  localparam int INDEX_BASE = 0;

  output logic [BITS-1:0]       rd_out;
  input  logic [ADDR_WIDTH-1:0] addr_in;
  input  logic                  we_in;
  input  logic [BITS-1:0]       wd_in;
  input  logic                  clk;
  input  logic                  ce_in;

  logic [BITS-1:0] memory [WORD_DEPTH];

  bit              fault_planted;
  int              fault_address;
  int              fault_bit;
  bit              fault_value;

  // Fault plant
  // +sram_fault=INDEX:ADDR:BIT:VALUE holds one cell at VALUE. A comma-separated
  // list plants one cell in each SRAM that it names. The bank or calendar
  // number of this macro is the last decimal number in its hierarchical path
  // (a generate index or an instance-name suffix).
  initial begin : fault_plant
    string argument;
    string entry;
    string path;
    int    fault_index;
    int    entry_address;
    int    entry_bit;
    int    entry_value;
    int    number;
    int    scale;
    int    position;
    int    start;

    fault_planted = 0;
    if ($value$plusargs("sram_fault=%s", argument)) begin
      path     = $sformatf("%m");
      number   = 0;
      scale    = 1;
      position = path.len() - 1;
      while (position >= 0 && !(path[position] >= "0" && path[position] <= "9")) begin
        position--;
      end
      while (position >= 0 && path[position] >= "0" && path[position] <= "9") begin
        number   = number + scale * (int'(path[position]) - 48);
        scale    = scale * 10;
        position--;
      end

      start = 0;
      for (int i = 0; i <= argument.len(); i++) begin
        if (i == argument.len() || argument[i] == ",") begin
          entry = argument.substr(start, i - 1);
          start = i + 1;
          if ($sscanf(entry, "%d:%d:%d:%d", fault_index, entry_address, entry_bit, entry_value) != 4) begin
            $fatal(1, "%m: cannot parse +sram_fault entry %s", entry);
          end
          if (fault_index == INDEX_BASE + number) begin
            fault_planted = 1;
            fault_address = entry_address;
            fault_bit     = entry_bit;
            fault_value   = entry_value[0];
            $display("%m: SRAM %0d word %0d bit %0d stuck at %0d", fault_index, fault_address, fault_bit,
                     fault_value);
          end
        end
      end
    end
  end

  // Access
  // Writes replace the word, and a read registers the word on the clock.
  // The output holds in write and idle cycles.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
        if (fault_planted && int'(addr_in) == fault_address) begin
          rd_out[fault_bit] <= fault_value;
        end
      end
    end
  end

endmodule
