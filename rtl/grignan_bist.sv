// ---------------------------------------------------------------------------
// grignan_bist.sv  March C- memory BIST for the twelve SRAMs
// ---------------------------------------------------------------------------
module grignan_bist
  import grignan_pkg::*;
#(
  parameter int SRAMS = 12
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,
  input  logic              core_ready,

  // control and status
  input  logic              start,
  input  logic              abort_request,
  output logic              busy,
  output logic              done,
  output logic [SRAMS-1:0]  fail,

  // result of the selected SRAM
  input  logic [3:0]        select,
  input  logic              select_update,
  output logic [2:0]        result_element,
  output logic [15:0]       result_signature,
  output logic [7:0]        result_position,
  output logic              result_valid,

  // broadcast test port
  output logic              test_sel,
  output logic              test_ce,
  output logic              test_we,
  output logic [WORD_W-1:0] test_addr,
  output logic              test_data,
  output logic              test_compare,
  output logic              test_expect,
  input  logic [SRAMS-1:0]  test_fail
);

  localparam logic [15:0] GENERATOR = 16'h100B;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  march_element;
  logic [7:0]  address;
  logic        write_phase;

  logic        op_write;
  logic        op_value;
  logic        op_down;
  logic        address_done;
  logic        element_done;
  logic        run_done;
  logic        stop;

  logic [2:0]  track_compare;
  logic [2:0]  track_first;
  logic [2:0]  track_last;
  logic [2:0]  track_element [3];

  logic        signature_clear;
  logic [15:0] signature [SRAMS];
  logic [2:0]  first_element [SRAMS];

  logic [SRAMS-1:0] part_hit;
  logic [15:0]      part_signature [SRAMS];
  logic [2:0]       part_element [SRAMS];
  logic [15:0]      any_signature;
  logic [2:0]       any_element;

  logic        locate_request;
  logic        locate_settle;
  logic        locate_restart;
  logic        locating;
  logic [15:0] locate_power;
  logic [7:0]  locate_count;

  // March C- decode
  // Element 0 writes zeros, elements 1 to 4 read then write each address,
  // element 5 reads zeros. Elements 3 and 4 run downwards.
  always_comb begin
    op_write = 1'b0;
    op_value = 1'b0;
    op_down  = 1'b0;
    case (march_element)
      3'd0: begin
        op_write = 1'b1;
        op_value = 1'b0;
      end
      3'd1: begin
        op_write = write_phase;
        op_value = write_phase;
      end
      3'd2: begin
        op_write = write_phase;
        op_value = ~write_phase;
      end
      3'd3: begin
        op_write = write_phase;
        op_value = write_phase;
        op_down  = 1'b1;
      end
      3'd4: begin
        op_write = write_phase;
        op_value = ~write_phase;
        op_down  = 1'b1;
      end
      default: begin
        op_write = 1'b0;
        op_value = 1'b0;
      end
    endcase
  end

  assign address_done = (march_element == 3'd0 || march_element == 3'd5) ? 1'b1 : write_phase;
  assign element_done = address_done & (address == 8'hFF);
  assign stop         = abort_request | ~test_mode;
  assign run_done     = (state == DRAIN) & track_compare[2] & track_last[2] & (track_element[2] == 3'd4);

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst || stop) begin
      state         <= IDLE;
      march_element <= '0;
      address       <= '0;
      write_phase   <= 1'b0;
      done          <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
            done  <= 1'b0;
          end
        end
        WAIT: begin
          march_element <= '0;
          address       <= '0;
          write_phase   <= 1'b0;
          if (core_ready) begin
            state <= RUN;
          end
        end
        RUN: begin
          write_phase <= ~address_done & ~write_phase;
          if (address_done) begin
            address <= address + 8'd1;
          end
          if (element_done) begin
            march_element <= march_element + 3'd1;
            if (march_element == 3'd5) begin
              state <= DRAIN;
            end
          end
        end
        default: begin
          if (run_done) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy            = (state != IDLE);
  assign signature_clear = (state == IDLE) & start;

  // Test port and read tracking
  // Read data returns one cycle after the port and the wrapper registers its
  // compare, so fail bits line up with the third tracking stage.
  always_ff @(posedge clk) begin
    if (rst || stop) begin
      test_sel         <= 1'b0;
      test_ce          <= 1'b0;
      test_we          <= 1'b0;
      test_addr        <= '0;
      test_data        <= 1'b0;
      test_compare     <= 1'b0;
      test_expect      <= 1'b0;
      track_compare    <= '0;
      track_first      <= '0;
      track_last       <= '0;
      track_element[0] <= '0;
      track_element[1] <= '0;
      track_element[2] <= '0;
    end else begin
      test_sel         <= (state == RUN);
      test_ce          <= (state == RUN);
      test_we          <= (state == RUN) & op_write;
      test_addr        <= op_down ? ~address : address;
      test_data        <= op_value;
      test_compare     <= (state == RUN) & ~op_write;
      test_expect      <= op_value;
      track_compare    <= {track_compare[1:0], (state == RUN) & ~op_write};
      track_first      <= {track_first[1:0], address == 8'h00};
      track_last       <= {track_last[1:0], address == 8'hFF};
      track_element[0] <= march_element - 3'd1;
      track_element[1] <= track_element[0];
      track_element[2] <= track_element[1];
    end
  end

  // Signature registers
  for (genvar i = 0; i < SRAMS; i++) begin : g_signature
    grignan_signature u_signature (
      .clk           (clk),
      .rst           (rst),
      .clear         (signature_clear),
      .shift         (track_compare[2]),
      .element_first (track_first[2]),
      .element_last  (track_last[2]),
      .element       (track_element[2]),
      .fail_bit      (test_fail[i]),
      .signature     (signature[i]),
      .fail          (fail[i]),
      .first_element (first_element[i])
    );
  end

  // Selected result
  // The selection takes two register stages. Each SRAM's signature is first
  // masked by the select into a register of its own, and the twelve masked
  // values are then ORed, so that no multiplexer sits on the wires that
  // gather them.
  always_ff @(posedge clk) begin
    if (rst) begin
      part_hit <= '0;
      for (int i = 0; i < SRAMS; i++) begin
        part_signature[i] <= '0;
        part_element[i]   <= '0;
      end
    end else begin
      for (int i = 0; i < SRAMS; i++) begin
        part_hit[i]       <= select == 4'(i);
        part_signature[i] <= (select == 4'(i)) ? signature[i] : '0;
        part_element[i]   <= (select == 4'(i)) ? first_element[i] : '0;
      end
    end
  end

  always_comb begin
    any_signature = '0;
    any_element   = '0;
    for (int i = 0; i < SRAMS; i++) begin
      any_signature = any_signature | part_signature[i];
      any_element   = any_element | part_element[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_element   <= 3'd7;
      result_signature <= '0;
      locate_request   <= 1'b0;
      locate_settle    <= 1'b0;
      locate_restart   <= 1'b0;
    end else begin
      result_element   <= (|part_hit) ? any_element : 3'd7;
      result_signature <= any_signature;

      // The restart waits until a capture made by the last fail bit has
      // passed both result stages.
      locate_request <= select_update | run_done;
      locate_settle  <= locate_request;
      locate_restart <= locate_settle;
    end
  end

  // Locator
  // Steps x^k from k = 0 until it equals the signature. A single fail at
  // position j of an element leaves x^(255-j), so j is the complement of k.
  always_ff @(posedge clk) begin
    if (rst || signature_clear) begin
      locating        <= 1'b0;
      locate_power    <= 16'd1;
      locate_count    <= '0;
      result_position <= '0;
      result_valid    <= 1'b0;
    end else if (locate_restart) begin
      locating        <= (result_element != 3'd7);
      locate_power    <= 16'd1;
      locate_count    <= '0;
      result_position <= '0;
      result_valid    <= 1'b0;
    end else if (locating) begin
      if (locate_power == result_signature) begin
        locating        <= 1'b0;
        result_position <= ~locate_count;
        result_valid    <= 1'b1;
      end else begin
        locating     <= (locate_count != 8'hFF);
        locate_power <= {locate_power[14:0], 1'b0} ^ (locate_power[15] ? GENERATOR : 16'd0);
        locate_count <= locate_count + 8'd1;
      end
    end
  end

endmodule
