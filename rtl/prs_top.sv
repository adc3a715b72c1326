// Top of the power-robbing suppressor: four beam partitions and the shared logic.
module prs_top
  import prs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [27:0] rx0_data,
  input  logic [7:0]  rx0_bin,
  input  logic        rx0_sof,
  input  logic        rx0_valid,
  input  logic [27:0] rx1_data,
  input  logic [7:0]  rx1_bin,
  input  logic        rx1_sof,
  input  logic        rx1_valid,
  input  logic [27:0] rx2_data,
  input  logic [7:0]  rx2_bin,
  input  logic        rx2_sof,
  input  logic        rx2_valid,
  input  logic [27:0] rx3_data,
  input  logic [7:0]  rx3_bin,
  input  logic        rx3_sof,
  input  logic        rx3_valid,
  output logic [27:0] tx0_data,
  output logic [7:0]  tx0_bin,
  output logic        tx0_sof,
  output logic        tx0_valid,
  output logic [27:0] tx1_data,
  output logic [7:0]  tx1_bin,
  output logic        tx1_sof,
  output logic        tx1_valid,
  output logic [27:0] tx2_data,
  output logic [7:0]  tx2_bin,
  output logic        tx2_sof,
  output logic        tx2_valid,
  output logic [27:0] tx3_data,
  output logic [7:0]  tx3_bin,
  output logic        tx3_sof,
  output logic        tx3_valid,
  input  logic        pclk,
  input  logic        preset_n,
  input  logic [15:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic [31:0] tlm_data,
  output logic        tlm_valid,
  input  logic        tlm_ready,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic clk_rst_n;
  logic pclk_rst_n;
  logic tck_rst_n;
  logic clk_test_enable;
  logic pclk_test_enable;
  logic tck_test_enable;
  logic hold_test_enable;
  logic clk_side_ready;

  top_reset u_reset_clk (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (clk_rst_n)
  );

  top_reset u_reset_pclk (
    .clk         (pclk),
    .reset_pin_n (preset_n),
    .test_mode   (test_mode),
    .reset_n     (pclk_rst_n)
  );

  top_reset u_reset_tck (
    .clk         (tck),
    .reset_pin_n (trst_n),
    .test_mode   (test_mode),
    .reset_n     (tck_rst_n)
  );

  // Each domain's gates stay open while that domain is in reset, so registers behind them are
  // clocked and reset even where the reset never makes an edge.
  assign clk_test_enable = scan_en | test_mode | ~clk_rst_n;
  assign pclk_test_enable = scan_en | test_mode | ~pclk_rst_n;
  assign tck_test_enable = scan_en | test_mode | ~tck_rst_n;

  // Registers without a reset keep their gates shut in reset.
  assign hold_test_enable = scan_en | test_mode;

  // rst_n, synchronized to pclk, holds APB completions while the clk side is in reset.
  top_reset u_reset_clk_pclk (
    .clk         (pclk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (clk_side_ready)
  );

  // APB SLAVE
  logic        apb_request;
  logic [15:2] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  top_apb u_apb (
    .pclk              (pclk),
    .preset_n          (pclk_rst_n),
    .clk               (clk),
    .clock_test_enable (pclk_test_enable),
    .hold_test_enable  (hold_test_enable),
    .clk_side_ready    (clk_side_ready),
    .apb_addr          (apb_addr),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .request_clk       (apb_request),
    .access_addr       (access_addr),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .acknowledge       (acknowledge),
    .response_rdata    (response_rdata),
    .response_error    (response_error)
  );

  // CONFIGURATION BUS
  logic                      sweep_done;
  logic                      plan_fresh;
  logic                      bist_running;
  logic                      bist_done;
  logic                      freeze_write;
  logic [N_BEAMS-1:0]        drops_clear;
  logic                      freeze;
  logic [7:0]                log_pointer;
  logic [15:0]               log_wraps;
  logic [N_BEAMS-1:0][15:0]  evt_drops;
  logic [31:0]               cycle;
  logic                      plan_start;
  logic                      plan_done;
  logic [31:0]               plan_rdata;
  logic                      log_start;
  logic                      log_done;
  logic [31:0]               log_rdata;
  logic [N_BEAMS-1:0]        cfg_req;
  logic                      cfg_write;
  logic [8:0]                cfg_addr;
  logic [31:0]               cfg_wdata;
  logic [N_BEAMS-1:0]        beam_write;
  logic [N_BEAMS-1:0][8:0]   beam_addr;
  logic [N_BEAMS-1:0][31:0]  beam_wdata;
  logic [N_BEAMS-1:0]        cfg_ack;
  logic [N_BEAMS-1:0][31:0]  cfg_rdata;

  top_cfg u_cfg (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .clock_test_enable (clk_test_enable),
    .request           (apb_request),
    .access_addr       (access_addr),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .acknowledge       (acknowledge),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .sweep_done        (sweep_done),
    .plan_fresh        (plan_fresh),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .freeze_write      (freeze_write),
    .drops_clear       (drops_clear),
    .freeze            (freeze),
    .log_pointer       (log_pointer),
    .log_wraps         (log_wraps),
    .evt_drops         (evt_drops),
    .cycle             (cycle),
    .plan_start        (plan_start),
    .plan_done         (plan_done),
    .plan_rdata        (plan_rdata),
    .log_start         (log_start),
    .log_done          (log_done),
    .log_rdata         (log_rdata),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_req           (cfg_req),
    .beam_write        (beam_write),
    .beam_addr         (beam_addr),
    .beam_wdata        (beam_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata)
  );

  // MEMORY BIST
  logic                     bist_start;
  logic [13:0]              bist_result;
  logic                     bist_started;
  logic                     bist_en;
  logic [1:0]               bist_ram;
  logic                     bist_port;
  logic                     bist_men;
  logic                     bist_wen;
  logic                     bist_ren;
  logic [7:0]               bist_addr;
  logic                     bist_data;
  logic                     bist_clear;
  logic [N_BEAMS-1:0][2:0]  bist_fail;
  logic                     plan_bist_men;
  logic                     log_bist_men;
  logic                     top_bist_wen;
  logic                     top_bist_ren;
  logic [7:0]               top_bist_addr;
  logic                     top_bist_data;
  logic [63:0]              plan_word;
  logic [63:0]              log_word;

  top_mbist u_mbist (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .clock_test_enable (clk_test_enable),
    .hold_test_enable  (hold_test_enable),
    .start_tck         (bist_start),
    .running           (bist_running),
    .done              (bist_done),
    .started           (bist_started),
    .result            (bist_result),
    .bist_en           (bist_en),
    .bist_ram          (bist_ram),
    .bist_port         (bist_port),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail),
    .plan_bist_men     (plan_bist_men),
    .log_bist_men      (log_bist_men),
    .top_bist_wen      (top_bist_wen),
    .top_bist_ren      (top_bist_ren),
    .top_bist_addr     (top_bist_addr),
    .top_bist_data     (top_bist_data),
    .plan_word         (plan_word),
    .log_word          (log_word)
  );

  // CARRIER PLAN
  logic [N_BEAMS-1:0]   plan_valid;
  logic [5:0]           plan_slot;
  logic [31:0]          plan_share;
  logic [WEIGHT_W-1:0]  plan_weight;

  top_plan u_plan (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .clock_test_enable (clk_test_enable),
    .start             (plan_start),
    .write             (cfg_write),
    .entry             (cfg_addr[8:1]),
    .high              (cfg_addr[0]),
    .wdata             (cfg_wdata),
    .done              (plan_done),
    .rdata             (plan_rdata),
    .sweep_done        (sweep_done),
    .plan_valid        (plan_valid),
    .plan_slot         (plan_slot),
    .plan_share        (plan_share),
    .plan_weight       (plan_weight),
    .plan_fresh        (plan_fresh),
    .bist_en           (bist_en),
    .bist_men          (plan_bist_men),
    .bist_wen          (top_bist_wen),
    .bist_ren          (top_bist_ren),
    .bist_addr         (top_bist_addr),
    .bist_din          ({64{top_bist_data}}),
    .read_word         (plan_word)
  );

  // EVENT LOG
  logic [N_BEAMS-1:0]             evt_valid;
  logic [N_BEAMS-1:0][EVT_W-1:0]  evt_data;

  top_event_log u_event_log (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .clock_test_enable (clk_test_enable),
    .evt_valid         (evt_valid),
    .evt_data          (evt_data),
    .read_start        (log_start),
    .read_entry        (cfg_addr[8:1]),
    .read_high         (cfg_addr[0]),
    .read_done         (log_done),
    .read_rdata        (log_rdata),
    .freeze_write      (freeze_write),
    .freeze_data       (cfg_wdata[0]),
    .drops_clear       (drops_clear),
    .freeze            (freeze),
    .pointer           (log_pointer),
    .wraps             (log_wraps),
    .evt_drops         (evt_drops),
    .cycle             (cycle),
    .bist_en           (bist_en),
    .bist_men          (log_bist_men),
    .bist_wen          (top_bist_wen),
    .bist_ren          (top_bist_ren),
    .bist_addr         (top_bist_addr),
    .bist_din          ({64{top_bist_data}}),
    .read_word         (log_word)
  );

  // TELEMETRY
  logic [N_BEAMS-1:0]        rpt_valid;
  logic [N_BEAMS-1:0]        rpt_ready;
  logic [N_BEAMS-1:0][31:0]  rpt_data;
  logic [N_BEAMS-1:0][29:0]  rpt_fields;

  // Bits 31:30 of a partition's report are driven 0; the merge writes the beam there.
  always_comb begin
    for (int b = 0; b < N_BEAMS; b++) begin
      rpt_fields[b] = rpt_data[b][29:0];
    end
  end

  top_telemetry u_telemetry (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .rpt_valid         (rpt_valid),
    .rpt_data          (rpt_fields),
    .rpt_ready         (rpt_ready),
    .tlm_data          (tlm_data),
    .tlm_valid         (tlm_valid),
    .tlm_ready         (tlm_ready)
  );

  // JTAG TAP
  top_tap u_tap (
    .tck               (tck),
    .trst_n            (tck_rst_n),
    .clock_test_enable (tck_test_enable),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_start        (bist_start),
    .bist_started      (bist_started),
    .bist_done         (bist_done),
    .bist_result       (bist_result)
  );

  // BEAM PARTITIONS
  // Chains 0 to 7 run through beams 0 to 3 in turn. The top's own chains 8 to 13 are stitched
  // at scan insertion.
  logic [N_BEAMS:0][SCAN_CHAINS-1:0] scan_link;

  assign scan_link[0] = scan_in[SCAN_CHAINS-1:0];
  assign scan_out = {{(TOP_SCAN_CHAINS - SCAN_CHAINS){1'b0}}, scan_link[N_BEAMS]};

  prs_beam u_beam0 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .in_data     (rx0_data),
    .in_bin      (rx0_bin),
    .in_sof      (rx0_sof),
    .in_valid    (rx0_valid),
    .out_data    (tx0_data),
    .out_bin     (tx0_bin),
    .out_sof     (tx0_sof),
    .out_valid   (tx0_valid),
    .cfg_req     (cfg_req[0]),
    .cfg_write   (beam_write[0]),
    .cfg_addr    (beam_addr[0]),
    .cfg_wdata   (beam_wdata[0]),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .plan_valid  (plan_valid[0]),
    .plan_slot   (plan_slot),
    .plan_share  (plan_share),
    .plan_weight (plan_weight),
    .plan_fresh  (plan_fresh),
    .rpt_valid   (rpt_valid[0]),
    .rpt_ready   (rpt_ready[0]),
    .rpt_data    (rpt_data[0]),
    .evt_valid   (evt_valid[0]),
    .evt_data    (evt_data[0]),
    .bist_en     (bist_en),
    .bist_ram    (bist_ram),
    .bist_port   (bist_port),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_link[0]),
    .scan_out    (scan_link[1])
  );

  prs_beam u_beam1 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .in_data     (rx1_data),
    .in_bin      (rx1_bin),
    .in_sof      (rx1_sof),
    .in_valid    (rx1_valid),
    .out_data    (tx1_data),
    .out_bin     (tx1_bin),
    .out_sof     (tx1_sof),
    .out_valid   (tx1_valid),
    .cfg_req     (cfg_req[1]),
    .cfg_write   (beam_write[1]),
    .cfg_addr    (beam_addr[1]),
    .cfg_wdata   (beam_wdata[1]),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .plan_valid  (plan_valid[1]),
    .plan_slot   (plan_slot),
    .plan_share  (plan_share),
    .plan_weight (plan_weight),
    .plan_fresh  (plan_fresh),
    .rpt_valid   (rpt_valid[1]),
    .rpt_ready   (rpt_ready[1]),
    .rpt_data    (rpt_data[1]),
    .evt_valid   (evt_valid[1]),
    .evt_data    (evt_data[1]),
    .bist_en     (bist_en),
    .bist_ram    (bist_ram),
    .bist_port   (bist_port),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_link[1]),
    .scan_out    (scan_link[2])
  );

  prs_beam u_beam2 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .in_data     (rx2_data),
    .in_bin      (rx2_bin),
    .in_sof      (rx2_sof),
    .in_valid    (rx2_valid),
    .out_data    (tx2_data),
    .out_bin     (tx2_bin),
    .out_sof     (tx2_sof),
    .out_valid   (tx2_valid),
    .cfg_req     (cfg_req[2]),
    .cfg_write   (beam_write[2]),
    .cfg_addr    (beam_addr[2]),
    .cfg_wdata   (beam_wdata[2]),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .plan_valid  (plan_valid[2]),
    .plan_slot   (plan_slot),
    .plan_share  (plan_share),
    .plan_weight (plan_weight),
    .plan_fresh  (plan_fresh),
    .rpt_valid   (rpt_valid[2]),
    .rpt_ready   (rpt_ready[2]),
    .rpt_data    (rpt_data[2]),
    .evt_valid   (evt_valid[2]),
    .evt_data    (evt_data[2]),
    .bist_en     (bist_en),
    .bist_ram    (bist_ram),
    .bist_port   (bist_port),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_link[2]),
    .scan_out    (scan_link[3])
  );

  prs_beam u_beam3 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .in_data     (rx3_data),
    .in_bin      (rx3_bin),
    .in_sof      (rx3_sof),
    .in_valid    (rx3_valid),
    .out_data    (tx3_data),
    .out_bin     (tx3_bin),
    .out_sof     (tx3_sof),
    .out_valid   (tx3_valid),
    .cfg_req     (cfg_req[3]),
    .cfg_write   (beam_write[3]),
    .cfg_addr    (beam_addr[3]),
    .cfg_wdata   (beam_wdata[3]),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .plan_valid  (plan_valid[3]),
    .plan_slot   (plan_slot),
    .plan_share  (plan_share),
    .plan_weight (plan_weight),
    .plan_fresh  (plan_fresh),
    .rpt_valid   (rpt_valid[3]),
    .rpt_ready   (rpt_ready[3]),
    .rpt_data    (rpt_data[3]),
    .evt_valid   (evt_valid[3]),
    .evt_data    (evt_data[3]),
    .bist_en     (bist_en),
    .bist_ram    (bist_ram),
    .bist_port   (bist_port),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_link[3]),
    .scan_out    (scan_link[4])
  );

endmodule
