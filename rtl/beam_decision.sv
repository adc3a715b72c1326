// Mask lookup, carrier run tracking and the per-bin weight decision.
module beam_decision
  import prs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // mask read and a configuration write that met it
  input  logic [31:0]             mask_dout,
  input  logic                    mask_forward_s1,
  input  logic [31:0]             mask_write_data,

  // sample tags
  input  logic                    valid_s2,
  input  logic                    sof_s2,
  input  logic                    active_s2,
  input  logic                    valid_s3,
  input  logic                    sof_s3,
  input  logic                    active_s3,
  input  logic [7:0]              bin_s3,
  input  logic [LEVEL_W-1:0]      level_s3,

  // configuration
  input  logic [WEIGHT_W-1:0]     atten,
  input  logic [HOLD_W-1:0]       hold,
  input  logic [WEIGHT_W-1:0]     release_step,

  // carrier lookups of the sample in S3
  output logic [CARRIER_ID_W-1:0] carrier_id,
  output logic [N_CARRIERS-1:0]   key_hot,
  output logic                    frame_start,
  output logic                    clear_sums,
  output logic [CARRIER_ID_W-1:0] next_run_key,
  input  logic                    over_share_flag_s3,
  input  logic [WEIGHT_W-1:0]     over_share_weight_s3,

  // run state seen by the accumulator
  output logic                    keyed_s3,
  output logic                    continues_s3,
  output logic                    close_now,
  output logic                    write_back_now,
  output logic [CARRIER_ID_W-1:0] run_key,
  input  logic                    share_exceeded,

  // weight and hold
  input  logic [WEIGHT_W-1:0]     weight_old,
  input  logic [HOLD_W-1:0]       hold_old,
  output logic [WEIGHT_W-1:0]     weight_new,
  output logic [HOLD_W-1:0]       hold_new,

  // S4 results
  output logic                    valid_s4,
  output logic                    sof_s4,
  output logic [7:0]              bin_s4,
  output logic                    decided_s4,
  output logic [WEIGHT_W-1:0]     weight_s4,
  output logic [WEIGHT_W-1:0]     weight_old_s4,
  output logic                    over_share_s4,
  output logic                    run_over_s4,
  output logic [CARRIER_ID_W-1:0] carrier_id_s4
);

  localparam logic [CARRIER_ID_W:0] CARRIERS = (CARRIER_ID_W + 1)'(N_CARRIERS);

  // MASK ENTRY
  logic [31:0] mask_rd_s2;
  logic        mask_forward_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_rd_s2 <= '0;
      mask_forward_s2 <= 1'b0;
    end else begin
      mask_rd_s2 <= mask_dout;
      mask_forward_s2 <= mask_forward_s1;
    end
  end

  logic [31:0] mask;
  logic        keyed;

  assign mask = mask_forward_s2 ? mask_write_data : mask_rd_s2;
  assign carrier_id = mask[MASK_ID_HI:MASK_ID_LO];
  assign keyed = valid_s2 & active_s2 & mask[MASK_CONFIGURED] & ({1'b0, carrier_id} < CARRIERS);

  always_comb begin
    for (int k = 0; k < N_CARRIERS; k++) begin
      key_hot[k] = keyed & (carrier_id == CARRIER_ID_W'(k));
    end
  end

  logic                    configured_s3;
  logic                    blank_s3;
  logic [CARRIER_ID_W-1:0] carrier_id_s3;
  logic [THRESH_W-1:0]     threshold_s3;
  logic                    hit_s3;

  // RUN STATE AFTER THE SAMPLE NOW IN S4
  // The state registers hold the previous valid sample's view across valid gaps.
  logic run_open;
  logic run_last;
  logic open_next;
  logic last_next;
  logic ends_frame;
  logic pending_close;

  assign ends_frame = valid_s3 & (bin_s3 == 8'hFF);
  assign pending_close = keyed_s3 & (bin_s3 == 8'hFF);
  assign open_next = valid_s3 ? keyed_s3 : (run_open & ~close_now);
  assign last_next = valid_s3 ? ends_frame : run_last;
  assign next_run_key = valid_s3 ? carrier_id_s3 : run_key;

  // CONTINUATION AND CLOSE OF THE SAMPLE NOW IN S3
  // A keyed bin 255 closes its run in the next cycle whether or not a sample follows.
  logic continues;
  logic close_next;
  logic write_back_next;
  logic hit_next;
  logic same_key;

  assign same_key = next_run_key == carrier_id;
  assign continues = keyed & ~sof_s2 & open_next & ~last_next & same_key;
  assign close_next = open_next & (pending_close | (valid_s2 & ~continues));
  assign write_back_next = close_next & ~pending_close & ~(valid_s2 & sof_s2);
  assign hit_next = close_next & keyed & same_key;
  assign frame_start = sof_s2 | last_next;
  assign clear_sums = (valid_s2 & sof_s2) | ends_frame;

  // S3 REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured_s3 <= 1'b0;
      blank_s3 <= 1'b0;
      carrier_id_s3 <= '0;
      threshold_s3 <= '0;
      keyed_s3 <= 1'b0;
      continues_s3 <= 1'b0;
      hit_s3 <= 1'b0;
      run_open <= 1'b0;
      run_last <= 1'b0;
      run_key <= '0;
      close_now <= 1'b0;
      write_back_now <= 1'b0;
    end else begin
      configured_s3 <= mask[MASK_CONFIGURED];
      blank_s3 <= mask[MASK_BLANK];
      carrier_id_s3 <= carrier_id;
      threshold_s3 <= mask[THRESH_W-1:0];
      keyed_s3 <= keyed;
      continues_s3 <= continues;
      hit_s3 <= hit_next;
      run_open <= open_next;
      run_last <= last_next;
      run_key <= next_run_key;
      close_now <= close_next;
      write_back_now <= write_back_next;
    end
  end

  // S4 EDGE STATE
  // This is the single-cycle loop: run_over of one bin feeds the next bin of the run.
  logic over_mask;
  logic run_over;
  logic run_over_prev;
  logic over_share;

  assign over_mask = configured_s3 & (level_s3 > threshold_s3);
  assign run_over = over_mask | (continues_s3 & run_over_prev);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_over_prev <= 1'b0;
    end else if (valid_s3) begin
      run_over_prev <= run_over;
    end
  end

  // A close in this cycle of the sample's own carrier bypasses the flag lookup.
  assign over_share = keyed_s3 & (hit_s3 ? share_exceeded : over_share_flag_s3);

  // WEIGHT AND HOLD DECISION
  logic [WEIGHT_W:0] released;

  assign released = {1'b0, weight_old} + {1'b0, release_step};

  always_comb begin
    if (!configured_s3) begin
      weight_new = WEIGHT_UNITY;
      hold_new = '0;
    end else if (run_over) begin
      weight_new = blank_s3 ? '0 : atten;
      hold_new = hold;
    end else if (over_share) begin
      weight_new = over_share_weight_s3;
      hold_new = hold;
    end else if (hold_old != '0) begin
      weight_new = weight_old;
      hold_new = hold_old - 1'b1;
    end else if ((weight_old >= WEIGHT_UNITY) || (released >= {1'b0, WEIGHT_UNITY})) begin
      weight_new = WEIGHT_UNITY;
      hold_new = '0;
    end else begin
      weight_new = released[WEIGHT_W-1:0];
      hold_new = '0;
    end
  end

  // S4 REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s4 <= 1'b0;
      sof_s4 <= 1'b0;
      bin_s4 <= '0;
      decided_s4 <= 1'b0;
      weight_s4 <= WEIGHT_UNITY;
      weight_old_s4 <= WEIGHT_UNITY;
      over_share_s4 <= 1'b0;
      run_over_s4 <= 1'b0;
      carrier_id_s4 <= '0;
    end else begin
      valid_s4 <= valid_s3;
      sof_s4 <= sof_s3;
      bin_s4 <= bin_s3;
      decided_s4 <= valid_s3 & active_s3;
      weight_s4 <= (valid_s3 & active_s3) ? weight_new : WEIGHT_UNITY;
      weight_old_s4 <= weight_old;
      over_share_s4 <= over_share;
      run_over_s4 <= run_over;
      carrier_id_s4 <= carrier_id_s3;
    end
  end

endmodule
