// Carrier plan SRAM with its APB staging, initialization sweep and round-robin broadcast.
module top_plan
  import prs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clock_test_enable,

  input  logic                start,          // one cycle, fields held until done
  input  logic                write,
  input  logic [7:0]          entry,
  input  logic                high,
  input  logic [31:0]         wdata,
  output logic                done,
  output logic [31:0]         rdata,

  output logic                sweep_done,
  output logic [N_BEAMS-1:0]  plan_valid,
  output logic [5:0]          plan_slot,
  output logic [31:0]         plan_share,
  output logic [WEIGHT_W-1:0] plan_weight,
  output logic                plan_fresh,

  input  logic                bist_en,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [7:0]          bist_addr,
  input  logic [63:0]         bist_din,
  output logic [63:0]         read_word       // captured SRAM word, also compared by BIST
);

  localparam logic [63:0] SWEEP_WORD = {22'd0, WEIGHT_UNITY, 32'hFFFF_FFFF};

  logic        sweeping;
  logic [7:0]  pointer;           // sweep address, then broadcast entry
  logic        apb_commit;
  logic        apb_read;
  logic        broadcast;

  // PORT OWNER
  // The sweep owns the port for 256 cycles after reset; afterwards an APB commit or low-word
  // read wins over the broadcast, which then reads the same entry a cycle later.
  assign apb_commit = ~sweeping & start & write & high;
  assign apb_read = ~sweeping & start & ~write & ~high;
  assign broadcast = ~sweeping & ~apb_commit & ~apb_read;

  // STAGING REGISTER
  logic        staging_clk;
  logic [31:0] staging;

  prs_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (start & write & ~high),
    .test_enable (clock_test_enable),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
    end else begin
      staging <= wdata;
    end
  end

  // SRAM PINS
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [7:0]  ram_addr;
  logic        ram_sweep;
  logic [63:0] ram_din;
  logic [63:0] ram_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      pointer <= '0;
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      ram_addr <= '0;
      ram_sweep <= 1'b0;
    end else begin
      ram_men <= 1'b1;
      ram_wen <= sweeping | apb_commit;
      ram_sweep <= sweeping;
      ram_ren <= ~sweeping & ~apb_commit;
      ram_addr <= (apb_commit | apb_read) ? entry : pointer;

      if (sweeping | broadcast) begin
        pointer <= pointer + 8'd1;
      end

      if (pointer == 8'hFF) begin
        sweeping <= 1'b0;
      end
    end
  end

  // The data select is registered with the write enable, since the sweep's write of entry 255 is issued as
  // sweeping falls. APB write data stays in the staging and APB registers until the commit is done.
  assign ram_din = ram_sweep ? SWEEP_WORD : {wdata, staging};

  prs_sram_1p_256x64 u_plan_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (ram_men),
    .wen       (ram_wen),
    .ren       (ram_ren),
    .addr      (ram_addr),
    .din       (ram_din),
    .dout      (ram_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // READ PIPELINE
  logic       ram_broadcast;
  logic       ram_apb_read;
  logic       read_broadcast;
  logic       read_apb;
  logic [7:0] read_entry;
  logic       word_apb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_broadcast <= 1'b0;
      ram_apb_read <= 1'b0;
      read_broadcast <= 1'b0;
      read_apb <= 1'b0;
      read_entry <= '0;
      word_apb <= 1'b0;
      read_word <= '0;
      plan_valid <= '0;
      plan_slot <= '0;
    end else begin
      ram_broadcast <= broadcast;
      ram_apb_read <= apb_read;
      read_broadcast <= ram_broadcast;
      read_apb <= ram_apb_read;
      read_entry <= ram_addr;
      word_apb <= read_apb;
      read_word <= ram_dout;
      for (int b = 0; b < N_BEAMS; b++) begin
        plan_valid[b] <= read_broadcast & (read_entry[7:6] == b[1:0]);
      end
      plan_slot <= read_entry[5:0];
    end
  end

  assign plan_share = read_word[31:0];
  assign plan_weight = read_word[32 +: WEIGHT_W];

  // APB RESPONSE
  logic        quick_done;
  logic        latch_clk;
  logic [31:0] high_latch;

  prs_clock_gate u_latch_gate (
    .clk         (clk),
    .enable      (word_apb),
    .test_enable (clock_test_enable),
    .gated_clk   (latch_clk)
  );

  always_ff @(posedge latch_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_latch <= '0;
    end else begin
      high_latch <= read_word[63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quick_done <= 1'b0;
    end else begin
      quick_done <= start & (write | high);
    end
  end

  assign done = quick_done | word_apb;
  assign rdata = word_apb ? read_word[31:0] : high_latch;
  assign sweep_done = ~sweeping;

  // PLAN FRESH
  // Broadcast reads issued after a commit are counted; the flag rises three cycles after the
  // 256th, once that entry has been sent.
  logic [8:0] fresh_count;
  logic [1:0] fresh_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_count <= '0;
      fresh_delay <= '0;
      plan_fresh <= 1'b0;
    end else begin
      if (apb_commit) begin
        fresh_count <= '0;
      end else if (broadcast & ~fresh_count[8]) begin
        fresh_count <= fresh_count + 9'd1;
      end

      if (apb_commit) begin
        fresh_delay <= '0;
        plan_fresh <= 1'b0;
      end else begin
        fresh_delay <= {fresh_delay[0], fresh_count[8]};
        plan_fresh <= fresh_delay[1];
      end
    end
  end

endmodule
