// Per-carrier frame sums, licensed shares, over-share flags and the report queue.
module beam_carrier_acc
  import prs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // carrier plan broadcast
  input  logic                    plan_valid,
  input  logic [5:0]              plan_slot,
  input  logic [SUM_W-1:0]        plan_share,
  input  logic [WEIGHT_W-1:0]     plan_weight,

  // lookups of the sample in S3
  input  logic [N_CARRIERS-1:0]   key_hot,
  input  logic [CARRIER_ID_W-1:0] carrier_id,
  input  logic                    frame_start,
  input  logic                    clear_sums,
  input  logic [CARRIER_ID_W-1:0] next_run_key,
  output logic                    over_share_flag_s3,
  output logic [WEIGHT_W-1:0]     over_share_weight_s3,

  // accumulation and close in S4
  input  logic                    keyed_s3,
  input  logic                    continues_s3,
  input  logic [LEVEL_W-1:0]      level_s3,
  input  logic                    close_now,
  input  logic                    write_back_now,
  input  logic [CARRIER_ID_W-1:0] run_key,
  output logic                    share_exceeded,

  // reports
  output logic                    rpt_valid,
  input  logic                    rpt_ready,
  output logic [31:0]             rpt_data,
  output logic                    report_dropped
);

  localparam logic [SUM_W-1:0] SHARE_NEVER = '1;
  localparam logic [SUM_W-1:0] SUM_MAX = '1;
  localparam int DEPTH = N_CARRIERS - 1;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int REPORT_W = 1 + CARRIER_ID_W + REPORT_SUM_W;

  // PLAN PORT REGISTERS
  logic                  plan_valid_q;
  logic [5:0]            plan_slot_q;
  logic [SUM_W-1:0]      plan_share_q;
  logic [WEIGHT_W-1:0]   plan_weight_q;
  logic                  plan_clk;

  prs_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan_valid),
    .test_enable (test_enable),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid_q <= 1'b0;
    end else begin
      plan_valid_q <= plan_valid;
    end
  end

  always_ff @(posedge plan_clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_slot_q <= '0;
      plan_share_q <= '0;
      plan_weight_q <= '0;
    end else begin
      plan_slot_q <= plan_slot;
      plan_share_q <= plan_share;
      plan_weight_q <= plan_weight;
    end
  end

  // PER-CARRIER REGISTERS
  logic [SUM_W-1:0]      share [N_CARRIERS];
  logic [WEIGHT_W-1:0]   over_share_weight [N_CARRIERS];
  logic [SUM_W-1:0]      frame_sum [N_CARRIERS];
  logic [N_CARRIERS-1:0] sum_valid;
  logic [N_CARRIERS-1:0] flag;
  logic [N_CARRIERS-1:0] run_hot;
  logic [SUM_W-1:0]      work_sum;

  always_comb begin
    for (int k = 0; k < N_CARRIERS; k++) begin
      run_hot[k] = run_key == CARRIER_ID_W'(k);
    end
  end

  for (genvar k = 0; k < N_CARRIERS; k++) begin : g_carrier
    logic                plan_load;
    logic                plan_carrier_clk;
    logic                sum_carrier_clk;
    logic [SUM_W-1:0]    share_q;
    logic [WEIGHT_W-1:0] weight_q;
    logic [SUM_W-1:0]    sum_q;

    assign plan_load = plan_valid_q & (plan_slot_q == 6'(k));

    prs_clock_gate u_plan_gate (
      .clk         (clk),
      .enable      (plan_load),
      .test_enable (test_enable),
      .gated_clk   (plan_carrier_clk)
    );

    always_ff @(posedge plan_carrier_clk or negedge rst_n) begin
      if (!rst_n) begin
        share_q <= SHARE_NEVER;
        weight_q <= WEIGHT_UNITY;
      end else begin
        share_q <= plan_share_q;
        weight_q <= plan_weight_q;
      end
    end

    assign share[k] = share_q;
    assign over_share_weight[k] = weight_q;

    prs_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (write_back_now & run_hot[k]),
      .test_enable (test_enable),
      .gated_clk   (sum_carrier_clk)
    );

    always_ff @(posedge sum_carrier_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_q <= '0;
      end else begin
        sum_q <= work_sum;
      end
    end

    assign frame_sum[k] = sum_q;

    // A frame clear in the same cycle as a write-back wins, because that sum belongs to the old frame.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_valid[k] <= 1'b0;
      end else if (clear_sums) begin
        sum_valid[k] <= 1'b0;
      end else if (write_back_now & run_hot[k]) begin
        sum_valid[k] <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flag[k] <= 1'b0;
      end else if (close_now & run_hot[k]) begin
        flag[k] <= share_exceeded;
      end
    end
  end

  // S3 LOOKUPS
  // Each lookup bypasses a close in the same cycle whose result has not reached the carrier registers.
  logic [SUM_W-1:0]    sum_pick;
  logic [WEIGHT_W-1:0] weight_pick;
  logic                flag_pick;
  logic [SUM_W-1:0]    share_pick;
  logic [SUM_W-1:0]    sum_start;
  logic                flag_start;
  logic                closing_key;

  always_comb begin
    sum_pick = '0;
    weight_pick = '0;
    flag_pick = 1'b0;
    share_pick = '0;
    for (int k = 0; k < N_CARRIERS; k++) begin
      sum_pick |= frame_sum[k] & {SUM_W{key_hot[k] & sum_valid[k]}};
      weight_pick |= over_share_weight[k] & {WEIGHT_W{key_hot[k]}};
      flag_pick |= flag[k] & key_hot[k];
      share_pick |= share[k] & {SUM_W{next_run_key == CARRIER_ID_W'(k)}};
    end
  end

  assign closing_key = run_key == carrier_id;

  always_comb begin
    if (frame_start) begin
      sum_start = '0;
    end else if (write_back_now & closing_key) begin
      sum_start = work_sum;
    end else begin
      sum_start = sum_pick;
    end
  end

  assign flag_start = (close_now & closing_key) ? share_exceeded : flag_pick;

  logic [SUM_W-1:0] sum_start_s3;
  logic [SUM_W-1:0] run_share;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_start_s3 <= '0;
      over_share_flag_s3 <= 1'b0;
      over_share_weight_s3 <= WEIGHT_UNITY;
      run_share <= SHARE_NEVER;
    end else begin
      sum_start_s3 <= sum_start;
      over_share_flag_s3 <= flag_start;
      over_share_weight_s3 <= weight_pick;
      run_share <= share_pick;
    end
  end

  // RUN SUM AND CLOSE
  // One adder serves the open run. Its carry is kept as a 33rd bit that holds the run at the saturated sum,
  // so the carry selects nothing in the cycle it is made. A close compares the finished sum with the run's
  // share, and a saturated sum exceeds every share but SHARE_NEVER.
  logic [SUM_W:0] run_sum;
  logic           run_saturated;

  assign run_saturated = run_sum[SUM_W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_sum <= '0;
    end else if (keyed_s3 & ~(continues_s3 & run_saturated)) begin
      run_sum <= {1'b0, continues_s3 ? run_sum[SUM_W-1:0] : sum_start_s3} + (SUM_W + 1)'(level_s3);
    end
  end

  assign work_sum = run_saturated ? SUM_MAX : run_sum[SUM_W-1:0];
  assign share_exceeded = run_saturated ? (run_share != SHARE_NEVER) : (run_sum[SUM_W-1:0] > run_share);

  // REPORT WORD
  logic [REPORT_W-1:0]     report;
  logic [REPORT_SUM_W-1:0] report_sum;

  assign report_sum = work_sum[SUM_W-1] ? '1 : work_sum[SUM_W-2:SUM_W-1-REPORT_SUM_W];
  assign report = {share_exceeded, run_key, report_sum};

  // REPORT QUEUE
  // The output register is one of the N_CARRIERS places, so the array holds one fewer.
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] stored;
  logic [REPORT_W-1:0] entry [DEPTH];
  logic [REPORT_W-1:0] head;
  logic [REPORT_W-1:0] out_word;
  logic               full;
  logic               accept;
  logic               out_free;
  logic               take_head;
  logic               take_direct;
  logic               write_entry;

  assign full = stored == COUNT_W'(DEPTH);
  assign accept = close_now & ~full;
  assign report_dropped = close_now & full;
  assign out_free = ~rpt_valid | rpt_ready;
  assign take_head = out_free & (stored != '0);
  assign take_direct = out_free & (stored == '0) & accept;
  assign write_entry = accept & ~take_direct;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                entry_clk;
    logic [REPORT_W-1:0] entry_q;

    prs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_entry & (write_ptr == PTR_W'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= report;
      end
    end

    assign entry[e] = entry_q;
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head |= entry[e] & {REPORT_W{read_ptr == PTR_W'(e)}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      rpt_valid <= 1'b0;
    end else begin
      if (write_entry) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (take_head) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      stored <= stored + COUNT_W'(write_entry) - COUNT_W'(take_head);
      if (out_free) begin
        rpt_valid <= take_head | take_direct;
      end
    end
  end

  logic out_clk;

  prs_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (take_head | take_direct),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word <= '0;
    end else begin
      out_word <= take_head ? head : report;
    end
  end

  assign rpt_data = {2'b00, out_word};

endmodule
