// IEEE 1149.1 TAP with IDCODE, BYPASS and the BIST control and status register.
module top_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        clock_test_enable,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_start,
  input  logic        bist_started,      // clk registers
  input  logic        bist_done,
  input  logic [13:0] bist_result        // clk registers, held while done
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1A9F_0001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST = 4'b1000;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end

      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // BIST STATUS
  // started and done cross on synchronizers. Each change of a run's state moves only one of them,
  // and running and done are decoded from both after one more stage, so a capture shows running or
  // done at every tck edge once a run has started. rst_n after a finished run clears both at once,
  // and the synchronizers may then take started's old 1 with done's new 0 for one edge; running
  // also needs started still 1 at the synchronizer's output, so that edge shows neither. The result
  // is taken when the synchronized done rises, while the clk side holds it.
  logic        started_tck;
  logic        done_tck;
  logic        started_seen;
  logic        done_seen;
  logic        result_clk;
  logic [13:0] result_tck;
  logic        running;
  logic [17:0] bist_status;

  prs_sync u_started_sync (
    .clk (tck),
    .d   (bist_started),
    .q   (started_tck)
  );

  prs_sync u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_tck)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      started_seen <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      started_seen <= started_tck;
      done_seen <= done_tck;
    end
  end

  prs_clock_gate u_result_gate (
    .clk         (tck),
    .enable      (done_tck & ~done_seen),
    .test_enable (clock_test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge trst_n) begin
    if (!trst_n) begin
      result_tck <= '0;
    end else begin
      result_tck <= bist_result;
    end
  end

  assign running = started_seen & started_tck & ~done_seen;

  assign bist_status = {result_tck & {14{done_seen}}, done_seen & (result_tck == 14'd0), done_seen, running, bist_start};

  // DATA REGISTERS
  // One shift register serves all three; the instruction sets where tdi enters.
  logic [31:0] dr_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
      bist_start <= 1'b0;
    end else begin
      if (state == CAPTURE_DR) begin
        case (instruction)
          IR_IDCODE: dr_shift <= IDCODE_VALUE;
          IR_BIST: dr_shift <= {14'd0, bist_status};
          default: dr_shift <= '0;
        endcase
      end else if (state == SHIFT_DR) begin
        case (instruction)
          IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
          IR_BIST: dr_shift[17:0] <= {tdi, dr_shift[17:1]};
          default: dr_shift[0] <= tdi;
        endcase
      end

      if ((state == UPDATE_DR) & (instruction == IR_BIST)) begin
        bist_start <= dr_shift[0];
      end
    end
  end

  // TDO ON THE FALLING EDGE
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
