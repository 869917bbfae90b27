// ---------------------------------------------------------------------------
// grignan_signature.sv  BIST fail-sequence signature register
// ---------------------------------------------------------------------------
module grignan_signature (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        shift,
  input  logic        element_first,
  input  logic        element_last,
  input  logic [2:0]  element,
  input  logic        fail_bit,
  output logic [15:0] signature,
  output logic        fail,
  output logic [2:0]  first_element
);

  // Generator x^16 + x^12 + x^3 + x + 1, primitive, so every x^k for k below
  // 65535 is distinct and a single failing read is located without aliasing.
  localparam logic [15:0] GENERATOR = 16'h100B;

  logic        captured;
  logic        element_failed;
  logic [15:0] remainder;
  logic [15:0] divided;

  // Division step
  // The fail sequence is divided by the generator and the remainder kept as
  // the signature, following "Development of design technique devices of the
  // compact testing with localization of errors and research of their
  // characteristics", section "The device of compact analysis". The sequence
  // enters at x^0 with its first bit highest, so a lone fail bit followed by
  // m more bits leaves x^m mod g.
  assign remainder = element_first ? 16'd0 : signature;
  assign divided   = {remainder[14:0], fail_bit} ^ (remainder[15] ? GENERATOR : 16'd0);

  // The register stops at the end of the first element with a fail, so it
  // holds that element's signature for the locator.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      signature      <= '0;
      element_failed <= 1'b0;
      captured       <= 1'b0;
      fail           <= 1'b0;
      first_element  <= 3'd7;
    end else if (shift && !captured) begin
      signature      <= divided;
      element_failed <= element_last ? 1'b0 : ((element_failed & ~element_first) | fail_bit);
      fail           <= fail | fail_bit;

      if (element_last && ((element_failed && !element_first) || fail_bit)) begin
        captured      <= 1'b1;
        first_element <= element;
      end
    end
  end

endmodule
