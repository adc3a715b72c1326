// One beam of the power-robbing suppressor, hardened once and placed four times.
module prs_beam
  import prs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [2*SAMPLE_W-1:0]       in_data,
  input  logic [7:0]                  in_bin,
  input  logic                        in_sof,
  input  logic                        in_valid,

  output logic [2*SAMPLE_W-1:0]       out_data,
  output logic [7:0]                  out_bin,
  output logic                        out_sof,
  output logic                        out_valid,

  input  logic                        cfg_req,
  input  logic                        cfg_write,
  input  logic [8:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata,

  input  logic                        plan_valid,
  input  logic [5:0]                  plan_slot,
  input  logic [SUM_W-1:0]            plan_share,
  input  logic [WEIGHT_W-1:0]         plan_weight,
  input  logic                        plan_fresh,

  output logic                        rpt_valid,
  input  logic                        rpt_ready,
  output logic [31:0]                 rpt_data,

  output logic                        evt_valid,
  output logic [EVT_W-1:0]            evt_data,

  input  logic                        bist_en,
  input  logic [1:0]                  bist_ram,
  input  logic                        bist_port,
  input  logic                        bist_men,
  input  logic                        bist_wen,
  input  logic                        bist_ren,
  input  logic [7:0]                  bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_clear,
  output logic [2:0]                  bist_fail,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // RESET AND TEST
  // The reset register is bypassed in test mode, so a shifted 0 never resets the partition.
  logic reset_q;
  logic reset_n;
  logic test_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_q <= 1'b0;
    end else begin
      reset_q <= 1'b1;
    end
  end

  assign reset_n = test_mode ? rst_n : reset_q;
  // Gates stay open while the partition is in reset, so registers behind them are clocked and
  // reset even where the reset never makes an edge.
  assign test_enable = scan_en | test_mode | ~reset_n;
  assign scan_out = '0;

  // CONNECTIONS
  logic                     tracking;
  logic                     active;
  logic                     sweep_done;
  logic [7:0]               sweep_addr;
  logic                     enable;
  logic [2:0]               avg_shift;
  logic [2:0]               avg_shift_s2;
  logic [WEIGHT_W-1:0]      atten;
  logic [HOLD_W-1:0]        hold;
  logic [WEIGHT_W-1:0]      release_step;
  logic                     bist_session;
  logic                     functional_block;
  logic                     report_dropped;

  logic [2*SAMPLE_W-1:0]    data_s0;
  logic [7:0]               bin_s1;
  logic                     valid_s2;
  logic                     sof_s2;
  logic                     track_s2;
  logic                     active_s2;
  logic [7:0]               bin_s2;
  logic                     valid_s3;
  logic                     sof_s3;
  logic                     active_s3;
  logic [7:0]               bin_s3;
  logic [AVG_W-1:0]         power_high_s2;
  logic [6:0]               power_low_s2;
  logic [LEVEL_W-1:0]       level_s3;

  logic                     avg_a_men;
  logic [7:0]               avg_a_addr;
  logic [AVG_W-1:0]         avg_a_dout;
  logic                     avg_b_men;
  logic [7:0]               avg_b_addr;
  logic [AVG_W-1:0]         avg_b_din;
  logic [AVG_W-1:0]         avg_b_dout;
  logic                     mask_a_men;
  logic [7:0]               mask_a_addr;
  logic [31:0]              mask_a_dout;
  logic                     mask_b_men;
  logic                     mask_b_write;
  logic [7:0]               mask_b_addr;
  logic [31:0]              mask_b_din;
  logic [31:0]              mask_b_dout;
  logic                     mask_forward_s1;
  logic                     weight_a_men;
  logic [7:0]               weight_a_addr;
  logic [WEIGHT_WORD_W-1:0] weight_a_dout;
  logic                     weight_b_men;
  logic [7:0]               weight_b_addr;
  logic [WEIGHT_WORD_W-1:0] weight_b_din;
  logic [WEIGHT_WORD_W-1:0] weight_b_dout;

  logic [CARRIER_ID_W-1:0]  carrier_id;
  logic [N_CARRIERS-1:0]    key_hot;
  logic                     frame_start;
  logic                     clear_sums;
  logic [CARRIER_ID_W-1:0]  next_run_key;
  logic                     over_share_flag_s3;
  logic [WEIGHT_W-1:0]      over_share_weight_s3;
  logic                     keyed_s3;
  logic                     continues_s3;
  logic                     close_now;
  logic                     write_back_now;
  logic [CARRIER_ID_W-1:0]  run_key;
  logic                     share_exceeded;

  logic [WEIGHT_W-1:0]      weight_old;
  logic [HOLD_W-1:0]        hold_old;
  logic [WEIGHT_W-1:0]      weight_new;
  logic [HOLD_W-1:0]        hold_new;

  logic                     valid_s4;
  logic                     sof_s4;
  logic [7:0]               bin_s4;
  logic                     decided_s4;
  logic [WEIGHT_W-1:0]      weight_s4;
  logic [WEIGHT_W-1:0]      weight_old_s4;
  logic                     over_share_s4;
  logic                     run_over_s4;
  logic [CARRIER_ID_W-1:0]  carrier_id_s4;

  logic                     ram_bist_en;
  logic [2:0]               ram_bist_men_a;
  logic [2:0]               ram_bist_men_b;
  logic [2:0]               ram_bist_wen;
  logic [2:0]               ram_bist_ren;
  logic [2:0][7:0]          ram_bist_addr;
  logic [2:0]               ram_bist_data;

  // UNITS
  beam_ingress u_ingress (
    .clk           (clk),
    .rst_n         (reset_n),
    .in_data       (in_data),
    .in_bin        (in_bin),
    .in_sof        (in_sof),
    .in_valid      (in_valid),
    .sweep_done    (sweep_done),
    .enable        (enable),
    .plan_fresh    (plan_fresh),
    .bist_session  (bist_session),
    .tracking      (tracking),
    .active        (active),
    .avg_a_men     (avg_a_men),
    .avg_a_addr    (avg_a_addr),
    .mask_a_men    (mask_a_men),
    .mask_a_addr   (mask_a_addr),
    .weight_a_men  (weight_a_men),
    .weight_a_addr (weight_a_addr),
    .data_s0       (data_s0),
    .bin_s1        (bin_s1),
    .valid_s2      (valid_s2),
    .sof_s2        (sof_s2),
    .track_s2      (track_s2),
    .active_s2     (active_s2),
    .bin_s2        (bin_s2),
    .valid_s3      (valid_s3),
    .sof_s3        (sof_s3),
    .active_s3     (active_s3),
    .bin_s3        (bin_s3)
  );

  beam_power u_power (
    .clk           (clk),
    .rst_n         (reset_n),
    .data_s0       (data_s0),
    .avg_shift     (avg_shift),
    .avg_shift_s2  (avg_shift_s2),
    .power_high_s2 (power_high_s2),
    .power_low_s2  (power_low_s2)
  );

  beam_average u_average (
    .clk        (clk),
    .rst_n      (reset_n),
    .avg_dout   (avg_a_dout),
    .sweep_done (sweep_done),
    .sweep_addr (sweep_addr),
    .avg_shift_s2 (avg_shift_s2),
    .bin_s1     (bin_s1),
    .valid_s2   (valid_s2),
    .track_s2   (track_s2),
    .bin_s2     (bin_s2),
    .power_high_s2 (power_high_s2),
    .power_low_s2  (power_low_s2),
    .level_s3   (level_s3),
    .avg_b_men  (avg_b_men),
    .avg_b_addr (avg_b_addr),
    .avg_b_din  (avg_b_din)
  );

  beam_decision u_decision (
    .clk                  (clk),
    .rst_n                (reset_n),
    .mask_dout            (mask_a_dout),
    .mask_forward_s1      (mask_forward_s1),
    .mask_write_data      (mask_b_din),
    .valid_s2             (valid_s2),
    .sof_s2               (sof_s2),
    .active_s2            (active_s2),
    .valid_s3             (valid_s3),
    .sof_s3               (sof_s3),
    .active_s3            (active_s3),
    .bin_s3               (bin_s3),
    .level_s3             (level_s3),
    .atten                (atten),
    .hold                 (hold),
    .release_step         (release_step),
    .carrier_id           (carrier_id),
    .key_hot              (key_hot),
    .frame_start          (frame_start),
    .clear_sums           (clear_sums),
    .next_run_key         (next_run_key),
    .over_share_flag_s3   (over_share_flag_s3),
    .over_share_weight_s3 (over_share_weight_s3),
    .keyed_s3             (keyed_s3),
    .continues_s3         (continues_s3),
    .close_now            (close_now),
    .write_back_now       (write_back_now),
    .run_key              (run_key),
    .share_exceeded       (share_exceeded),
    .weight_old           (weight_old),
    .hold_old             (hold_old),
    .weight_new           (weight_new),
    .hold_new             (hold_new),
    .valid_s4             (valid_s4),
    .sof_s4               (sof_s4),
    .bin_s4               (bin_s4),
    .decided_s4           (decided_s4),
    .weight_s4            (weight_s4),
    .weight_old_s4        (weight_old_s4),
    .over_share_s4        (over_share_s4),
    .run_over_s4          (run_over_s4),
    .carrier_id_s4        (carrier_id_s4)
  );

  beam_carrier_acc u_carrier_acc (
    .clk                  (clk),
    .rst_n                (reset_n),
    .test_enable          (test_enable),
    .plan_valid           (plan_valid),
    .plan_slot            (plan_slot),
    .plan_share           (plan_share),
    .plan_weight          (plan_weight),
    .key_hot              (key_hot),
    .carrier_id           (carrier_id),
    .frame_start          (frame_start),
    .clear_sums           (clear_sums),
    .next_run_key         (next_run_key),
    .over_share_flag_s3   (over_share_flag_s3),
    .over_share_weight_s3 (over_share_weight_s3),
    .keyed_s3             (keyed_s3),
    .continues_s3         (continues_s3),
    .level_s3             (level_s3),
    .close_now            (close_now),
    .write_back_now       (write_back_now),
    .run_key              (run_key),
    .share_exceeded       (share_exceeded),
    .rpt_valid            (rpt_valid),
    .rpt_ready            (rpt_ready),
    .rpt_data             (rpt_data),
    .report_dropped       (report_dropped)
  );

  beam_weight u_weight (
    .clk           (clk),
    .rst_n         (reset_n),
    .weight_dout   (weight_a_dout),
    .sweep_done    (sweep_done),
    .sweep_addr    (sweep_addr),
    .bin_s1        (bin_s1),
    .valid_s2      (valid_s2),
    .active_s2     (active_s2),
    .bin_s2        (bin_s2),
    .valid_s3      (valid_s3),
    .active_s3     (active_s3),
    .bin_s3        (bin_s3),
    .weight_old    (weight_old),
    .hold_old      (hold_old),
    .weight_new    (weight_new),
    .hold_new      (hold_new),
    .weight_b_men  (weight_b_men),
    .weight_b_addr (weight_b_addr),
    .weight_b_din  (weight_b_din)
  );

  beam_scaler u_scaler (
    .clk          (clk),
    .rst_n        (reset_n),
    .data_s0      (data_s0),
    .valid_s4     (valid_s4),
    .sof_s4       (sof_s4),
    .bin_s4       (bin_s4),
    .weight_s4    (weight_s4),
    .bist_session (bist_session),
    .out_data     (out_data),
    .out_bin      (out_bin),
    .out_sof      (out_sof),
    .out_valid    (out_valid)
  );

  beam_events u_events (
    .clk           (clk),
    .rst_n         (reset_n),
    .decided_s4    (decided_s4),
    .over_share_s4 (over_share_s4),
    .run_over_s4   (run_over_s4),
    .carrier_id_s4 (carrier_id_s4),
    .bin_s4        (bin_s4),
    .weight_s4     (weight_s4),
    .weight_old_s4 (weight_old_s4),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data)
  );

  beam_config u_config (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (test_enable),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .active          (active),
    .tracking        (tracking),
    .bist_session    (bist_session),
    .report_dropped  (report_dropped),
    .enable          (enable),
    .avg_shift       (avg_shift),
    .atten           (atten),
    .hold            (hold),
    .release_step    (release_step),
    .sweep_done      (sweep_done),
    .sweep_addr      (sweep_addr),
    .mask_b_men      (mask_b_men),
    .mask_b_write    (mask_b_write),
    .mask_b_addr     (mask_b_addr),
    .mask_b_din      (mask_b_din),
    .mask_b_dout     (mask_b_dout),
    .mask_a_men      (mask_a_men),
    .mask_a_addr     (mask_a_addr),
    .mask_forward_s1 (mask_forward_s1)
  );

  beam_bist_collar u_bist_collar (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_enable      (test_enable),
    .bist_en          (bist_en),
    .bist_ram         (bist_ram),
    .bist_port        (bist_port),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail),
    .ram_bist_en      (ram_bist_en),
    .ram_bist_men_a   (ram_bist_men_a),
    .ram_bist_men_b   (ram_bist_men_b),
    .ram_bist_wen     (ram_bist_wen),
    .ram_bist_ren     (ram_bist_ren),
    .ram_bist_addr    (ram_bist_addr),
    .ram_bist_data    (ram_bist_data),
    .avg_a_dout       (avg_a_dout),
    .avg_b_dout       (avg_b_dout),
    .mask_a_dout      (mask_a_dout),
    .mask_b_dout      (mask_b_dout),
    .weight_a_dout    (weight_a_dout),
    .weight_b_dout    (weight_b_dout),
    .functional_block (functional_block),
    .bist_session     (bist_session)
  );

  // SRAMS
  // Port A is the datapath read and port B the write-back, or the configuration access of
  // the mask. The functional enables are held low around every change of BIST_EN.
  prs_sram_2p_256x32 u_avg_ram (
    .clk         (clk),
    .a_men       (avg_a_men & ~functional_block),
    .a_wen       (1'b0),
    .a_ren       (1'b1),
    .a_addr      (avg_a_addr),
    .a_din       ('0),
    .a_dout      (avg_a_dout),
    .b_men       (avg_b_men & ~functional_block),
    .b_wen       (1'b1),
    .b_ren       (1'b0),
    .b_addr      (avg_b_addr),
    .b_din       (avg_b_din),
    .b_dout      (avg_b_dout),
    .a_bist_en   (ram_bist_en),
    .a_bist_men  (ram_bist_men_a[BIST_RAM_AVG]),
    .a_bist_wen  (ram_bist_wen[BIST_RAM_AVG]),
    .a_bist_ren  (ram_bist_ren[BIST_RAM_AVG]),
    .a_bist_addr (ram_bist_addr[BIST_RAM_AVG]),
    .a_bist_din  ({AVG_W{ram_bist_data[BIST_RAM_AVG]}}),
    .b_bist_en   (ram_bist_en),
    .b_bist_men  (ram_bist_men_b[BIST_RAM_AVG]),
    .b_bist_wen  (ram_bist_wen[BIST_RAM_AVG]),
    .b_bist_ren  (ram_bist_ren[BIST_RAM_AVG]),
    .b_bist_addr (ram_bist_addr[BIST_RAM_AVG]),
    .b_bist_din  ({AVG_W{ram_bist_data[BIST_RAM_AVG]}})
  );

  prs_sram_2p_256x32 u_mask_ram (
    .clk         (clk),
    .a_men       (mask_a_men & ~functional_block),
    .a_wen       (1'b0),
    .a_ren       (1'b1),
    .a_addr      (mask_a_addr),
    .a_din       ('0),
    .a_dout      (mask_a_dout),
    .b_men       (mask_b_men & ~functional_block),
    .b_wen       (mask_b_write),
    .b_ren       (~mask_b_write),
    .b_addr      (mask_b_addr),
    .b_din       (mask_b_din),
    .b_dout      (mask_b_dout),
    .a_bist_en   (ram_bist_en),
    .a_bist_men  (ram_bist_men_a[BIST_RAM_MASK]),
    .a_bist_wen  (ram_bist_wen[BIST_RAM_MASK]),
    .a_bist_ren  (ram_bist_ren[BIST_RAM_MASK]),
    .a_bist_addr (ram_bist_addr[BIST_RAM_MASK]),
    .a_bist_din  ({32{ram_bist_data[BIST_RAM_MASK]}}),
    .b_bist_en   (ram_bist_en),
    .b_bist_men  (ram_bist_men_b[BIST_RAM_MASK]),
    .b_bist_wen  (ram_bist_wen[BIST_RAM_MASK]),
    .b_bist_ren  (ram_bist_ren[BIST_RAM_MASK]),
    .b_bist_addr (ram_bist_addr[BIST_RAM_MASK]),
    .b_bist_din  ({32{ram_bist_data[BIST_RAM_MASK]}})
  );

  prs_sram_2p_256x16 u_weight_ram (
    .clk         (clk),
    .a_men       (weight_a_men & ~functional_block),
    .a_wen       (1'b0),
    .a_ren       (1'b1),
    .a_addr      (weight_a_addr),
    .a_din       ('0),
    .a_dout      (weight_a_dout),
    .b_men       (weight_b_men & ~functional_block),
    .b_wen       (1'b1),
    .b_ren       (1'b0),
    .b_addr      (weight_b_addr),
    .b_din       (weight_b_din),
    .b_dout      (weight_b_dout),
    .a_bist_en   (ram_bist_en),
    .a_bist_men  (ram_bist_men_a[BIST_RAM_WEIGHT]),
    .a_bist_wen  (ram_bist_wen[BIST_RAM_WEIGHT]),
    .a_bist_ren  (ram_bist_ren[BIST_RAM_WEIGHT]),
    .a_bist_addr (ram_bist_addr[BIST_RAM_WEIGHT]),
    .a_bist_din  ({WEIGHT_WORD_W{ram_bist_data[BIST_RAM_WEIGHT]}}),
    .b_bist_en   (ram_bist_en),
    .b_bist_men  (ram_bist_men_b[BIST_RAM_WEIGHT]),
    .b_bist_wen  (ram_bist_wen[BIST_RAM_WEIGHT]),
    .b_bist_ren  (ram_bist_ren[BIST_RAM_WEIGHT]),
    .b_bist_addr (ram_bist_addr[BIST_RAM_WEIGHT]),
    .b_bist_din  ({WEIGHT_WORD_W{ram_bist_data[BIST_RAM_WEIGHT]}})
  );

endmodule
