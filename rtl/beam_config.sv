// Configuration bus slave, beam registers, mask port B and the initialization sweep.
module beam_config
  import prs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // configuration bus
  input  logic                cfg_req,
  input  logic                cfg_write,
  input  logic [8:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,

  // status
  input  logic                active,
  input  logic                tracking,
  input  logic                bist_session,
  input  logic                report_dropped,

  // registers
  output logic                enable,
  output logic [2:0]          avg_shift,
  output logic [WEIGHT_W-1:0] atten,
  output logic [HOLD_W-1:0]   hold,
  output logic [WEIGHT_W-1:0] release_step,

  // initialization sweep
  output logic                sweep_done,
  output logic [7:0]          sweep_addr,

  // mask port B
  output logic                mask_b_men,
  output logic                mask_b_write,
  output logic [7:0]          mask_b_addr,
  output logic [31:0]         mask_b_din,
  input  logic [31:0]         mask_b_dout,

  // datapath read of the mask in the same cycle
  input  logic                mask_a_men,
  input  logic [7:0]          mask_a_addr,
  output logic                mask_forward_s1
);

  localparam logic [5:0] CARRIERS = 6'(N_CARRIERS);

  // PORT REGISTERS
  // The bus arrives from the top's decoder late in the cycle, so it is registered before any
  // decoding. The request is held until the acknowledge, which this costs one cycle.
  logic        request;
  logic        access_write;
  logic [8:0]  access_addr;
  logic [31:0] access_wdata;
  logic        armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      request <= cfg_req;
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  // INITIALIZATION SWEEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
      sweep_addr <= '0;
    end else if (!sweep_done) begin
      sweep_addr <= sweep_addr + 1'b1;
      if (sweep_addr == 8'hFF) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // ACCESS CONTROL
  // The registered request is still high for a cycle after the acknowledge, so a request is
  // taken only once it has been seen low since the last one.
  logic accept;
  logic register_write;
  logic mask_access;
  logic busy;
  logic mask_write_1;
  logic mask_read_1;
  logic mask_read_2;
  logic mask_read_3;
  logic mask_done;

  assign accept = request & armed & sweep_done & ~busy;
  assign register_write = accept & access_write & ~access_addr[8];
  assign mask_access = accept & access_addr[8];
  assign mask_done = mask_write_1 | mask_read_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      mask_write_1 <= 1'b0;
      mask_read_1 <= 1'b0;
      mask_read_2 <= 1'b0;
      mask_read_3 <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end else if (accept) begin
        armed <= 1'b0;
      end
      busy <= mask_access | (busy & ~mask_done);
      mask_write_1 <= mask_access & access_write;
      mask_read_1 <= mask_access & ~access_write;
      mask_read_2 <= mask_read_1;
      mask_read_3 <= mask_read_2;
      cfg_ack <= (accept & ~access_addr[8]) | mask_done;
    end
  end

  // MASK PORT B
  // The write data register keeps its value until the next access, so a datapath read that met
  // the write can take it two cycles later. It resets to the sweep value 0.
  logic mask_address_clk;
  logic mask_data_clk;

  prs_clock_gate u_mask_address_gate (
    .clk         (clk),
    .enable      (~sweep_done | mask_access),
    .test_enable (test_enable),
    .gated_clk   (mask_address_clk)
  );

  prs_clock_gate u_mask_data_gate (
    .clk         (clk),
    .enable      (mask_access & access_write),
    .test_enable (test_enable),
    .gated_clk   (mask_data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_b_men <= 1'b0;
    end else begin
      mask_b_men <= ~sweep_done | mask_access;
    end
  end

  always_ff @(posedge mask_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_b_write <= 1'b0;
      mask_b_addr <= '0;
    end else begin
      mask_b_write <= ~sweep_done | access_write;
      mask_b_addr <= sweep_done ? access_addr[7:0] : sweep_addr;
    end
  end

  always_ff @(posedge mask_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_b_din <= '0;
    end else begin
      mask_b_din <= access_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_forward_s1 <= 1'b0;
    end else begin
      mask_forward_s1 <= mask_a_men & mask_b_men & mask_b_write & (mask_a_addr == mask_b_addr);
    end
  end

  // Read data is captured with no logic in front, on a clock opened for that one cycle.
  logic        mask_capture_clk;
  logic [31:0] mask_rd;

  prs_clock_gate u_mask_capture_gate (
    .clk         (clk),
    .enable      (mask_read_2),
    .test_enable (test_enable),
    .gated_clk   (mask_capture_clk)
  );

  always_ff @(posedge mask_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_rd <= '0;
    end else begin
      mask_rd <= mask_b_dout;
    end
  end

  // BEAM REGISTERS
  logic registers_clk;

  prs_clock_gate u_registers_gate (
    .clk         (clk),
    .enable      (register_write),
    .test_enable (test_enable),
    .gated_clk   (registers_clk)
  );

  always_ff @(posedge registers_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      avg_shift <= 3'd3;
      atten <= 10'h080;
      hold <= 6'd4;
      release_step <= 10'h040;
    end else begin
      if (access_addr[7:0] == REG_CTRL) begin
        enable <= access_wdata[0];
      end
      if (access_addr[7:0] == REG_AVG_SHIFT) begin
        avg_shift <= access_wdata[2:0];
      end
      if (access_addr[7:0] == REG_ATTEN) begin
        atten <= access_wdata[WEIGHT_W-1:0];
      end
      if (access_addr[7:0] == REG_HOLD) begin
        hold <= access_wdata[HOLD_W-1:0];
      end
      if (access_addr[7:0] == REG_RELEASE) begin
        release_step <= access_wdata[WEIGHT_W-1:0];
      end
    end
  end

  // Any write clears the drop count, and a write wins over a drop in the same cycle.
  logic [15:0] report_drops;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_drops <= '0;
    end else if (register_write & (access_addr[7:0] == REG_RPT_DROPS)) begin
      report_drops <= '0;
    end else if (report_dropped & ~&report_drops) begin
      report_drops <= report_drops + 1'b1;
    end
  end

  // READ DATA
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    case (access_addr[7:0])
      REG_CTRL:      register_value[0] = enable;
      REG_STATUS:    register_value[3:0] = {bist_session, tracking, sweep_done, active};
      REG_AVG_SHIFT: register_value[2:0] = avg_shift;
      REG_ATTEN:     register_value[WEIGHT_W-1:0] = atten;
      REG_HOLD:      register_value[HOLD_W-1:0] = hold;
      REG_RELEASE:   register_value[WEIGHT_W-1:0] = release_step;
      REG_RPT_DROPS: register_value[15:0] = report_drops;
      REG_PARAM:     register_value[5:0] = CARRIERS;
      default:       register_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (mask_read_3) begin
      cfg_rdata <= mask_rd;
    end else if (accept & ~access_addr[8]) begin
      cfg_rdata <= register_value;
    end
  end

endmodule
