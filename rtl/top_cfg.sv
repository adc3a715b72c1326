// Address decoder of the clk domain, serving APB accesses on the top registers, plan, log and beams.
module top_cfg (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clock_test_enable,

  input  logic             request,             // synchronized APB request
  input  logic [15:2]      access_addr,         // pclk registers, held while requested
  input  logic             access_write,
  input  logic [31:0]      access_wdata,
  output logic             acknowledge,
  output logic [31:0]      response_rdata,
  output logic             response_error,

  input  logic             sweep_done,
  input  logic             plan_fresh,
  input  logic             bist_running,
  input  logic             bist_done,

  output logic             freeze_write,
  output logic [3:0]       drops_clear,
  input  logic             freeze,
  input  logic [7:0]       log_pointer,
  input  logic [15:0]      log_wraps,
  input  logic [3:0][15:0] evt_drops,
  input  logic [31:0]      cycle,

  output logic             plan_start,
  input  logic             plan_done,
  input  logic [31:0]      plan_rdata,
  output logic             log_start,
  input  logic             log_done,
  input  logic [31:0]      log_rdata,

  // access fields of the plan and log
  output logic             cfg_write,
  output logic [8:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,

  // beam buses, one copy for each partition
  output logic [3:0]       cfg_req,
  output logic [3:0]       beam_write,
  output logic [3:0][8:0]  beam_addr,
  output logic [3:0][31:0] beam_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata
);

  localparam logic [31:0] DESIGN_ID = 32'h5052_5301;

  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_LOG_CTRL = 6'h02;
  localparam logic [5:0] REG_LOG_STATUS = 6'h03;
  localparam logic [5:0] REG_EVT_DROPS = 6'h04;
  localparam logic [5:0] REG_CYCLE = 6'h08;

  logic        armed;                 // request seen low since the last access began
  logic        busy;
  logic        decoding;
  logic        waiting_plan;
  logic        waiting_log;
  logic        waiting_beam;
  logic        gathering;             // STATUS read collecting the beams' active bits
  logic [3:0]  beam_active;
  logic        start;
  logic        held_clk;
  logic [15:2] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;

  // ACCESS CAPTURE
  // The pclk access registers are stable from before the request rises, so they are taken
  // here under the synchronized request.
  assign start = request & armed & ~busy & sweep_done;

  prs_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (clock_test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_addr <= '0;
      held_write <= 1'b0;
      held_wdata <= '0;
    end else begin
      held_addr <= access_addr;
      held_write <= access_write;
      held_wdata <= access_wdata;
    end
  end

  assign cfg_write = held_write;
  assign cfg_addr = held_addr[10:2];
  assign cfg_wdata = held_wdata;

  // DECODE
  logic       top_window;
  logic       plan_window;
  logic       log_window;
  logic       beam_window;
  logic       locked;
  logic       allowed;
  logic [5:0] top_register;
  logic       gather;
  logic [3:0] beam_go;
  logic       go_plan;
  logic       go_log;
  logic       immediate;

  assign top_window = held_addr[15:8] == 8'h00;
  assign plan_window = held_addr[15:11] == 5'b00010;
  assign log_window = held_addr[15:11] == 5'b00100;
  assign beam_window = held_addr[15:13] == 3'b010;
  assign locked = bist_running | bist_done;
  assign allowed = top_window | (~locked & (plan_window | log_window | beam_window));
  assign top_register = held_addr[7:2];

  // Top STATUS and the beams' STATUS share word offset 1, so the held address reads the
  // beams' own STATUS. While BIST holds the beams, the active bits read 0.
  assign gather = top_window & ~held_write & (top_register == REG_STATUS) & ~locked;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      beam_go[b] = gather | (allowed & beam_window & (held_addr[12:11] == b[1:0]));
    end
  end

  assign go_plan = allowed & plan_window;
  assign go_log = allowed & log_window & ~held_write;
  assign immediate = ~(go_plan | go_log | (|beam_go));

  // TOP REGISTER WRITES
  logic top_write;

  assign top_write = decoding & top_window & held_write;
  assign freeze_write = top_write & (top_register == REG_LOG_CTRL);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      drops_clear[b] = top_write & (top_register == REG_EVT_DROPS + 6'(b));
    end
  end

  // TOP REGISTER READS
  logic [3:0]  active_now;
  logic [31:0] top_value;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      active_now[b] = cfg_ack[b] ? cfg_rdata[b][0] : beam_active[b];
    end
  end

  always_comb begin
    top_value = '0;
    case (top_register)
      REG_ID: top_value = DESIGN_ID;
      REG_STATUS: top_value[7:0] = {active_now & {4{~locked}}, bist_done, bist_running, plan_fresh, sweep_done};
      REG_LOG_CTRL: top_value[0] = freeze;
      REG_LOG_STATUS: top_value = {log_wraps, 8'h00, log_pointer};
      REG_EVT_DROPS + 6'd0: top_value[15:0] = evt_drops[0];
      REG_EVT_DROPS + 6'd1: top_value[15:0] = evt_drops[1];
      REG_EVT_DROPS + 6'd2: top_value[15:0] = evt_drops[2];
      REG_EVT_DROPS + 6'd3: top_value[15:0] = evt_drops[3];
      REG_CYCLE: top_value = cycle;
      default: top_value = '0;
    endcase
  end

  // COMPLETION
  logic        beams_answered;
  logic        complete;
  logic [31:0] response_next;
  logic        answering;
  logic        allowed_q;

  assign beams_answered = waiting_beam & ((cfg_req & ~cfg_ack) == 4'h0);
  assign complete = answering | (waiting_plan & plan_done) | (waiting_log & log_done) | beams_answered;

  // An access that needs no target answers in the cycle after decoding, from the registered
  // window check, so the address decode and the read multiplexer fall in different cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answering <= 1'b0;
      allowed_q <= 1'b0;
    end else begin
      answering <= decoding & immediate;
      if (decoding) begin
        allowed_q <= allowed;
      end
    end
  end

  always_comb begin
    if (waiting_plan) begin
      response_next = plan_rdata;
    end else if (waiting_log) begin
      response_next = log_rdata;
    end else if (waiting_beam & ~gathering) begin
      response_next = cfg_rdata[held_addr[12:11]];
    end else if (!allowed_q) begin
      response_next = '0;
    end else begin
      response_next = top_value;
    end
  end

  // No reset and no clock gate here: the pclk side takes the response under the synchronized
  // acknowledge, so it must not change while the acknowledge may still be seen there. The pclk side
  // completes nothing while rst_n is asserted, and the access is performed again after the sweep.
  always_ff @(posedge clk) begin
    if (complete) begin
      response_rdata <= response_next;
      response_error <= ~allowed_q;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
      busy <= 1'b0;
      decoding <= 1'b0;
      waiting_plan <= 1'b0;
      waiting_log <= 1'b0;
      waiting_beam <= 1'b0;
      gathering <= 1'b0;
      plan_start <= 1'b0;
      log_start <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end else if (start) begin
        armed <= 1'b0;
      end

      if (start) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end

      decoding <= start;
      plan_start <= decoding & go_plan;
      log_start <= decoding & go_log;

      if (decoding) begin
        waiting_plan <= go_plan;
        waiting_log <= go_log;
        waiting_beam <= |beam_go;
        gathering <= gather;
      end else if (complete) begin
        waiting_plan <= 1'b0;
        waiting_log <= 1'b0;
        waiting_beam <= 1'b0;
        gathering <= 1'b0;
      end

      // A request that fell while it was served was cut short by a pclk reset, so its
      // response is dropped.
      if (!request) begin
        acknowledge <= 1'b0;
      end else if (complete & ~armed) begin
        acknowledge <= 1'b1;
      end
    end
  end

  // BEAM BUS COPIES
  // Each partition gets its own copy of the access fields, taken while decoding, so the held
  // registers drive no net across the die. The copies are valid in the cycle that cfg_req rises.
  logic [3:0] beam_clk;

  for (genvar b = 0; b < 4; b++) begin : g_beam_bus
    prs_clock_gate u_beam_gate (
      .clk         (clk),
      .enable      (decoding),
      .test_enable (clock_test_enable),
      .gated_clk   (beam_clk[b])
    );

    always_ff @(posedge beam_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        beam_write[b] <= 1'b0;
        beam_addr[b] <= '0;
        beam_wdata[b] <= '0;
      end else begin
        beam_write[b] <= held_write;
        beam_addr[b] <= held_addr[10:2];
        beam_wdata[b] <= held_wdata;
      end
    end
  end

  // BEAM REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= '0;
      beam_active <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (cfg_ack[b]) begin
          cfg_req[b] <= 1'b0;
        end else if (decoding & beam_go[b]) begin
          cfg_req[b] <= 1'b1;
        end
      end

      if (gathering) begin
        beam_active <= active_now;
      end
    end
  end

endmodule
