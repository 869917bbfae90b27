// ---------------------------------------------------------------------------
// estimator_tb.sv  Estimator against reference-model vectors
// ---------------------------------------------------------------------------
module estimator_tb;

  import grignan_pkg::*;

  localparam int LAT         = 8;
  localparam int FIELDS      = 18;
  localparam int MAX_VECTORS = 8192;

  // Vector line fields
  localparam int F_DELAY      = 0;
  localparam int F_CONNECTION = 1;
  localparam int F_ACK        = 2;
  localparam int F_TICK       = 3;
  localparam int F_CYCLE      = 4;
  localparam int F_TICK_SHIFT = 5;
  localparam int F_GAIN_INV0  = 6;
  localparam int F_CWND_GAIN  = 10;
  localparam int F_MRTT       = 11;
  localparam int F_INIT_GAP   = 12;
  localparam int F_INIT_CWND  = 13;
  localparam int F_STATE      = 14;
  localparam int F_RING       = 15;
  localparam int F_EXPECTED   = 16;
  localparam int F_STALE      = 17;

  logic [RING_W-1:0] vectors [MAX_VECTORS * FIELDS];

  logic               clk;
  logic               rst;
  logic [3:0]         tick_shift;
  logic [7:0]         gain_inv [4];
  logic [7:0]         cwnd_gain;
  logic [7:0]         mrtt_window;
  logic [GAP_W-1:0]   init_gap;
  logic [CWND_W-1:0]  init_cwnd;
  logic               req_valid;
  logic [WORD_W-1:0]  req_word;
  logic [1:0]         req_bank;
  logic [SEQ_W-1:0]   req_ack;
  logic [23:0]        req_tick;
  logic [31:0]        req_cycle;
  logic [STATE_W-1:0] req_state;
  logic [RING_W-1:0]  req_ring;
  logic               resp_valid;
  logic [WORD_W-1:0]  resp_word;
  logic [1:0]         resp_bank;
  logic [31:0]        resp_cycle;
  logic [STATE_W-1:0] resp_state;
  logic               resp_stale;

  grignan_estimator dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .tick_shift  (tick_shift),
    .gain_inv0   (gain_inv[0]),
    .gain_inv1   (gain_inv[1]),
    .gain_inv2   (gain_inv[2]),
    .gain_inv3   (gain_inv[3]),
    .cwnd_gain   (cwnd_gain),
    .mrtt_window (mrtt_window),
    .init_gap    (init_gap),
    .init_cwnd   (init_cwnd),
    .req_valid   (req_valid),
    .req_word    (req_word),
    .req_bank    (req_bank),
    .req_ack     (req_ack),
    .req_tick    (req_tick),
    .req_cycle   (req_cycle),
    .req_state   (req_state),
    .req_ring    (req_ring),
    .resp_valid  (resp_valid),
    .resp_word   (resp_word),
    .resp_bank   (resp_bank),
    .resp_cycle  (resp_cycle),
    .resp_state  (resp_state),
    .resp_stale  (resp_stale)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ------------------------------------------------------------------------
  // Expected responses, in issue order
  // ------------------------------------------------------------------------
  int                 expected_index [$];
  longint             expected_due [$];
  longint             cycle_count;
  int                 checked;
  int                 errors;

  function automatic logic [RING_W-1:0] field(int vector, int index);
    return vectors[vector * FIELDS + index];
  endfunction

  initial begin
    cycle_count = 0;
    forever begin
      @(posedge clk);
      if (!rst && resp_valid) begin
        if (expected_index.size() == 0) begin
          $error("response at cycle %0d with none expected", cycle_count);
          errors++;
        end else begin
          int     vector;
          longint due;
          vector = expected_index.pop_front();
          due    = expected_due.pop_front();
          checked++;
          if (due != cycle_count
              || {resp_word, resp_bank} != field(vector, F_CONNECTION)[9:0]
              || resp_cycle != field(vector, F_CYCLE)[31:0]
              || resp_state != field(vector, F_EXPECTED)[STATE_W-1:0]
              || resp_stale != field(vector, F_STALE)[0]) begin
            errors++;
            if (errors <= 10) begin
              $display("MISMATCH vector %0d (line %0d) at cycle %0d, due %0d", vector, vector + 1, cycle_count, due);
              $display("  state    got %032h stale %0d", resp_state, resp_stale);
              $display("  expected     %032h stale %0d", field(vector, F_EXPECTED)[STATE_W-1:0],
                       field(vector, F_STALE)[0]);
              $display("  differing bits %032h", resp_state ^ field(vector, F_EXPECTED)[STATE_W-1:0]);
            end
          end
        end
      end else if (!rst && expected_due.size() != 0 && expected_due[0] <= cycle_count) begin
        $error("no response for vector %0d at cycle %0d", expected_index[0], cycle_count);
        void'(expected_index.pop_front());
        void'(expected_due.pop_front());
        errors++;
      end
      cycle_count++;
    end
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------
  task automatic drive_idle();
    req_valid = 1'b0;
    req_word  = 'x;
    req_bank  = 'x;
    req_ack   = 'x;
    req_tick  = 'x;
    req_cycle = 'x;
    req_state = 'x;
    req_ring  = 'x;
  endtask

  initial begin
    string path;
    int    count;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/estimator_vectors.hex";
    end
    for (int i = 0; i < MAX_VECTORS * FIELDS; i++) begin
      vectors[i] = '0;
    end
    $readmemh(path, vectors);

    count = 0;
    while (count < MAX_VECTORS && field(count, F_DELAY) != 0) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end

    checked     = 0;
    errors      = 0;
    drive_idle();
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    for (int vector = 0; vector < count; vector++) begin
      repeat (int'(field(vector, F_DELAY)) - 1) begin
        @(posedge clk);
        #1 drive_idle();
      end
      @(posedge clk);
      #1;
      tick_shift  = field(vector, F_TICK_SHIFT)[3:0];
      for (int g = 0; g < 4; g++) begin
        gain_inv[g] = field(vector, F_GAIN_INV0 + g)[7:0];
      end
      cwnd_gain   = field(vector, F_CWND_GAIN)[7:0];
      mrtt_window = field(vector, F_MRTT)[7:0];
      init_gap    = field(vector, F_INIT_GAP)[GAP_W-1:0];
      init_cwnd   = field(vector, F_INIT_CWND)[CWND_W-1:0];
      req_valid   = 1'b1;
      {req_word, req_bank} = field(vector, F_CONNECTION)[9:0];
      req_ack     = field(vector, F_ACK)[SEQ_W-1:0];
      req_tick    = field(vector, F_TICK)[23:0];
      req_cycle   = field(vector, F_CYCLE)[31:0];
      req_state   = field(vector, F_STATE)[STATE_W-1:0];
      req_ring    = field(vector, F_RING)[RING_W-1:0];
      expected_index.push_back(vector);
      expected_due.push_back(cycle_count + longint'(LAT));
    end
    @(posedge clk);
    #1 drive_idle();
    repeat (LAT + 2) @(posedge clk);

    if (expected_index.size() != 0) begin
      errors += expected_index.size();
    end
    $display("estimator_tb: %0d vectors, %0d responses checked, %0d errors", count, checked, errors);
    if (errors != 0 || checked != count) begin
      $fatal(1, "estimator_tb: FAIL");
    end
    $display("estimator_tb: PASS");
    $finish;
  end

endmodule
