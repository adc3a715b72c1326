// March C- controller for the partitions' SRAMs and the top's plan and log SRAMs.
module top_mbist
  import prs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clock_test_enable,
  input  logic                        hold_test_enable,  // scan_en | test_mode, without the reset term

  input  logic                        start_tck,       // TAP start bit, tck register

  output logic                        running,
  output logic                        done,
  output logic                        started,         // running or done, for the TAP
  output logic [13:0]                 result,          // held while done

  // partitions
  output logic                        bist_en,
  output logic [1:0]                  bist_ram,
  output logic                        bist_port,
  output logic                        bist_men,
  output logic                        bist_wen,
  output logic                        bist_ren,
  output logic [7:0]                  bist_addr,
  output logic                        bist_data,
  output logic                        bist_clear,
  input  logic [N_BEAMS-1:0][2:0]     bist_fail,

  // plan and log SRAMs
  output logic                        plan_bist_men,
  output logic                        log_bist_men,
  output logic                        top_bist_wen,
  output logic                        top_bist_ren,
  output logic [7:0]                  top_bist_addr,
  output logic                        top_bist_data,
  input  logic [63:0]                 plan_word,
  input  logic [63:0]                 log_word
);

  // Phases 0 to 5 test average, mask and weight on ports A and B, phase 6 the plan and
  // phase 7 the log.
  localparam logic [2:0] LAST_PHASE = 3'd7;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    MARCH,
    DRAIN,
    CLOSE
  } state_t;

  // START
  // The synchronizer has no reset, so it shows the TAP bit's true level after rst_n. A run
  // starts only on a 1 that follows a 0 seen since reset.
  logic start_clk;
  logic seen_low;
  logic launch;

  prs_sync u_start_sync (
    .clk (clk),
    .d   (start_tck),
    .q   (start_clk)
  );

  // SEQUENCE
  state_t     state;
  logic [2:0] phase;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;       // write of a read-write element
  logic [2:0] settle;

  logic       pair;
  logic       down;
  logic       address_last;
  logic       op_read;
  logic       op_write;
  logic       op_data;
  logic       step_address;
  logic       element_end;
  logic       next_down;

  assign launch = (state == IDLE) & start_clk & seen_low;

  assign pair = (element != 3'd0) & (element != LAST_ELEMENT);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign address_last = down ? (address == 8'h00) : (address == 8'hFF);
  assign op_read = (element == LAST_ELEMENT) | (pair & ~second);
  assign op_write = (element == 3'd0) | (pair & second);
  assign op_data = op_read ? ((element == 3'd2) | (element == 3'd4)) : ((element == 3'd1) | (element == 3'd3));
  assign step_address = ~pair | second;
  assign element_end = step_address & address_last;
  assign next_down = (element == 3'd2) | (element == 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_low <= 1'b0;
      state <= IDLE;
      phase <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      settle <= '0;
      running <= 1'b0;
      done <= 1'b0;
      started <= 1'b0;
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      if (!start_clk) begin
        seen_low <= 1'b1;
      end else if (launch) begin
        seen_low <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (launch) begin
            state <= OPEN;
            running <= 1'b1;
            done <= 1'b0;
            started <= 1'b1;
            bist_en <= 1'b1;
            bist_clear <= 1'b1;
            phase <= '0;
            settle <= SETTLE_CYCLES;
          end
        end

        OPEN: begin
          settle <= settle - 3'd1;
          if (settle == 3'd0) begin
            state <= MARCH;
            bist_clear <= 1'b0;
            element <= '0;
            address <= '0;
            second <= 1'b0;
          end
        end

        MARCH: begin
          second <= pair & ~second;
          if (step_address) begin
            if (element_end) begin
              address <= next_down ? 8'hFF : 8'h00;
              if (element == LAST_ELEMENT) begin
                state <= DRAIN;
                settle <= SETTLE_CYCLES;
              end else begin
                element <= element + 3'd1;
              end
            end else if (down) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end
        end

        // The last reads of a phase are still being compared here, so the macro selection
        // changes only when this wait ends.
        DRAIN: begin
          settle <= settle - 3'd1;
          if (settle == 3'd0) begin
            if (phase == LAST_PHASE) begin
              state <= CLOSE;
              bist_en <= 1'b0;
              settle <= SETTLE_CYCLES;
            end else begin
              state <= MARCH;
              phase <= phase + 3'd1;
              element <= '0;
              address <= '0;
              second <= 1'b0;
            end
          end
        end

        CLOSE: begin
          settle <= settle - 3'd1;
          if (settle == 3'd0) begin
            state <= IDLE;
            running <= 1'b0;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // PARTITION ACCESS
  logic in_march;
  logic top_phase;
  logic top_op;

  assign in_march = state == MARCH;
  assign top_phase = phase[2] & phase[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ram <= '0;
      bist_port <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      top_op <= 1'b0;
    end else begin
      bist_ram <= phase[2:1];
      bist_port <= phase[0];
      bist_men <= in_march & ~top_phase;
      bist_wen <= in_march & op_write;
      bist_ren <= in_march & op_read;
      bist_addr <= address;
      bist_data <= op_data;
      top_op <= in_march & top_phase;
    end
  end

  // PLAN AND LOG ACCESS
  // A second register stage gives the top's SRAMs the same timing as the partitions' macros.
  // Reads drive the complement of the expected data, as the partitions' collars do.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_bist_men <= 1'b0;
      log_bist_men <= 1'b0;
      top_bist_wen <= 1'b0;
      top_bist_ren <= 1'b0;
      top_bist_addr <= '0;
      top_bist_data <= 1'b0;
    end else begin
      plan_bist_men <= top_op & ~bist_port;
      log_bist_men <= top_op & bist_port;
      top_bist_wen <= bist_wen;
      top_bist_ren <= bist_ren;
      top_bist_addr <= bist_addr;
      top_bist_data <= bist_data ^ bist_ren;
    end
  end

  // PLAN AND LOG COMPARE
  // Read data reaches the capture registers two cycles after the BIST pins. The expected value
  // undoes the complement that the data pin carries on a read.
  logic [1:0] read_at_macro;
  logic [1:0] read_captured;
  logic       data_at_macro;
  logic       data_captured;
  logic       plan_fail;
  logic       log_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_at_macro <= '0;
      read_captured <= '0;
      data_at_macro <= 1'b0;
      data_captured <= 1'b0;
      plan_fail <= 1'b0;
      log_fail <= 1'b0;
    end else begin
      read_at_macro <= {log_bist_men, plan_bist_men} & {2{top_bist_ren}};
      read_captured <= read_at_macro;
      data_at_macro <= top_bist_data ^ top_bist_ren;
      data_captured <= data_at_macro;

      if (bist_clear) begin
        plan_fail <= 1'b0;
        log_fail <= 1'b0;
      end else begin
        if (read_captured[0] & (plan_word != {64{data_captured}})) begin
          plan_fail <= 1'b1;
        end
        if (read_captured[1] & (log_word != {64{data_captured}})) begin
          log_fail <= 1'b1;
        end
      end
    end
  end

  // RESULT
  // Loaded as the run ends and held while done, so the TAP can take it under its synchronized done.
  // No reset, and the gate stays shut in reset, since done may still be seen in tck after rst_n.
  logic result_clk;
  logic finish;

  assign finish = (state == CLOSE) & (settle == 3'd0);

  prs_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (hold_test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= {log_fail, plan_fail, bist_fail};
  end

endmodule
