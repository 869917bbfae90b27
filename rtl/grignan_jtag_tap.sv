// ---------------------------------------------------------------------------
// grignan_jtag_tap.sv  IEEE 1149.1 test access port controller
// ---------------------------------------------------------------------------
module grignan_jtag_tap #(
  parameter logic [31:0] IDCODE_VALUE = 32'h1671_2001,
  parameter int          SRAMS        = 12
) (
  input  logic             clk,
  input  logic             rst_tap,

  // synchronized JTAG pins
  input  logic             jtag_tck_sync,
  input  logic             jtag_tms_sync,
  input  logic             jtag_tdi_sync,
  output logic             jtag_tdo,

  // BIST control and status
  output logic             bist_start,
  output logic             bist_abort,
  output logic [3:0]       bist_select,
  output logic             bist_select_update,
  input  logic             bist_done,
  input  logic             bist_busy,
  input  logic [SRAMS-1:0] bist_fail,
  input  logic [2:0]       bist_result_element,
  input  logic [15:0]      bist_result_signature,
  input  logic [7:0]       bist_result_position,
  input  logic             bist_result_valid
);

  // Instructions
  localparam logic [3:0] IDCODE      = 4'h1;
  localparam logic [3:0] BIST_CTRL   = 4'h8;
  localparam logic [3:0] BIST_STATUS = 4'h9;
  localparam logic [3:0] BIST_RESULT = 4'hA;

  // TAP states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR        = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR        = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [1:0]  settle;
  logic        tck_previous;
  logic        tck_rise;
  logic        tck_fall;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_capture;
  logic [31:0] data_shifted;
  logic [4:0]  data_top;

  // TCK edges
  // Edges are ignored until the synchronizers and the previous-value flop
  // have refilled after a reset, so a TCK held high is not seen as a rise.
  always_ff @(posedge clk) begin
    if (rst_tap) begin
      settle       <= '0;
      tck_previous <= 1'b0;
    end else begin
      settle       <= (settle == 2'd3) ? settle : settle + 2'd1;
      tck_previous <= jtag_tck_sync;
    end
  end

  assign tck_rise = (settle == 2'd3) & jtag_tck_sync & ~tck_previous;
  assign tck_fall = (settle == 2'd3) & ~jtag_tck_sync & tck_previous;

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms_sync ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms_sync ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms_sync ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms_sync ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms_sync ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms_sync ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms_sync ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms_sync ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms_sync ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms_sync ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms_sync ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms_sync ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms_sync ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms_sync ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms_sync ? UPDATE_IR : SHIFT_IR;
      default:          state_next = jtag_tms_sync ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_tap) begin
      state <= TEST_LOGIC_RESET;
    end else if (tck_rise) begin
      state <= state_next;
    end
  end

  // Data register selection
  always_comb begin
    case (instruction)
      IDCODE: begin
        data_top     = 5'd31;
        data_capture = IDCODE_VALUE;
      end
      BIST_CTRL: begin
        data_top     = 5'd1;
        data_capture = '0;
      end
      BIST_STATUS: begin
        data_top     = 5'd25;
        data_capture = 32'({bist_fail, bist_busy, bist_done});
      end
      BIST_RESULT: begin
        data_top     = 5'd31;
        data_capture = {bist_result_valid, bist_result_position, bist_result_signature,
                        bist_result_element, bist_select};
      end
      // BYPASS and every unused code
      default: begin
        data_top     = 5'd0;
        data_capture = '0;
      end
    endcase
  end

  // TDI enters at the top of the selected register.
  always_comb begin
    data_shifted = data_shift >> 1;
    data_shifted[data_top] = jtag_tdi_sync;
  end

  // Capture and shift on TCK rising
  always_ff @(posedge clk) begin
    if (rst_tap) begin
      instruction       <= IDCODE;
      instruction_shift <= '0;
      data_shift        <= '0;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end

      if (tck_rise) begin
        case (state)
          CAPTURE_IR: instruction_shift <= 4'b0001;
          SHIFT_IR:   instruction_shift <= {jtag_tdi_sync, instruction_shift[3:1]};
          CAPTURE_DR: data_shift        <= data_capture;
          SHIFT_DR:   data_shift        <= data_shifted;
          default: ;
        endcase
      end

      if (tck_fall && state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
    end
  end

  // Update on TCK falling
  always_ff @(posedge clk) begin
    if (rst_tap) begin
      bist_start         <= 1'b0;
      bist_abort         <= 1'b1;
      bist_select        <= '0;
      bist_select_update <= 1'b0;
    end else begin
      bist_start         <= 1'b0;
      bist_abort         <= 1'b0;
      bist_select_update <= 1'b0;

      if (tck_fall && state == UPDATE_DR) begin
        case (instruction)
          BIST_CTRL: begin
            bist_start <= data_shift[0] & ~data_shift[1];
            bist_abort <= data_shift[1];
          end
          BIST_RESULT: begin
            bist_select        <= data_shift[3:0];
            bist_select_update <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  // TDO
  always_ff @(posedge clk) begin
    if (rst_tap) begin
      jtag_tdo <= 1'b0;
    end else if (tck_fall) begin
      case (state)
        SHIFT_DR: jtag_tdo <= data_shift[0];
        SHIFT_IR: jtag_tdo <= instruction_shift[0];
        default:  jtag_tdo <= 1'b0;
      endcase
    end
  end

endmodule
