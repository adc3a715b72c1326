module prs_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CONSTANTS
  localparam int UNITY = 512;
  localparam int LATENCY = 7;
  localparam int SWEEP_END = 259;          // release edge to the first edge after the sweep
  localparam int MARCH_CYCLES = 20480;     // 8 macro ports, 256 words, 10 operations
  localparam logic [31:0] TOP_ID = 32'h5052_5301;
  localparam logic [31:0] IDCODE = 32'h1A9F_0001;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_LOG_CTRL = 16'h0008;
  localparam logic [15:0] ADDR_LOG_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_EVT_DROPS = 16'h0010;
  localparam logic [15:0] ADDR_CYCLE = 16'h0020;
  localparam int OFF_CTRL = 'h00;
  localparam int OFF_STATUS = 'h04;
  localparam int OFF_AVG_SHIFT = 'h08;
  localparam int OFF_ATTEN = 'h0C;
  localparam int OFF_HOLD = 'h10;
  localparam int OFF_RELEASE = 'h14;
  localparam int OFF_RPT_DROPS = 'h18;
  localparam int OFF_PARAM = 'h1C;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int EXP_ANY = 0;              // valid, bin, sof and latency only
  localparam int EXP_MODEL = 1;
  localparam int EXP_FILE = 2;

  // PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic preset_n = 1'b1;
  logic trst_n = 1'b1;

  // asserted at time 0 as a falling edge, so flops behind gated clocks see the asynchronous reset
  initial begin
    rst_n = 1'b0;
    preset_n = 1'b0;
    trst_n = 1'b0;
  end
  logic [27:0] rx_data [4];
  logic [7:0] rx_bin [4];
  logic [3:0] rx_sof = '0;
  logic [3:0] rx_valid = '0;
  logic [27:0] tx_data [4];
  logic [7:0] tx_bin [4];
  logic [3:0] tx_sof;
  logic [3:0] tx_valid;
  logic [15:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic [31:0] tlm_data;
  logic tlm_valid;
  logic tlm_ready = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [13:0] scan_in = '0;
  logic [13:0] scan_out;

  initial begin
    for (int b = 0; b < 4; b++) begin
      rx_data[b] = '0;
      rx_bin[b] = '0;
    end
  end

  prs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx0_data(rx_data[0]),
    .rx0_bin(rx_bin[0]),
    .rx0_sof(rx_sof[0]),
    .rx0_valid(rx_valid[0]),
    .rx1_data(rx_data[1]),
    .rx1_bin(rx_bin[1]),
    .rx1_sof(rx_sof[1]),
    .rx1_valid(rx_valid[1]),
    .rx2_data(rx_data[2]),
    .rx2_bin(rx_bin[2]),
    .rx2_sof(rx_sof[2]),
    .rx2_valid(rx_valid[2]),
    .rx3_data(rx_data[3]),
    .rx3_bin(rx_bin[3]),
    .rx3_sof(rx_sof[3]),
    .rx3_valid(rx_valid[3]),
    .tx0_data(tx_data[0]),
    .tx0_bin(tx_bin[0]),
    .tx0_sof(tx_sof[0]),
    .tx0_valid(tx_valid[0]),
    .tx1_data(tx_data[1]),
    .tx1_bin(tx_bin[1]),
    .tx1_sof(tx_sof[1]),
    .tx1_valid(tx_valid[1]),
    .tx2_data(tx_data[2]),
    .tx2_bin(tx_bin[2]),
    .tx2_sof(tx_sof[2]),
    .tx2_valid(tx_valid[2]),
    .tx3_data(tx_data[3]),
    .tx3_bin(tx_bin[3]),
    .tx3_sof(tx_sof[3]),
    .tx3_valid(tx_valid[3]),
    .pclk(pclk),
    .preset_n(preset_n),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .tlm_data(tlm_data),
    .tlm_valid(tlm_valid),
    .tlm_ready(tlm_ready),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // The phase offsets are unrelated to the periods, so every crossing meets many phases.
  real clk_period = 7.518;
  localparam real PCLK_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #1.377;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.141;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    #11.713;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // RUN STATE
  string test_name = "";
  int errors = 0;
  longint edge_count = 0;                  // rising clk edges so far
  longint max_cycles = 400000;
  bit clk_reset_acted = 1'b0;
  bit pclk_reset_acted = 1'b0;
  bit tck_reset_acted = 1'b0;
  int n_carriers = 32;

  // $finish ends the run at the end of the time step, so the verdict is printed once.
  bit finished = 1'b0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (verbose)
      note($sformatf("%0d clk cycles, %0d APB transfers", edge_count, apb_count));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  function automatic int rule_repeats();
    int total;
    total = 0;
    foreach (rule_count[key])
      if (rule_count[key] > 3)
        total += rule_count[key] - 3;
    return total;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s at %0.3f ns (clk edge %0d): %s", test_name, $realtime, edge_count, message);
    if (errors >= 100 && errors - rule_repeats() >= 100)
      finish_run();
  endfunction

  // A port rule that keeps failing is printed three times and counted, and does not end the run by itself.
  int rule_count [string];

  function automatic void rule_fail(string rule, string detail = "");
    if (!rule_count.exists(rule))
      rule_count[rule] = 0;
    rule_count[rule]++;
    if (rule_count[rule] <= 3) begin
      fail({rule, detail});
    end else begin
      errors++;
      if (rule_count[rule] == 4)
        $display("BENCH FAIL %s: '%s' repeats, further cases counted only", test_name, rule);
    end
  endfunction

  bit verbose = 1'b0;

  function automatic void note(string message);
    $display("note %s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  initial begin
    repeat (4) @(posedge pclk);
    pclk_reset_acted = 1'b1;
  end

  initial begin
    repeat (4) @(posedge tck);
    tck_reset_acted = 1'b1;
  end

  // RANDOM NUMBERS
  // A generator of our own keeps every run the same whatever the simulator seeds.
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned rnd();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned rnd_range(int unsigned low, int unsigned high);
    return low + rnd() % (high - low + 1);
  endfunction

  // ADDRESSES
  function automatic logic [15:0] beam_reg(int beam, int offset);
    return 16'h4000 + 16'(beam * 'h800) + 16'(offset);
  endfunction

  function automatic logic [15:0] mask_addr(int beam, int bin);
    return 16'h4400 + 16'(beam * 'h800) + 16'(bin * 4);
  endfunction

  function automatic logic [15:0] plan_addr(int entry, bit high);
    return 16'h1000 + 16'(entry * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] log_addr(int entry, bit high);
    return 16'h2000 + 16'(entry * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  // PORT RULES
  bit bist_quiet = 1'b0;                   // BIST has surely started: tx valid must stay low

  for (genvar beam = 0; beam < 4; beam++) begin : g_port
    tx_quiet_in_reset: assert property (@(posedge clk) (clk_reset_acted && !rst_n) |-> !tx_valid[beam])
      else rule_fail($sformatf("tx%0d_valid high during rst_n", beam), $sformatf(" (rst_n fell at %0.3f ns)",
                     rst_assert_time));
    tx_quiet_in_bist: assert property (@(posedge clk) bist_quiet |-> !tx_valid[beam])
      else rule_fail($sformatf("tx%0d_valid high during BIST", beam));
  end

  tlm_quiet_in_reset: assert property (@(posedge clk) (clk_reset_acted && !rst_n) |-> !tlm_valid)
    else rule_fail("tlm_valid high during rst_n");

  tlm_held: assert property (@(posedge clk) disable iff (!rst_n || !clk_reset_acted)
                             (tlm_valid && !tlm_ready) |=> (tlm_valid && $stable(tlm_data)))
    else rule_fail("tlm_valid or tlm_data changed while tlm_ready was low");

  apb_ready_in_access: assert property (@(posedge pclk) disable iff (!pclk_reset_acted)
                                        apb_ready |-> (apb_sel && apb_enable))
    else rule_fail("apb_ready outside an access phase");

  apb_slverr_in_access: assert property (@(posedge pclk) disable iff (!pclk_reset_acted)
                                         apb_slverr |-> (apb_sel && apb_enable))
    else rule_fail("apb_slverr outside an access phase", $sformatf(" (sel %0d enable %0d ready %0d)", $sampled(apb_sel),
                   $sampled(apb_enable), $sampled(apb_ready)));

  apb_quiet_in_reset: assert property (@(posedge pclk) (pclk_reset_acted && !preset_n) |-> !apb_ready)
    else rule_fail("apb_ready high during preset_n");

  // tdo may only move on a falling edge of tck
  always @(tdo) begin
    if (tck_reset_acted && trst_n && tck === 1'b1)
      rule_fail("tdo changed while tck was high");
  end

  // OUTPUT CHECK
  typedef struct {
    longint capture;                       // edge at which the input port register took the sample
    longint due;                           // edge at which the bench sees it on tx
    bit sof;
    logic [7:0] bin;
    logic [27:0] data;
    logic [27:0] expect_data;
    bit check;
    bit droppable;
  } sample_t;

  sample_t out_queue [4][$];
  longint out_count [4];
  longint out_dropped [4];
  int max_latency = 0;
  bit record_on [4];
  sample_t recorded [4][$];
  bit bist_maybe = 1'b0;                   // a start that trst_n may have cut short
  bit bist_dropped [4];                    // BIST has taken the outputs of the beam

  // workload figures, measured on tx
  bit measure_on = 1'b0;
  longint measure_sof_edge [4][$];
  longint measure_sof_count [4][$];
  realtime measure_sof_time [4][$];
  longint measure_bin_edge [4][256];
  int measure_frame_gap [4][$];

  function automatic void measure_sample(int beam, bit sof, int bin);
    int frame;
    longint gap;
    if (sof) begin
      measure_sof_edge[beam].push_back(edge_count);
      measure_sof_count[beam].push_back(out_count[beam]);
      measure_sof_time[beam].push_back($realtime);
      measure_frame_gap[beam].push_back(0);
    end
    frame = measure_sof_edge[beam].size() - 1;
    if (frame < 0)
      return;
    if (frame >= 1 && measure_bin_edge[beam][bin] >= measure_sof_edge[beam][0]) begin
      gap = edge_count - measure_bin_edge[beam][bin];
      if (gap > measure_frame_gap[beam][frame])
        measure_frame_gap[beam][frame] = int'(gap);
    end
    measure_bin_edge[beam][bin] = edge_count;
  endfunction

  function automatic void check_outputs(int beam);
    sample_t entry;
    int latency;
    while (out_queue[beam].size() > 0 && out_queue[beam][0].due < edge_count) begin
      if (!out_queue[beam][0].droppable)
        fail($sformatf("beam %0d: sample of bin %02h taken at edge %0d never left tx", beam,
                       out_queue[beam][0].bin, out_queue[beam][0].capture));
      void'(out_queue[beam].pop_front());
      out_dropped[beam]++;
      bist_dropped[beam] = 1'b1;
    end
    if (tx_valid[beam] === 1'b1) begin
      if (out_queue[beam].size() == 0 || out_queue[beam][0].due != edge_count) begin
        fail($sformatf("beam %0d: unexpected tx sample sof %0d bin %02h data %07h", beam, tx_sof[beam],
                       tx_bin[beam], tx_data[beam]));
        return;
      end
      entry = out_queue[beam].pop_front();
      out_count[beam]++;
      if (bist_dropped[beam])
        fail($sformatf("beam %0d: tx carried bin %02h after BIST had stopped the outputs", beam, entry.bin));
      latency = int'(edge_count - 1 - entry.capture);
      if (latency > max_latency)
        max_latency = latency;
      if (tx_sof[beam] !== entry.sof || tx_bin[beam] !== entry.bin)
        fail($sformatf("beam %0d: tx sof %0d bin %02h, sent sof %0d bin %02h", beam, tx_sof[beam], tx_bin[beam],
                       entry.sof, entry.bin));
      if (entry.check && tx_data[beam] !== entry.expect_data)
        fail($sformatf("beam %0d: bin %02h taken at edge %0d: tx data %07h, expected %07h (in %07h)", beam,
                       entry.bin, entry.capture, tx_data[beam], entry.expect_data, entry.data));
      if (record_on[beam]) begin
        entry.expect_data = tx_data[beam];
        recorded[beam].push_back(entry);
      end
      if (measure_on)
        measure_sample(beam, entry.sof, entry.bin);
    end else if (out_queue[beam].size() > 0 && out_queue[beam][0].due == edge_count) begin
      if (!out_queue[beam][0].droppable)
        fail($sformatf("beam %0d: sample of bin %02h taken at edge %0d missing on tx", beam, out_queue[beam][0].bin,
                       out_queue[beam][0].capture));
      void'(out_queue[beam].pop_front());
      out_dropped[beam]++;
      bist_dropped[beam] = 1'b1;
    end
  endfunction

  // rst_n clears every pipeline register, and the partition stays in reset for cycles 0 to 2 after the
  // release. Until the first sample taken after that reaches tx, every tx field must read 0, valid or not.
  function automatic void check_cleared(int beam);
    if (tx_valid[beam] !== 1'b0 || tx_sof[beam] !== 1'b0 || tx_bin[beam] !== '0 || tx_data[beam] !== '0)
      rule_fail($sformatf("tx%0d fields not cleared by rst_n", beam),
                $sformatf(" (valid %0d sof %0d bin %02h data %07h)", tx_valid[beam], tx_sof[beam], tx_bin[beam],
                          tx_data[beam]));
  endfunction

  // TELEMETRY CHECK
  logic [29:0] rpt_expect [4][$];
  bit rpt_check = 1'b0;                    // 0: only the carrier field is checked
  bit rpt_subsequence [4];                 // reports of the beam may be dropped
  longint rpt_skipped [4];
  longint tlm_last_edge = 0;
  int rpt_largest_carrier = -1;
  bit tlm_keep = 1'b0;                     // every telemetry word is also kept in tlm_kept
  logic [31:0] tlm_kept [$];

  function automatic void take_report(logic [31:0] word);
    int beam;
    int index;
    beam = word[31:30];
    tlm_last_edge = edge_count;
    if (int'(word[28:23]) > rpt_largest_carrier)
      rpt_largest_carrier = int'(word[28:23]);
    if (int'(word[28:23]) >= n_carriers)
      fail($sformatf("report %08h names carrier %0d of %0d", word, word[28:23], n_carriers));
    if (tlm_keep)
      tlm_kept.push_back(word);
    if (!rpt_check)
      return;
    if (!rpt_subsequence[beam]) begin
      if (rpt_expect[beam].size() == 0) begin
        fail($sformatf("beam %0d: unexpected report %08h", beam, word));
        return;
      end
      if (rpt_expect[beam][0] !== word[29:0])
        fail($sformatf("beam %0d: report %08h, expected %08h", beam, word, {2'(beam), rpt_expect[beam][0]}));
      void'(rpt_expect[beam].pop_front());
      return;
    end
    index = -1;
    for (int i = 0; i < rpt_expect[beam].size(); i++) begin
      if (rpt_expect[beam][i] === word[29:0]) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("beam %0d: report %08h is not among the expected ones still due", beam, word));
      return;
    end
    rpt_skipped[beam] += index;
    repeat (index + 1)
      void'(rpt_expect[beam].pop_front());
  endfunction

  // The edge counter and every clk-side check share one process, so the order within an edge is fixed.
  always @(posedge clk) begin
    edge_count++;
    if (edge_count == 4)
      clk_reset_acted = 1'b1;
    if (edge_count > max_cycles) begin
      fail($sformatf("watchdog: %0d clk cycles passed", max_cycles));
      finish_run();
    end
    if (verbose && edge_count % 4000 == 0)
      note($sformatf("edge %0d stream_frame %0d drive_taken %0d apb %0d background %0d/%0d", edge_count, stream_frame,
                     drive_taken, apb_count, background_on, background_running));
    if (clk_reset_acted && (!rst_n || edge_count <= rst_release_edge + 2 + LATENCY + 1)) begin
      for (int b = 0; b < 4; b++)
        check_cleared(b);
    end
    if (rst_n && clk_reset_acted) begin
      for (int b = 0; b < 4; b++)
        check_outputs(b);
      if (tlm_valid === 1'b1 && tlm_ready === 1'b1)
        take_report(tlm_data);
    end
  end

  // APB MASTER
  bit apb_cancel = 1'b0;                   // a reset ends the random accesses
  int apb_started = 0;
  realtime apb_start_time = 0;
  realtime apb_ready_time = 0;
  longint apb_count = 0;

  function automatic void apb_idle();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_addr = 16'(rnd());
    apb_write = rnd() % 2;
    apb_wdata = rnd();
  endfunction

  // One process performs every transfer, so its code exists once however many callers there are.
  bit apb_request = 1'b0;
  bit apb_request_write;
  logic [15:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  int apb_request_ticket = 0;
  int apb_answer_ticket = 0;
  int apb_turn = 1;
  event apb_progress;                      // any change of the request or answer
  logic [31:0] apb_answer_rdata;
  bit apb_answer_slverr;
  bit apb_answer_aborted;

  // mode 0 returns the response, 1 write, 2 read, 3 read and compare, 4 expect slverr; 1 to 4 fail by themselves
  int apb_request_mode;
  logic [31:0] apb_request_expected;
  logic [31:0] apb_request_mask;
  string apb_request_what;

  task automatic apb_call(input int mode, input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          input logic [31:0] expected, input logic [31:0] mask, input string what,
                          output logic [31:0] rdata, output bit slverr, output bit aborted);
    int ticket;

    // callers are served in the order they come
    apb_request_ticket++;
    ticket = apb_request_ticket;
    while (apb_turn != ticket)
      @(apb_progress);
    apb_request = 1'b1;
    apb_request_mode = mode;
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request_expected = expected;
    apb_request_mask = mask;
    apb_request_what = what;
    ->apb_progress;
    while (apb_answer_ticket != ticket)
      @(apb_progress);
    rdata = apb_answer_rdata;
    slverr = apb_answer_slverr;
    aborted = apb_answer_aborted;
  endtask

  task automatic apb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit aborted);
    apb_call(0, write, addr, wdata, '0, '0, "", rdata, slverr, aborted);
  endtask

  initial begin : apb_server
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
    int waited;
    forever begin
      while (!apb_request)
        @(apb_progress);
      write = apb_request_write;
      addr = apb_request_addr;
      wdata = apb_request_wdata;
      rdata = '0;
      slverr = 1'b0;
      aborted = 1'b0;
      @(negedge pclk);
      while (preset_n !== 1'b1)
        @(negedge pclk);
      if (apb_cancel) begin
        aborted = 1'b1;
      end else begin
        apb_addr = addr;
        apb_write = write;
        apb_wdata = write ? wdata : rnd();
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_started++;
        apb_start_time = $realtime;
        @(negedge pclk);
        if (preset_n !== 1'b1) begin
          aborted = 1'b1;
        end else begin
          apb_enable = 1'b1;
          waited = 0;
          forever begin
            @(posedge pclk);
            if (preset_n !== 1'b1) begin
              aborted = 1'b1;
              break;
            end
            if (apb_ready === 1'b1) begin
              rdata = apb_rdata;
              slverr = apb_slverr;
              apb_ready_time = $realtime;
              break;
            end
            waited++;
            if (waited > 6000) begin
              fail($sformatf("APB %s of %04h never completed", write ? "write" : "read", addr));
              finish_run();
            end
          end
        end
        if (!aborted) begin
          @(negedge pclk);
          apb_idle();
          apb_count++;
          if (write && !slverr)
            model_write(addr, wdata);
        end
      end
      case (apb_request_mode)
        1, 2: begin
          if (aborted)
            fail($sformatf("APB %s of %04h aborted", write ? "write" : "read", addr));
          else if (slverr)
            fail($sformatf("APB %s of %04h ended with slverr", write ? "write" : "read", addr));
        end
        3: begin
          if (aborted || slverr)
            fail($sformatf("%s (%04h): read aborted or ended with slverr", apb_request_what, addr));
          else if ((rdata & apb_request_mask) !== (apb_request_expected & apb_request_mask))
            fail($sformatf("%s (%04h) read %08h, expected %08h under mask %08h", apb_request_what, addr, rdata,
                           apb_request_expected, apb_request_mask));
        end
        4: begin
          if (!slverr)
            fail($sformatf("%s: %s of %04h ended without slverr", apb_request_what, write ? "write" : "read", addr));
        end
        default: ;
      endcase
      apb_answer_rdata = rdata;
      apb_answer_slverr = slverr;
      apb_answer_aborted = aborted;
      apb_answer_ticket = apb_turn;
      apb_request = 1'b0;
      apb_turn++;
      ->apb_progress;
    end
  end

  task automatic apb_wr(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_call(1, 1'b1, addr, data, '0, '0, "", rdata, slverr, aborted);
  endtask

  task automatic apb_rd(input logic [15:0] addr, output logic [31:0] data);
    bit slverr;
    bit aborted;
    apb_call(2, 1'b0, addr, '0, '0, '0, "", data, slverr, aborted);
  endtask

  task automatic apb_check(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_call(3, 1'b0, addr, '0, expected, mask, what, rdata, slverr, aborted);
  endtask

  task automatic apb_expect_slverr(input bit write, input logic [15:0] addr, input string what);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_call(4, write, addr, rnd(), '0, '0, what, rdata, slverr, aborted);
  endtask

  // TAP MASTER
  event tap_update;

  bit tap_hold = 1'b0;                     // a reset owns tms

  task automatic tap_step_body(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    if (!tap_hold) begin
      tms = tms_value;
      tdi = tdi_value;
    end
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle_body();
    bit unused;
    repeat (5)
      tap_step_body(1'b1, 1'b0, unused);
    tap_step_body(1'b0, 1'b0, unused);
  endtask

  // from run-test/idle back to run-test/idle
  task automatic tap_ir_body(input logic [3:0] instruction, output logic [3:0] captured);
    bit out;
    tap_step_body(1'b1, 1'b0, out);
    tap_step_body(1'b1, 1'b0, out);
    tap_step_body(1'b0, 1'b0, out);
    tap_step_body(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step_body(i == 3, instruction[i], out);
      captured[i] = out;
    end
    tap_step_body(1'b1, 1'b0, out);
    tap_step_body(1'b0, 1'b0, out);
  endtask

  task automatic tap_dr_body(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit out;
    data_out = '0;
    tap_step_body(1'b1, 1'b0, out);
    tap_step_body(1'b0, 1'b0, out);
    tap_step_body(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step_body(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step_body(1'b1, 1'b0, out);
    ->tap_update;
    tap_step_body(1'b0, 1'b0, out);
  endtask

  // One process runs every TAP operation.
  bit tap_request = 1'b0;
  int tap_request_kind;                    // 0 step, 1 instruction scan, 2 data scan, 3 to run-test/idle, 4 walk
  bit tap_request_tms;
  bit tap_request_tdi;
  int tap_request_length;
  logic [63:0] tap_request_data;
  logic [63:0] tap_request_walk;           // tms of each step of a walk
  int tap_request_ticket = 0;
  int tap_answer_ticket = 0;
  event tap_progress;
  logic [63:0] tap_answer_data;

  task automatic tap_call(input int kind, input bit tms_value, input bit tdi_value, input int length,
                          input logic [63:0] data_in, output logic [63:0] data_out, input logic [63:0] walk = '0);
    int ticket;
    while (tap_request)
      @(tap_progress);
    tap_request = 1'b1;
    tap_request_kind = kind;
    tap_request_tms = tms_value;
    tap_request_tdi = tdi_value;
    tap_request_length = length;
    tap_request_data = data_in;
    tap_request_walk = walk;
    tap_request_ticket++;
    ticket = tap_request_ticket;
    ->tap_progress;
    while (tap_answer_ticket != ticket)
      @(tap_progress);
    data_out = tap_answer_data;
  endtask

  initial begin : tap_server
    logic [63:0] data;
    logic [3:0] captured;
    bit out;
    forever begin
      while (!tap_request)
        @(tap_progress);
      data = '0;
      case (tap_request_kind)
        0: begin
          tap_step_body(tap_request_tms, tap_request_tdi, out);
          data[0] = out;
        end
        1: begin
          tap_ir_body(tap_request_data[3:0], captured);
          data[3:0] = captured;
        end
        2: tap_dr_body(tap_request_length, tap_request_data, data);
        4: begin
          for (int i = 0; i < tap_request_length; i++) begin
            tap_step_body(tap_request_walk[i], tap_request_data[i], out);
            data[i] = out;
          end
        end
        default: tap_idle_body();
      endcase
      tap_answer_data = data;
      tap_answer_ticket = tap_request_ticket;
      tap_request = 1'b0;
      ->tap_progress;
    end
  end

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    logic [63:0] data;
    tap_call(0, tms_value, tdi_value, 1, '0, data);
    tdo_value = data[0];
  endtask

  task automatic tap_idle_state();
    logic [63:0] data;
    tap_call(3, 1'b1, 1'b0, 0, '0, data);
  endtask

  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] data;
    tap_call(1, 1'b0, 1'b0, 4, 64'(instruction), data);
    captured = data[3:0];
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_call(2, 1'b0, 1'b0, length, data_in, data_out);
  endtask

  // up to 64 steps, tms and tdi of step i in bit i, tdo sampled at each step returned the same way
  task automatic tap_walk(input int steps, input logic [63:0] tms_bits, input logic [63:0] tdi_bits,
                          output logic [63:0] tdo_bits);
    tap_call(4, 1'b0, 1'b0, steps, tdi_bits, tdo_bits, tms_bits);
  endtask

  // trst_n is released through two flops of its own, so tms stays at 1 for three more cycles
  task automatic tap_leave_reset();
    bit out;
    repeat (3)
      tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_ir(instruction, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("TAP instruction register captured %04b, the low bits must be 01", captured));
  endtask

  task automatic tap_check_idcode(input string what);
    logic [63:0] data;
    tap_dr(32, 64'(rnd()), data);
    if (data[31:0] !== IDCODE)
      fail($sformatf("%s: IDCODE read %08h", what, data[31:0]));
  endtask

  // MODEL
  // Per-sample rules of the specification, for the stimulus that the bench writes itself.
  logic [31:0] m_avg [4][256];
  logic [31:0] m_mask [4][256];
  logic [9:0] m_weight [4][256];
  logic [5:0] m_hold [4][256];
  logic [2:0] m_shift [4];
  logic [9:0] m_atten [4];
  logic [5:0] m_hold_frames [4];
  logic [9:0] m_release [4];
  bit m_enable [4];
  bit m_active [4];
  bit m_tracking [4];
  bit m_unsure [4];                        // a start of frame met the end of the sweep
  logic [31:0] m_sum [4][64];
  logic [31:0] m_share [4][64];
  logic [9:0] m_plan_weight [4][64];
  bit m_flag [4][64];
  bit m_run_open [4];
  int m_run_key [4];
  bit m_run_over [4];
  bit m_after_last [4];
  logic [31:0] m_staging;
  bit m_plan_fresh = 1'b0;
  logic [25:0] evt_expect [4][$];
  longint rst_release_edge = 0;            // first edge that sees rst_n high

  function automatic void model_reset();
    for (int b = 0; b < 4; b++) begin
      for (int n = 0; n < 256; n++) begin
        m_avg[b][n] = '0;
        m_mask[b][n] = '0;
        m_weight[b][n] = 10'(UNITY);
        m_hold[b][n] = '0;
      end
      for (int k = 0; k < 64; k++) begin
        m_sum[b][k] = '0;
        m_share[b][k] = '1;
        m_plan_weight[b][k] = 10'(UNITY);
        m_flag[b][k] = 1'b0;
      end
      m_shift[b] = 3'd3;
      m_atten[b] = 10'h080;
      m_hold_frames[b] = 6'd4;
      m_release[b] = 10'h040;
      m_enable[b] = 1'b0;
      m_active[b] = 1'b0;
      m_tracking[b] = 1'b0;
      m_unsure[b] = 1'b0;
      m_run_open[b] = 1'b0;
      m_run_key[b] = 0;
      m_run_over[b] = 1'b0;
      m_after_last[b] = 1'b0;
    end
    m_staging = '0;
    m_plan_fresh = 1'b0;
  endfunction

  initial model_reset();

  function automatic void model_write(logic [15:0] addr, logic [31:0] data);
    int beam;
    int offset;
    int entry;
    if (addr >= 16'h4000 && addr < 16'h6000) begin
      beam = (int'(addr) - 'h4000) / 'h800;
      offset = int'(addr) % 'h800;
      if (offset >= 'h400) begin
        m_mask[beam][(offset - 'h400) / 4] = data;
      end else begin
        case (offset)
          OFF_CTRL: m_enable[beam] = data[0];
          OFF_AVG_SHIFT: m_shift[beam] = data[2:0];
          OFF_ATTEN: m_atten[beam] = data[9:0];
          OFF_HOLD: m_hold_frames[beam] = data[5:0];
          OFF_RELEASE: m_release[beam] = data[9:0];
          default: ;
        endcase
      end
    end else if (addr >= 16'h1000 && addr < 16'h1800) begin
      entry = (int'(addr) - 'h1000) / 8;
      if (!addr[2]) begin
        m_staging = data;
      end else begin
        m_share[entry / 64][entry % 64] = m_staging;
        m_plan_weight[entry / 64][entry % 64] = data[9:0];
        m_plan_fresh = 1'b0;
      end
    end
  endfunction

  function automatic logic [13:0] scale_part(logic [13:0] x, logic [9:0] weight);
    longint product;
    product = (longint'($signed(x)) * longint'(weight) + 256) >>> 9;
    if (product > 8191)
      product = 8191;
    if (product < -8192)
      product = -8192;
    return 14'(product);
  endfunction

  function automatic logic [27:0] scale_sample(logic [27:0] data, logic [9:0] weight);
    return {scale_part(data[27:14], weight), scale_part(data[13:0], weight)};
  endfunction

  function automatic void model_close(int beam);
    int key;
    logic [31:0] total;
    key = m_run_key[beam];
    total = m_sum[beam][key];
    m_flag[beam][key] = total > m_share[beam][key];
    rpt_expect[beam].push_back({m_flag[beam][key], 6'(key), (total[31:8] > 24'h7F_FFFF) ? 23'h7F_FFFF : total[30:8]});
    m_run_open[beam] = 1'b0;
  endfunction

  function automatic logic [27:0] model_sample(int beam, bit sof, logic [7:0] bin, logic [27:0] data, longint capture);
    longint i_part;
    longint q_part;
    longint power;
    longint old_avg;
    longint new_avg;
    logic [23:0] level;
    logic [31:0] mask;
    bit configured;
    bit key_valid;
    int key;
    bit over_mask;
    bit continues;
    bit run_over;
    bit over_share;
    logic [9:0] weight_old;
    logic [5:0] hold_old;
    logic [9:0] weight_new;
    logic [5:0] hold_new;
    longint sweep_end;

    // tracking starts at the first start of frame after the sweep
    sweep_end = rst_release_edge + SWEEP_END;
    if (sof && capture >= sweep_end - 4 && capture <= sweep_end + 4)
      m_unsure[beam] = 1'b1;
    if (sof && capture >= sweep_end) begin
      m_tracking[beam] = 1'b1;
      if (!m_enable[beam]) begin
        m_active[beam] = 1'b0;
      end else if (!m_active[beam] && m_plan_fresh) begin
        m_active[beam] = 1'b1;
        m_run_open[beam] = 1'b0;
        m_after_last[beam] = 1'b0;
        for (int k = 0; k < 64; k++)
          m_sum[beam][k] = '0;
      end
    end
    if (!m_tracking[beam])
      return data;

    // average
    i_part = longint'($signed(data[27:14]));
    q_part = longint'($signed(data[13:0]));
    power = i_part * i_part + q_part * q_part;
    old_avg = longint'(m_avg[beam][bin]);
    new_avg = old_avg + (((power << 4) - old_avg) >>> m_shift[beam]);
    m_avg[beam][bin] = 32'(new_avg);
    level = 24'(new_avg >> 8);
    if (!m_active[beam])
      return data;
    if (m_unsure[beam])
      fail($sformatf("bench: beam %0d is active after a start of frame at the end of the sweep", beam));

    // mask, run and edge state
    mask = m_mask[beam][bin];
    configured = mask[31];
    key = int'(mask[29:24]);
    key_valid = configured && key < n_carriers;
    over_mask = configured && level > mask[23:0];
    continues = m_run_open[beam] && key_valid && key == m_run_key[beam] && !sof && !m_after_last[beam];
    if (!continues) begin
      if (m_run_open[beam])
        model_close(beam);
      if (sof)
        for (int k = 0; k < 64; k++)
          m_sum[beam][k] = '0;
      if (key_valid) begin
        m_run_open[beam] = 1'b1;
        m_run_key[beam] = key;
      end
    end
    run_over = over_mask || (continues && m_run_over[beam]);
    m_run_over[beam] = run_over;
    over_share = key_valid && m_flag[beam][key];
    // the frame sum saturates at 2^32 - 1
    if (key_valid)
      m_sum[beam][key] = (33'(m_sum[beam][key]) + 33'(level) > 33'h0_FFFF_FFFF) ? '1 : m_sum[beam][key] + 32'(level);

    // weight decision
    weight_old = m_weight[beam][bin];
    hold_old = m_hold[beam][bin];
    if (!configured) begin
      weight_new = 10'(UNITY);
      hold_new = '0;
    end else if (run_over) begin
      weight_new = mask[30] ? 10'd0 : m_atten[beam];
      hold_new = m_hold_frames[beam];
    end else if (over_share) begin
      weight_new = m_plan_weight[beam][key];
      hold_new = m_hold_frames[beam];
    end else if (hold_old > 0) begin
      weight_new = weight_old;
      hold_new = hold_old - 6'd1;
    end else if (weight_old >= 10'(UNITY)) begin
      weight_new = 10'(UNITY);
      hold_new = '0;
    end else begin
      weight_new = (int'(weight_old) + int'(m_release[beam]) >= UNITY) ? 10'(UNITY) : weight_old + m_release[beam];
      hold_new = '0;
    end
    m_weight[beam][bin] = weight_new;
    m_hold[beam][bin] = hold_new;
    if (weight_new != weight_old)
      evt_expect[beam].push_back({over_share, run_over, mask[29:24], bin, weight_new});

    // close after the last bin
    if (bin == 8'hFF) begin
      if (m_run_open[beam])
        model_close(beam);
      for (int k = 0; k < 64; k++)
        m_sum[beam][k] = '0;
    end
    m_after_last[beam] = bin == 8'hFF;
    return scale_sample(data, weight_new);
  endfunction

  // STREAM DRIVER
  typedef struct {
    bit valid;
    bit sof;
    logic [7:0] bin;
    logic [27:0] data;
  } line_t;

  int expect_mode [4];
  realtime bist_start_time = -1.0;         // BIST start written through the TAP, -1 when none
  longint driven_count [4];

  // The out file supplies the expected data of the next valid sample.
  int fd_out [4];
  string case_dir = "";
  string case_root = "tests/cases";

  // exactly `fields` hexadecimal numbers separated by blanks, after the first `skip` characters
  function automatic bit hex_line(string text, int fields, int skip = 0);
    int count;
    bit in_field;
    byte c;
    count = 0;
    in_field = 1'b0;
    for (int i = skip; i < text.len(); i++) begin
      c = text.getc(i);
      if (c == " " || c == "\t") begin
        in_field = 1'b0;
      end else if ((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F")) begin
        if (!in_field)
          count++;
        in_field = 1'b1;
      end else begin
        return 1'b0;
      end
    end
    return count == fields;
  endfunction

  // Markers stand in the expected files where the script has a C or an L.
  function automatic bit marker(string text, string name);
    return text == {"# ", name};
  endfunction

  // next line that is not blank and not a plain comment
  function automatic bit next_item(int fd, output string text);
    int code;
    forever begin
      text = "";
      code = $fgets(text, fd);
      if (code == 0)
        return 1'b0;
      text = trim(text);
      if (text.len() == 0)
        continue;
      if (text.getc(0) == "#" && !marker(text, "C") && !marker(text, "L") &&
          !(text.len() > 8 && text.substr(0, 7) == "# drops "))
        continue;
      return 1'b1;
    end
  endfunction

  function automatic string trim(string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text.getc(first) == " " || text.getc(first) == "\t"))
      first++;
    while (last >= first && (text.getc(last) == " " || text.getc(last) == "\t" || text.getc(last) == "\n" ||
                             text.getc(last) == "\r"))
      last--;
    if (last < first)
      return "";
    return text.substr(first, last);
  endfunction

  string out_pending [4];
  bit out_has_pending [4];

  function automatic bit out_item(int beam, output string text);
    if (out_has_pending[beam]) begin
      text = out_pending[beam];
      out_has_pending[beam] = 1'b0;
      return 1'b1;
    end
    return next_item(fd_out[beam], text);
  endfunction

  function automatic logic [27:0] file_expect(int beam, line_t in_line);
    string text;
    logic [31:0] sof;
    logic [31:0] bin;
    logic [31:0] data;
    if (!out_item(beam, text)) begin
      fail($sformatf("out_b%0d.txt ends before valid sample %0d", beam, driven_count[beam]));
      finish_run();
      return '0;
    end
    if (marker(text, "C")) begin
      fail($sformatf("beam %0d: valid sample %0d streamed beyond the outputs listed up to the next C", beam,
                     driven_count[beam]));
      out_pending[beam] = text;
      out_has_pending[beam] = 1'b1;
      return in_line.data;
    end
    if (!hex_line(text, 3) || $sscanf(text, "%h %h %h", sof, bin, data) != 3 || sof > 1 || bin > 255 ||
        data > 32'h0FFF_FFFF) begin
      fail($sformatf("out_b%0d.txt: cannot read '%s'", beam, text));
      finish_run();
      return '0;
    end
    if (sof[0] != in_line.sof || bin[7:0] != in_line.bin)
      fail($sformatf("out_b%0d.txt line '%s' does not match stream sample sof %0d bin %02h", beam, text, in_line.sof,
                     in_line.bin));
    return data[27:0];
  endfunction

  function automatic void drive_line(int beam, line_t in_line);
    sample_t entry;
    longint capture;
    rx_valid[beam] = in_line.valid;
    rx_sof[beam] = in_line.sof;
    rx_bin[beam] = in_line.bin;
    rx_data[beam] = in_line.data;
    if (!in_line.valid)
      return;
    driven_count[beam]++;
    capture = edge_count + 1;

    // taken in reset or while the partition reset is still held: never leaves
    if (rst_n !== 1'b1 || capture < rst_release_edge + 3)
      return;

    // BIST stops the outputs a few cycles after the start bit
    entry.droppable = bist_maybe;
    if (bist_start_time >= 0.0) begin
      if ($realtime > bist_start_time + TCK_PERIOD + 24.0 * clk_period)
        return;
      entry.droppable = 1'b1;
    end
    entry.capture = capture;
    entry.due = capture + LATENCY + 1;
    entry.sof = in_line.sof;
    entry.bin = in_line.bin;
    entry.data = in_line.data;
    entry.check = 1'b1;
    case (expect_mode[beam])
      EXP_FILE: entry.expect_data = file_expect(beam, in_line);
      EXP_MODEL: entry.expect_data = model_sample(beam, in_line.sof, in_line.bin, in_line.data, capture);
      default: begin
        entry.expect_data = in_line.data;
        entry.check = 1'b0;
      end
    endcase
    out_queue[beam].push_back(entry);
  endfunction

  // One process drives rx on every falling edge: the line offered, or an idle line with random fields.
  line_t drive_slot [4];
  bit drive_full = 1'b0;
  longint drive_taken = 0;
  event drive_progress;

  task automatic drive_cycle(input line_t lines [4]);
    longint ticket;
    while (drive_full)
      @(drive_progress);
    drive_slot = lines;
    drive_full = 1'b1;
    ticket = drive_taken + 1;
    while (drive_taken < ticket)
      @(drive_progress);
  endtask

  always @(negedge clk) begin
    line_t idle;
    for (int b = 0; b < 4; b++) begin
      if (drive_full) begin
        drive_line(b, drive_slot[b]);
      end else begin
        idle.valid = 1'b0;
        idle.sof = rnd() % 2;
        idle.bin = 8'(rnd());
        idle.data = 28'(rnd());
        drive_line(b, idle);
      end
    end
    drive_full = 1'b0;
    drive_taken++;
    ->drive_progress;
  end

  task automatic idle_cycles(input int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  // every sample sent so far has left tx
  task automatic wait_outputs(input string what);
    int waited;
    waited = 0;
    while (out_queue[0].size() + out_queue[1].size() + out_queue[2].size() + out_queue[3].size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 64) begin
        fail($sformatf("%s: samples still due on tx", what));
        break;
      end
    end
  endtask

  // tlm has been quiet long enough for every queued report to have left
  task automatic wait_reports_drained();
    int waited;
    waited = 0;
    while (edge_count - tlm_last_edge < 200 || tlm_valid === 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("telemetry never went quiet");
        break;
      end
    end
  endtask

  // EVENT LOG
  // evt_expect holds the events expected since the last L, one section of the list.
  longint log_entries = 0;                 // 256 * wraps + pointer at the last read
  longint evt_logged [4];
  longint evt_skipped [4];
  longint evt_dropped [4];
  bit evt_check = 1'b0;
  logic [31:0] log_last_stamp = '0;
  bit log_have_stamp = 1'b0;
  bit log_record = 1'b0;
  logic [63:0] log_pairs [$];              // {high, low} of entries read, for the torn-read check

  function automatic void take_event(int beam, logic [25:0] word);
    int index;
    evt_logged[beam]++;
    if (!evt_check)
      return;
    index = -1;
    for (int i = 0; i < evt_expect[beam].size(); i++) begin
      if (evt_expect[beam][i] === word) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("beam %0d: logged event %07h is not among the expected ones still due", beam, word));
      return;
    end
    evt_skipped[beam] += index;
    repeat (index + 1)
      void'(evt_expect[beam].pop_front());
  endfunction

  // Freeze, read every entry written since the last read in write order, count the drops and unfreeze.
  task automatic log_read_body(input string what);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] cycle;
    logic [31:0] drops;
    longint entries;
    longint written;
    longint listed [4];
    longint listed_total;
    longint dropped_total;
    int first;
    int count;
    int entry;
    for (int b = 0; b < 4; b++) begin
      listed[b] = evt_expect[b].size();
      evt_logged[b] = 0;
      evt_skipped[b] = 0;
      evt_dropped[b] = 0;
    end
    apb_wr(ADDR_LOG_CTRL, 32'h1);
    apb_rd(ADDR_LOG_STATUS, status);
    if (status[15:8] !== 8'h00)
      fail($sformatf("%s: LOG_STATUS %08h has bits set between the fields", what, status));
    if (status[31:16] == 16'hFFFF)
      fail($sformatf("%s: LOG_STATUS wraps saturated", what));
    entries = longint'(status[31:16]) * 256 + longint'(status[7:0]);
    written = entries - log_entries;
    if (written < 0) begin
      fail($sformatf("%s: LOG_STATUS %08h went back from %0d entries", what, status, log_entries));
      written = 0;
    end
    count = (written > 256) ? 256 : int'(written);
    first = (int'(status[7:0]) - count + 256) % 256;
    for (int i = 0; i < count; i++) begin
      entry = (first + i) % 256;
      apb_rd(log_addr(entry, 1'b0), low);
      if (low[29:26] !== 4'b0000)
        fail($sformatf("%s: log entry %0d low word %08h has bits 29:26 set", what, entry, low));

      // stamps of a few entries at each end, to keep the run short
      if (i < 8 || i >= count - 8) begin
        apb_rd(log_addr(entry, 1'b1), high);
        if (log_have_stamp && high <= log_last_stamp)
          fail($sformatf("%s: log entry %0d stamp %08h not after the earlier %08h", what, entry, high, log_last_stamp));
        log_last_stamp = high;
        log_have_stamp = 1'b1;
        if (log_record)
          log_pairs.push_back({high, low});
      end
      take_event(int'(low[31:30]), low[25:0]);
    end
    apb_rd(ADDR_CYCLE, cycle);
    if (log_have_stamp && count > 0 && cycle <= log_last_stamp)
      fail($sformatf("%s: CYCLE %08h not after the last log stamp %08h", what, cycle, log_last_stamp));
    dropped_total = 0;
    for (int b = 0; b < 4; b++) begin
      apb_rd(ADDR_EVT_DROPS + 16'(4 * b), drops);
      if (drops[31:16] !== 16'h0000)
        fail($sformatf("%s: EVT_DROPS%0d %08h has bits 31:16 set", what, b, drops));
      if (drops[15:0] == 16'hFFFF)
        fail($sformatf("%s: EVT_DROPS%0d saturated", what, b));
      evt_dropped[b] = drops[15:0];
      dropped_total += drops[15:0];
    end
    log_entries = entries;
    apb_wr(ADDR_LOG_CTRL, 32'h0);

    // every listed event is logged, overwritten or dropped
    if (evt_check) begin
      listed_total = 0;
      for (int b = 0; b < 4; b++) begin
        listed_total += listed[b];
        if (written <= 256 && listed[b] != evt_logged[b] + evt_dropped[b])
          fail($sformatf("%s: beam %0d logged %0d and dropped %0d events, %0d expected", what, b, evt_logged[b],
                         evt_dropped[b], listed[b]));
        if (written > 256 && listed[b] < evt_logged[b] + evt_dropped[b])
          fail($sformatf("%s: beam %0d logged %0d and dropped %0d events, only %0d expected", what, b,
                         evt_logged[b], evt_dropped[b], listed[b]));
      end
      if (listed_total != written + dropped_total)
        fail($sformatf("%s: %0d events expected, %0d written to the log and %0d dropped", what, listed_total, written,
                       dropped_total));
    end
    for (int b = 0; b < 4; b++)
      evt_expect[b].delete();
  endtask

  // any write clears
  task automatic clear_evt_drops();
    for (int b = 0; b < 4; b++) begin
      apb_wr(ADDR_EVT_DROPS + 16'(4 * b), rnd() | 32'h1);
      apb_check(ADDR_EVT_DROPS + 16'(4 * b), 32'h0, 32'hFFFF_FFFF, "EVT_DROPS after a write");
    end
  endtask

  function automatic void events_clear();
    for (int b = 0; b < 4; b++)
      evt_expect[b].delete();
    log_entries = 0;
    log_have_stamp = 1'b0;
  endfunction

  // RESETS
  realtime rst_assert_time = 0;
  realtime rst_release_time = 0;

  // What rst_n clears on the bench side.
  function automatic void clk_reset_asserted();
    rst_assert_time = $realtime;
    for (int b = 0; b < 4; b++) begin
      while (out_queue[b].size() > 0 && out_queue[b][$].due > edge_count)
        void'(out_queue[b].pop_back());
      rpt_expect[b].delete();
      rpt_skipped[b] = 0;
    end
    model_reset();
    events_clear();
    bist_quiet = 1'b0;
    bist_start_time = -1.0;
    bist_maybe = 1'b0;
    for (int b = 0; b < 4; b++)
      bist_dropped[b] = 1'b0;
  endfunction

  // Asserted a quarter period after a rising edge, held over `cycles` rising edges.
  task automatic clk_reset(input int cycles);
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    clk_reset_asserted();
    repeat (cycles)
      @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    rst_release_edge = edge_count + 1;
    rst_release_time = $realtime;
  endtask

  task automatic pclk_reset(input int cycles);
    @(posedge pclk);
    #(PCLK_PERIOD / 4.0);
    preset_n = 1'b0;
    apb_idle();
    repeat (cycles)
      @(posedge pclk);
    #(PCLK_PERIOD / 4.0);
    preset_n = 1'b1;
  endtask

  task automatic tck_reset(input int cycles);
    @(posedge tck);
    #(TCK_PERIOD / 4.0);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (cycles)
      @(posedge tck);
    #(TCK_PERIOD / 4.0);
    trst_n = 1'b1;
  endtask

  // time 0: all three asserted, released after 8 cycles of their own clocks
  task automatic power_on();
    for (int b = 0; b < 4; b++)
      expect_mode[b] = EXP_MODEL;
    fork
      begin
        repeat (8)
          @(posedge clk);
        #(clk_period / 4.0);
        rst_n = 1'b1;
        rst_release_edge = edge_count + 1;
        rst_release_time = $realtime;
      end
      begin
        repeat (8)
          @(posedge pclk);
        #(PCLK_PERIOD / 4.0);
        preset_n = 1'b1;
      end
      begin
        repeat (8)
          @(posedge tck);
        #(TCK_PERIOD / 4.0);
        trst_n = 1'b1;
      end
    join
  endtask

  // The first access waits for the sweep.
  task automatic bring_up();
    logic [31:0] data;
    power_on();
    tap_leave_reset();
    apb_check(ADDR_ID, TOP_ID, 32'hFFFF_FFFF, "ID");
    apb_rd(beam_reg(0, OFF_PARAM), data);
    n_carriers = int'(data[5:0]);
    if (data[31:6] !== '0 || n_carriers < 16 || n_carriers > 48)
      fail($sformatf("PARAM read %08h, carriers must be 16 to 48", data));
    for (int b = 1; b < 4; b++)
      apb_check(beam_reg(b, OFF_PARAM), 32'(n_carriers), 32'hFFFF_FFFF, "PARAM");
  endtask

  // every register and a few table entries at their reset values
  task automatic check_reset_state_body(input string what, input int mask_bins [$], input int plan_entries [$],
                                        input bit check_tracking);
    logic [31:0] data;
    apb_check(ADDR_ID, TOP_ID, 32'hFFFF_FFFF, {what, ": ID"});
    apb_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFD, {what, ": STATUS"});
    apb_check(ADDR_LOG_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": LOG_CTRL"});
    apb_check(ADDR_LOG_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": LOG_STATUS"});
    for (int b = 0; b < 4; b++)
      apb_check(ADDR_EVT_DROPS + 16'(4 * b), 32'h0, 32'hFFFF_FFFF, {what, ": EVT_DROPS"});
    apb_rd(ADDR_CYCLE, data);
    if (longint'(data) > edge_count - rst_release_edge)
      fail($sformatf("%s: CYCLE %0d, only %0d cycles since rst_n", what, data, edge_count - rst_release_edge));
    for (int b = 0; b < 4; b++) begin
      apb_check(beam_reg(b, OFF_CTRL), 32'h0, 32'hFFFF_FFFF, {what, ": CTRL"});
      apb_check(beam_reg(b, OFF_STATUS), 32'h2, check_tracking ? 32'hFFFF_FFFF : 32'hFFFF_FFFB, {what, ": beam STATUS"});
      apb_check(beam_reg(b, OFF_AVG_SHIFT), 32'h3, 32'hFFFF_FFFF, {what, ": AVG_SHIFT"});
      apb_check(beam_reg(b, OFF_ATTEN), 32'h080, 32'hFFFF_FFFF, {what, ": ATTEN"});
      apb_check(beam_reg(b, OFF_HOLD), 32'h4, 32'hFFFF_FFFF, {what, ": HOLD"});
      apb_check(beam_reg(b, OFF_RELEASE), 32'h040, 32'hFFFF_FFFF, {what, ": RELEASE"});
      apb_check(beam_reg(b, OFF_RPT_DROPS), 32'h0, 32'hFFFF_FFFF, {what, ": RPT_DROPS"});
      apb_check(beam_reg(b, OFF_PARAM), 32'(n_carriers), 32'hFFFF_FFFF, {what, ": PARAM"});
    end
    foreach (mask_bins[i])
      apb_check(mask_addr(mask_bins[i] / 256, mask_bins[i] % 256), 32'h0, 32'hFFFF_FFFF, {what, ": mask entry"});
    foreach (plan_entries[i]) begin
      apb_check(plan_addr(plan_entries[i], 1'b0), 32'hFFFF_FFFF, 32'hFFFF_FFFF, {what, ": plan low word"});
      apb_check(plan_addr(plan_entries[i], 1'b1), 32'h0000_0200, 32'hFFFF_FFFF, {what, ": plan high word"});
    end
    apb_check(log_addr(0, 1'b0), 32'h0, 32'hFFFF_FFFF, {what, ": log entry 0 low word"});
    apb_check(log_addr(0, 1'b1), 32'h0, 32'hFFFF_FFFF, {what, ": log entry 0 high word"});
    apb_check(log_addr(173, 1'b0), 32'h0, 32'hFFFF_FFFF, {what, ": log entry 173 low word"});
    apb_check(log_addr(173, 1'b1), 32'h0, 32'hFFFF_FFFF, {what, ": log entry 173 high word"});
  endtask

  // Long procedures run in processes of their own: the simulator compiles every task into each caller, and
  // a process that grows too long is split into pieces that lose track of its forks.
  localparam int STEPS = 26;
  localparam int STEP_LOG_READ = 0;
  localparam int STEP_RESET_STATE = 1;
  localparam int STEP_RESET_CLK_TRACKING = 2;
  localparam int STEP_RESET_CLK_RESETS = 3;
  localparam int STEP_RESET_OTHER_PRESET = 4;
  localparam int STEP_RESET_OTHER_TRST = 5;
  localparam int STEP_RESET_OTHER_CLK_SWEEP = 6;
  localparam int STEP_RANDOM_RESETS = 7;
  localparam int STEP_COLLIDE_PLAN = 8;
  localparam int STEP_COLLIDE_MASK = 9;
  localparam int STEP_COLLIDE_STAGING = 10;
  localparam int STEP_COLLIDE_FULL_RATE = 11;
  localparam int STEP_BIST_IDENTIFY = 12;
  localparam int STEP_BIST_RUNS = 13;
  localparam int STEP_BIST_TRST = 14;
  localparam int STEP_ACCESS_ACROSS = 15;
  localparam int STEP_CARRIER_SUM = 16;
  localparam int STEP_PLAN_SWEEP = 17;
  localparam int STEP_ACCESS_RESET = 18;
  localparam int STEP_BIST_POLL = 19;
  localparam int STEP_ACCESS_NEXT = 20;
  localparam int STEP_BIST_RESET = 21;
  localparam int STEP_APB_TIMING_RUN = 22;
  localparam int STEP_TIMED_SEQUENCE = 23;
  localparam int STEP_OPEN_RUN_ENABLE = 24;
  localparam int STEP_OPEN_RUN_RESET = 25;
  bit step_busy [STEPS];
  event step_progress;
  string step_what [STEPS];
  int step_argument [STEPS];
  int step_masks [$];
  int step_plans [$];
  bit step_tracking;

  task automatic step(input int kind, input string what, input int argument);
    while (step_busy[kind])
      @(step_progress);
    if (verbose)
      note($sformatf("step %0d (%s %0d) at clk edge %0d", kind, what, argument, edge_count));
    step_what[kind] = what;
    step_argument[kind] = argument;
    step_busy[kind] = 1'b1;
    ->step_progress;
    while (step_busy[kind])
      @(step_progress);
  endtask

  initial forever begin
    while (!step_busy[STEP_LOG_READ])
      @(step_progress);
    log_read_body(step_what[STEP_LOG_READ]);
    step_busy[STEP_LOG_READ] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_RESET_STATE])
      @(step_progress);
    check_reset_state_body(step_what[STEP_RESET_STATE], step_masks, step_plans, step_tracking);
    step_busy[STEP_RESET_STATE] = 1'b0;
    ->step_progress;
  end

  task automatic log_read(input string what);
    step(STEP_LOG_READ, what, 0);
  endtask

  task automatic check_reset_state(input string what, input int mask_bins [$], input int plan_entries [$],
                                   input bit check_tracking);
    step_masks = mask_bins;
    step_plans = plan_entries;
    step_tracking = check_tracking;
    step(STEP_RESET_STATE, what, 0);
  endtask

  // plan_fresh after the last plan write
  task automatic wait_plan_fresh(input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      apb_rd(ADDR_STATUS, data);
      if (data[1])
        break;
      polls++;
      if (polls > 40) begin
        fail($sformatf("%s: plan_fresh never rose", what));
        break;
      end
    end
    m_plan_fresh = 1'b1;
  endtask

  // CASE FILES
  int fd_stream [4];
  line_t frame_buffer [4][$];
  int script_line_number = 0;

  // expected reports and events in file order, markers included
  typedef struct {
    int kind;                              // 0 item, 1 "# C", 2 "# L", 3 "# drops"
    logic [31:0] value;
  } item_t;

  item_t rpt_items [4][$];
  item_t evt_items [4][$];
  longint rpt_section_drops [4];
  bit rpt_drops_listed [4];

  // workload figures of the S command with the most frames
  int figure_frames = -1;
  real figure_samples_per_cycle = 0.0;
  int figure_refresh = 0;
  realtime figure_start = 0;
  realtime figure_end = 0;

  function automatic int open_case_file(string name);
    int fd;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/%s", case_dir, name));
      finish_run();
    end
    return fd;
  endfunction

  // A frame ends at a line "# frame" and nowhere else.
  function automatic void read_frames(int beam, int frames);
    string text;
    line_t in_line;
    int code;
    int lines;
    logic [31:0] valid;
    logic [31:0] sof;
    logic [31:0] bin;
    logic [31:0] data;
    for (int f = 0; f < frames && !finished; f++) begin
      lines = 0;
      forever begin
        text = "";
        code = $fgets(text, fd_stream[beam]);
        if (code == 0) begin
          fail($sformatf("stream_b%0d.txt ends inside frame %0d of this S command", beam, f + 1));
          finish_run();
          return;
        end
        text = trim(text);
        if (text.len() == 0)
          continue;
        if (text.getc(0) == "#") begin
          if (text == "# frame") begin
            if (lines == 0)
              fail($sformatf("stream_b%0d.txt has an empty frame", beam));
            break;
          end
          continue;
        end
        if (!hex_line(text, 4) || $sscanf(text, "%h %h %h %h", valid, sof, bin, data) != 4 || valid > 1 || sof > 1 || bin > 255 ||
            data > 32'h0FFF_FFFF) begin
          fail($sformatf("stream_b%0d.txt: cannot read '%s'", beam, text));
          finish_run();
          return;
        end
        in_line.valid = valid[0];
        in_line.sof = sof[0];
        in_line.bin = bin[7:0];
        in_line.data = data[27:0];
        frame_buffer[beam].push_back(in_line);
        lines++;
      end
    end
  endfunction

  function automatic void load_items(int beam, bit reports);
    int fd;
    string name;
    string text;
    item_t item;
    logic [31:0] word;
    name = $sformatf("%s_b%0d.txt", reports ? "rpt" : "evt", beam);
    fd = open_case_file(name);
    if (fd == 0)
      return;
    while (next_item(fd, text)) begin
      item.value = '0;
      if (marker(text, "C")) begin
        item.kind = 1;
      end else if (marker(text, "L")) begin
        item.kind = 2;
      end else if (text.getc(0) == "#") begin
        item.kind = 3;
        if (!reports || !hex_line(text, 1, 8) || $sscanf(text.substr(8, text.len() - 1), "%h", word) != 1) begin
          fail($sformatf("%s: cannot read '%s'", name, text));
          finish_run();
          return;
        end
        item.value = word;
      end else begin
        item.kind = 0;
        if (!hex_line(text, 1) || $sscanf(text, "%h", word) != 1 || (reports && word > 32'h3FFF_FFFF) ||
            (!reports && word > 32'h03FF_FFFF)) begin
          fail($sformatf("%s: cannot read '%s'", name, text));
          finish_run();
          return;
        end
        item.value = word;
      end
      if (reports)
        rpt_items[beam].push_back(item);
      else
        evt_items[beam].push_back(item);
    end
    $fclose(fd);
  endfunction

  // the reports listed up to the next "# C" join those still due
  function automatic void load_report_section(int beam);
    item_t item;
    while (rpt_items[beam].size() > 0) begin
      item = rpt_items[beam].pop_front();
      if (item.kind == 1)
        break;
      if (item.kind == 3) begin
        rpt_section_drops[beam] = item.value;
        rpt_drops_listed[beam] = 1'b1;
      end
      if (item.kind == 0)
        rpt_expect[beam].push_back(item.value[29:0]);
    end
  endfunction

  function automatic void load_event_section(int beam);
    item_t item;
    while (evt_items[beam].size() > 0) begin
      item = evt_items[beam].pop_front();
      if (item.kind == 2)
        break;
      if (item.kind == 0)
        evt_expect[beam].push_back(item.value[25:0]);
    end
  endfunction

  // every report of the section has arrived or, where the list says so, was dropped
  // The list holds the reports that arrive, a drops marker counts those that did not.
  function automatic void close_report_section(int beam, string what);
    if (rpt_expect[beam].size() != 0) begin
      fail($sformatf("%s: beam %0d: %0d listed reports did not arrive, first %08h", what, beam,
                     rpt_expect[beam].size(), {2'(beam), rpt_expect[beam][0]}));
    end
    rpt_expect[beam].delete();
    rpt_skipped[beam] = 0;
  endfunction

  function automatic void measure_start();
    for (int b = 0; b < 4; b++) begin
      measure_sof_edge[b].delete();
      measure_sof_count[b].delete();
      measure_sof_time[b].delete();
      measure_frame_gap[b].delete();
      for (int n = 0; n < 256; n++)
        measure_bin_edge[b][n] = -1;
    end
    measure_on = 1'b1;
  endfunction

  // Whole frames from the second start of frame to the last one, so the first and last frames stay out.
  function automatic void measure_finish(int frames);
    int first;
    int last;
    real rate;
    real lowest;
    int longest;
    measure_on = 1'b0;
    lowest = 1.0e9;
    longest = 0;
    for (int b = 0; b < 4; b++) begin
      if (measure_sof_edge[b].size() < 2)
        return;
      last = measure_sof_edge[b].size() - 1;
      first = (last >= 2) ? 1 : 0;
      rate = real'(measure_sof_count[b][last] - measure_sof_count[b][first]) /
             real'(measure_sof_edge[b][last] - measure_sof_edge[b][first]);
      if (rate < lowest)
        lowest = rate;
      for (int f = first; f < last; f++)
        if (measure_frame_gap[b][f] > longest)
          longest = measure_frame_gap[b][f];
    end
    if (frames < figure_frames)
      return;
    last = measure_sof_edge[0].size() - 1;
    first = (last >= 2) ? 1 : 0;
    figure_frames = frames;
    figure_samples_per_cycle = lowest;
    figure_refresh = longest;
    figure_start = measure_sof_time[0][first];
    figure_end = measure_sof_time[0][last];
  endfunction

  task automatic stream_frames(input int frames);
    line_t lines [4];
    int length;
    length = 0;
    for (int b = 0; b < 4; b++) begin
      frame_buffer[b].delete();
      read_frames(b, frames);
      if (frame_buffer[b].size() > length)
        length = frame_buffer[b].size();
    end
    measure_start();
    for (int c = 0; c < length && !finished; c++) begin
      for (int b = 0; b < 4; b++) begin
        if (c < frame_buffer[b].size()) begin
          lines[b] = frame_buffer[b][c];
        end else begin
          lines[b].valid = 1'b0;
          lines[b].sof = 1'b0;
          lines[b].bin = '0;
          lines[b].data = '0;
        end
      end
      drive_cycle(lines);
    end
    idle_cycles(16);
    measure_finish(frames);
  endtask

  // At a C every output and report listed before its marker must have been seen.
  task automatic checkpoint(input string what);
    string text;
    logic [31:0] data;
    wait_outputs(what);
    if (tlm_ready === 1'b1)
      wait_reports_drained();
    for (int b = 0; b < 4; b++) begin
      if (!out_item(b, text)) begin
        fail($sformatf("%s: out_b%0d.txt has no marker for this C", what, b));
      end else if (!marker(text, "C")) begin
        fail($sformatf("%s: beam %0d: output '%s' and perhaps more listed before this C were never streamed", what, b,
                       text));
        while (out_item(b, text) && !marker(text, "C"))
          ;
      end
      if (tlm_ready === 1'b1)
        close_report_section(b, what);
      if (rpt_drops_listed[b]) begin
        apb_rd(beam_reg(b, OFF_RPT_DROPS), data);
        if (longint'(data) != rpt_section_drops[b])
          fail($sformatf("%s: beam %0d: RPT_DROPS %0d, the list says %0d reports were dropped", what, b, data,
                         rpt_section_drops[b]));
        rpt_drops_listed[b] = 1'b0;
      end
      load_report_section(b);
    end
  endtask

  task automatic final_checks();
    string text;
    wait_outputs("end of script");
    wait_reports_drained();
    for (int b = 0; b < 4; b++) begin
      close_report_section(b, "end of script");
      if (rpt_items[b].size() != 0)
        fail($sformatf("rpt_b%0d.txt has sections beyond the last C of the script", b));
      if (out_item(b, text))
        fail($sformatf("out_b%0d.txt has lines beyond the samples streamed: '%s'", b, text));
      load_event_section(b);
    end
    log_read("end of script");
    for (int b = 0; b < 4; b++)
      if (evt_items[b].size() != 0)
        fail($sformatf("evt_b%0d.txt has sections beyond the last L of the script", b));
  endtask

  // Twice the cycles the script should take: about 45 per APB transfer, one per stream line, and the L and C waits.
  function automatic longint watchdog_cycles();
    int fd;
    string text;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] count;
    longint estimate;
    estimate = 0;
    fd = open_case_file("stream_b0.txt");
    while (fd != 0 && $fgets(text, fd) != 0)
      estimate++;
    if (fd != 0)
      $fclose(fd);
    fd = open_case_file("script.txt");
    while (fd != 0 && $fgets(text, fd) != 0) begin
      text = trim(text);
      if (text.len() == 0)
        continue;
      case (text.substr(0, 0))
        "W", "R": estimate += 60;
        "P": if ($sscanf(text, "P %h %h %h %h", a, b, c, count) == 4) estimate += 60 * longint'(count);
        "T": if ($sscanf(text, "T %h", count) == 1) estimate += longint'(count);
        "S": estimate += 16;
        "C": estimate += 400;
        "L": estimate += 30000;
        default: ;
      endcase
    end
    if (fd != 0)
      $fclose(fd);
    return 20000 + 2 * estimate;
  endfunction

  task automatic run_case();
    int fd_script;
    int code;
    string text;
    string command;
    logic [31:0] addr;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] count;
    int fields;
    bit matched;
    case_dir = {case_root, "/", test_name};
    max_cycles = watchdog_cycles();
    fd_script = open_case_file("script.txt");
    if (finished)
      return;
    for (int b = 0; b < 4; b++) begin
      fd_stream[b] = open_case_file($sformatf("stream_b%0d.txt", b));
      fd_out[b] = open_case_file($sformatf("out_b%0d.txt", b));
      load_items(b, 1'b1);
      load_items(b, 1'b0);
    end
    if (finished)
      return;

    // the script starts as soon as every reset is released, the carrier field is checked against PARAM at the end
    n_carriers = 64;
    for (int b = 0; b < 4; b++) begin
      expect_mode[b] = EXP_FILE;
      rpt_subsequence[b] = 1'b0;
      rpt_drops_listed[b] = 1'b0;
      load_report_section(b);
      load_event_section(b);
    end
    rpt_check = 1'b1;
    evt_check = 1'b1;
    power_on();
    for (int b = 0; b < 4; b++)
      expect_mode[b] = EXP_FILE;

    while (!finished) begin
      text = "";
      code = $fgets(text, fd_script);
      if (code == 0)
        break;
      script_line_number++;
      text = trim(text);
      if (text.len() == 0 || text.getc(0) == "#")
        continue;
      command = text.substr(0, 0);
      fields = -1;
      if (!hex_line(text, (command == "W") ? 2 : (command == "R") ? 3 : (command == "P") ? 4 :
                          (command inside {"K", "S", "T"}) ? 1 : 0, 1))
        command = "?";
      case (command)
        "W": begin
          if ($sscanf(text, "W %h %h", addr, data) == 2 && addr <= 32'hFFFF) begin
            fields = 2;
            apb_wr(addr[15:0], data);
          end
        end
        "R": begin
          if ($sscanf(text, "R %h %h %h", addr, expected, mask) == 3 && addr <= 32'hFFFF) begin
            fields = 3;
            apb_rd(addr[15:0], data);
            if ((data & mask) !== expected)
              fail($sformatf("script line %0d '%s': read %08h", script_line_number, text, data));
          end
        end
        "P": begin
          if ($sscanf(text, "P %h %h %h %h", addr, expected, mask, count) == 4 && addr <= 32'hFFFF && count > 0) begin
            fields = 4;
            matched = 1'b0;
            for (int i = 0; i < int'(count) && !matched; i++) begin
              apb_rd(addr[15:0], data);
              matched = (data & mask) === expected;
            end
            if (!matched)
              fail($sformatf("script line %0d '%s': last read %08h", script_line_number, text, data));
          end
        end
        "K": begin
          if ($sscanf(text, "K %h", data) == 1 && data <= 1) begin
            fields = 1;
            @(negedge clk);
            tlm_ready = data[0];
          end
        end
        "S": begin
          if ($sscanf(text, "S %h", count) == 1 && count > 0) begin
            fields = 1;
            stream_frames(int'(count));
          end
        end
        "T": begin
          if ($sscanf(text, "T %h", count) == 1) begin
            fields = 1;
            idle_cycles(int'(count));
          end
        end
        "C": begin
          if (text == "C") begin
            fields = 0;
            checkpoint($sformatf("script line %0d", script_line_number));
          end
        end
        "L": begin
          if (text == "L") begin
            fields = 0;
            log_read($sformatf("script line %0d", script_line_number));
            for (int b = 0; b < 4; b++)
              load_event_section(b);
          end
        end
        default: ;
      endcase
      if (fields < 0) begin
        fail($sformatf("script.txt line %0d: cannot read '%s'", script_line_number, text));
        finish_run();
      end
    end
    $fclose(fd_script);
    if (finished)
      return;
    final_checks();
    apb_rd(beam_reg(0, OFF_PARAM), data);
    if (rpt_largest_carrier >= int'(data[5:0]))
      fail($sformatf("a report named carrier %0d, PARAM is %0d", rpt_largest_carrier, data[5:0]));
    if (test_name == "workload") begin
      if (figure_frames < 3) begin
        fail("workload: no S command with three or more whole frames to measure");
      end else begin
        $display("FIGURE samples_per_cycle %0.6f", figure_samples_per_cycle);
        $display("FIGURE latency_cycles %0d", max_latency);
        $display("FIGURE weight_refresh_cycles %0d", figure_refresh);
        $display("FIGURE workload_start_ns %0.3f", figure_start);
        $display("FIGURE workload_end_ns %0.3f", figure_end);
      end
    end
  endtask

  // OWN STIMULUS
  int stream_pattern = 0;                  // 0 random, 1 high and low frames in turn
  int stream_frame = 0;                    // frames sent by own_frames since the pattern was chosen
  longint stream_first_edge = 0;           // capture edge of bin 0 of frame 0
  bit background_on = 1'b0;
  bit background_running = 1'b0;

  function automatic logic [13:0] signed_part(int magnitude);
    return (rnd() % 2 == 1) ? 14'(magnitude) : 14'(-magnitude);
  endfunction

  function automatic logic [27:0] own_sample(int frame);
    if (stream_pattern == 1) begin
      if (frame % 2 == 0)
        return {signed_part(4096), signed_part(4096)};
      return {signed_part(64), signed_part(64)};
    end
    return {14'(int'(rnd_range(0, 6000)) - 3000), 14'(int'(rnd_range(0, 6000)) - 3000)};
  endfunction

  // whole frames, bins 0 to 255 with sof on bin 0, every beam
  task automatic own_frames(input int frames);
    line_t lines [4];
    repeat (frames) begin
      for (int n = 0; n < 256 && !finished; n++) begin
        for (int b = 0; b < 4; b++) begin
          lines[b].valid = 1'b1;
          lines[b].sof = n == 0;
          lines[b].bin = 8'(n);
          lines[b].data = own_sample(stream_frame);
        end
        drive_cycle(lines);
        if (stream_frame == 0 && n == 0)
          stream_first_edge = edge_count + 1;
      end
      stream_frame++;
    end
  endtask

  task automatic background_loop();
    background_running = 1'b1;
    while (background_on && !finished)
      own_frames(1);
    idle_cycles(1);
    background_running = 1'b0;
  endtask

  task automatic background_start();
    background_on = 1'b1;
    fork
      background_loop();
    join_none
    wait (background_running);
  endtask

  // the frame in progress is completed
  task automatic background_stop();
    background_on = 1'b0;
    wait (!background_running);
  endtask

  task automatic wait_frames(input int frames);
    int target;
    target = stream_frame + frames;
    while (stream_frame < target && !finished)
      @(posedge clk);
  endtask

  task automatic set_beam_registers(input int beam, input int shift, input int atten, input int hold, input int release_step);
    apb_wr(beam_reg(beam, OFF_AVG_SHIFT), 32'(shift));
    apb_wr(beam_reg(beam, OFF_ATTEN), 32'(atten));
    apb_wr(beam_reg(beam, OFF_HOLD), 32'(hold));
    apb_wr(beam_reg(beam, OFF_RELEASE), 32'(release_step));
  endtask

  function automatic logic [31:0] mask_entry(bit blank, int carrier, int threshold);
    return {1'b1, blank, 6'(carrier), 24'(threshold)};
  endfunction

  task automatic plan_write(input int beam, input int slot, input logic [31:0] share, input logic [31:0] high);
    apb_wr(plan_addr(64 * beam + slot, 1'b0), share);
    apb_wr(plan_addr(64 * beam + slot, 1'b1), high);
  endtask

  // all expected reports arrived
  task automatic reports_settled(input string what);
    wait_outputs(what);
    wait_reports_drained();
    for (int b = 0; b < 4; b++) begin
      if (rpt_expect[b].size() != 0)
        fail($sformatf("%s: beam %0d: %0d expected reports did not arrive, first %08h", what, b,
                       rpt_expect[b].size(), {2'(b), rpt_expect[b][0]}));
      rpt_expect[b].delete();
    end
  endtask

  // RESET RUNS
  realtime sweep_end_time;

  // An access that rst_n meets ends before it, ends on an acknowledge already under way, or waits out the sweep
  // and is performed again.
  task automatic access_across_clk_reset_body(input bit write, input int beam, input logic [31:0] value_before,
                                              input logic [31:0] value, input int offset, input int length,
                                              input string what);
    logic [31:0] rdata;
    logic [31:0] expected;
    bit slverr;
    bit aborted;
    int started;
    bit performed_before;
    string timing;
    started = apb_started;
    fork
      apb_transfer(write, beam_reg(beam, OFF_ATTEN), value, rdata, slverr, aborted);
      begin
        wait (apb_started != started);
        repeat (offset)
          @(posedge clk);
        clk_reset(length);
      end
    join
    sweep_end_time = rst_release_time + real'(SWEEP_END - 1) * clk_period;
    if (aborted || slverr) begin
      fail($sformatf("%s: access aborted or ended with slverr", what));
      return;
    end
    performed_before = 1'b1;
    if (apb_ready_time >= sweep_end_time)
      performed_before = 1'b0;
    else if (apb_ready_time > rst_assert_time + 3.0 * PCLK_PERIOD)
      fail($sformatf("%s: apb_ready %0.1f ns after rst_n fell, before the sweep ended", what,
                     apb_ready_time - rst_assert_time));
    timing = $sformatf("apb_ready %0.1f ns after rst_n fell, the sweep ended %0.1f ns after", apb_ready_time -
                       rst_assert_time, sweep_end_time - rst_assert_time);
    if (write) begin
      expected = performed_before ? 32'h080 : value;
      apb_check(beam_reg(beam, OFF_ATTEN), expected, 32'hFFFF_FFFF, {what, ": ATTEN afterwards, ", timing});
    end else begin
      expected = performed_before ? value_before : 32'h080;
      if (rdata !== expected)
        fail($sformatf("%s: read %08h, expected %08h (%s)", what, rdata, expected, timing));
    end
  endtask

  int reset_clk_masks [$];
  int reset_clk_plans [$];

  task automatic reset_clk_tracking();
    int no_entries [$];
    int masks [$];
    int plans [$];
    bring_up();
    check_reset_state("after power-on", no_entries, no_entries, 1'b1);

    // tracking beams with carriers, a flagged share and over-mask bins
    for (int b = 0; b < 4; b++) begin
      set_beam_registers(b, 3, 'h0AA, 2, 'h040);
      for (int n = 16; n < 24; n++) begin
        apb_wr(mask_addr(b, n), mask_entry(1'b0, 2, 'hFF_FFFF));
        masks.push_back(256 * b + n);
      end
      for (int n = 24; n < 28; n++)
        apb_wr(mask_addr(b, n), mask_entry(1'b0, 3, 0));
      apb_wr(mask_addr(b, 200), mask_entry(1'b1, 63, 0));
      plan_write(b, 2, 32'h0, 32'h0C0 + b);
      plans.push_back(64 * b + 2);
    end
    wait_plan_fresh("configuration");
    for (int b = 0; b < 4; b++)
      apb_wr(beam_reg(b, OFF_CTRL), 32'h1);
    rpt_check = 1'b1;
    evt_check = 1'b1;
    own_frames(3);
    idle_cycles(16);
    for (int b = 0; b < 4; b++)
      apb_check(beam_reg(b, OFF_STATUS), 32'h7, 32'hFFFF_FFFF, "beam STATUS while tracking");
    reports_settled("tracking");
    log_read("tracking");
    clear_evt_drops();
    reset_clk_masks = masks;
    reset_clk_plans = plans;
  endtask

  task automatic reset_clk_resets();
    int masks [$];
    int plans [$];
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    masks = reset_clk_masks;
    plans = reset_clk_plans;

    // rst_n in mid-frame and mid-access, outputs and the access checked across it
    background_start();
    wait_frames(1);
    repeat (77)
      @(posedge clk);
    access_across_clk_reset(1'b0, 0, 32'h0AA, 32'h0, 6, 4, "read met early by rst_n");
    check_reset_state("after rst_n in traffic", masks, plans, 1'b0);
    access_across_clk_reset(1'b1, 1, 32'h080, 32'h1C3, 20, 4, "write met by rst_n");
    access_across_clk_reset(1'b1, 2, 32'h080, 32'h155, 30, 5, "write met late by rst_n");
    apb_wr(beam_reg(3, OFF_ATTEN), 32'h2A5);
    access_across_clk_reset(1'b0, 3, 32'h2A5, 32'h0, 26, 4, "read met by rst_n");

    // A long reset, then an access and a sample in the first cycle after it. test_mode rises and
    // falls inside it, where the reset bypass must hand the domains back without a trace.
    fork
      clk_reset(37);
      begin
        wait (rst_n === 1'b0);
        repeat (6)
          @(posedge clk);
        #(clk_period / 4.0);
        test_mode = 1'b1;
        repeat (20)
          @(posedge clk);
        #(clk_period / 4.0);
        test_mode = 1'b0;
      end
    join
    apb_transfer(1'b1, beam_reg(0, OFF_RELEASE), 32'h123, rdata, slverr, aborted);
    if (apb_ready_time < rst_release_time + real'(SWEEP_END - 1) * clk_period)
      fail("access issued after rst_n ended before the sweep");
    apb_check(beam_reg(0, OFF_RELEASE), 32'h123, 32'hFFFF_FFFF, "RELEASE written just after rst_n");

    // an access that arrives during rst_n
    fork
      clk_reset(40);
      begin
        repeat (6)
          @(posedge clk);
        apb_transfer(1'b0, beam_reg(0, OFF_RELEASE), 32'h0, rdata, slverr, aborted);
      end
    join
    if (apb_ready_time < rst_release_time + real'(SWEEP_END - 1) * clk_period)
      fail("access that arrived during rst_n ended before the sweep");
    if (rdata !== 32'h040)
      fail($sformatf("access that arrived during rst_n read RELEASE %08h, expected the reset value", rdata));

    // idle beams pass every sample unchanged and report nothing
    wait_frames(2);
    background_stop();
    reports_settled("after the resets");
    log_read("after the resets");
    check_reset_state("after the last rst_n", masks, plans, 1'b0);
  endtask

  // OPEN RUNS MET BY RST_N
  // Four carrier runs a frame on every beam. rst_n falls while one of them is open, at a different point on each
  // beam, and every round moves each beam on to the next point: inside a run, on its last bin before the close, on a
  // keyed bin 255 whose close is still due, and with the stream stopped while a run is open.
  localparam int OPEN_RUNS = 4;
  localparam int OPEN_ROUNDS = 4;
  localparam int OPEN_POINTS = 4;
  localparam int OPEN_REFERENCE = 272;     // stream line whose capture edge times the fall of rst_n
  localparam int OPEN_FLAGGED = 1;         // run whose carrier has share 0
  localparam int OPEN_FRAMES = 2;
  int open_first [OPEN_RUNS] = '{40, 90, 140, 254};
  int open_last [OPEN_RUNS] = '{42, 91, 141, 255};
  int open_point [4];
  line_t open_lines [4][$];
  bit open_reset_done = 1'b0;

  function automatic int open_carrier(int run);
    case (run)
      0: return 4;
      1: return 9;
      2: return 17;
      default: return n_carriers - 1;
    endcase
  endfunction

  // rst_n falls a quarter cycle after edge 3 or 4 from the bin's capture: the decision stage is working on the bin,
  // or has just decided it
  function automatic int open_edge(int round);
    return (round < 2) ? 4 : 3;
  endfunction

  function automatic int open_bin(int point, int round);
    case (point)
      0: return 41;
      1: return 91;
      2: return 255;
      default: return (round % 2 == 0) ? 140 : 141;
    endcase
  endfunction

  // valid gap between the last bin decided and the fall of rst_n
  function automatic int open_gap_cycles(int round);
    return 2 + 4 * round;
  endfunction

  function automatic string open_point_name(int point, int round);
    case (point)
      0: return $sformatf("bin 41 inside the run of bins 40 to 42, %0d edges after its capture", open_edge(round));
      1: return $sformatf("bin 91, last of its run, %0d edges after its capture", open_edge(round));
      2: return $sformatf("keyed bin 255 with its close due, %0d edges after its capture", open_edge(round));
      default: return $sformatf("a valid gap %0d cycles after bin %0d of the run of bins 140 and 141",
                                open_gap_cycles(round), open_bin(point, round));
    endcase
  endfunction

  function automatic void open_line(int beam, bit valid, int bin);
    line_t line;
    line.valid = valid;
    line.sof = valid ? bin == 0 : rnd() % 2 == 1;
    line.bin = valid ? 8'(bin) : 8'(rnd());
    line.data = valid ? own_sample(0) : 28'(rnd());
    open_lines[beam].push_back(line);
  endfunction

  function automatic void open_bins(int beam, int first, int last);
    for (int n = first; n <= last; n++)
      open_line(beam, 1'b1, n);
  endfunction

  function automatic void open_gap(int beam, int lines);
    while (open_lines[beam].size() < lines)
      open_line(beam, 1'b0, 0);
  endfunction

  function automatic void open_stream(int beam, int round, int length);
    int point;
    int bin;
    int decided;
    int sweep_end;
    int start;
    point = (beam + round) % OPEN_POINTS;
    open_point[beam] = point;
    open_lines[beam].delete();
    bin = open_bin(point, round);
    decided = (point == 3) ? OPEN_REFERENCE - open_gap_cycles(round) : OPEN_REFERENCE + 4 - open_edge(round);

    // the frame up to the chosen bin, then its rest: at once, or after the release where the stream stops
    open_gap(beam, decided - bin);
    open_bins(beam, 0, bin);
    if (point == 3)
      open_gap(beam, OPEN_REFERENCE + length + 12);
    open_bins(beam, bin + 1, 255);

    // Whole frames until one has started after the sweep. No start of frame comes within four cycles of the
    // sweep's end, where whether it starts tracking is free.
    sweep_end = OPEN_REFERENCE + 5 + length + SWEEP_END;
    do begin
      if (open_lines[beam].size() >= sweep_end - 4 && open_lines[beam].size() <= sweep_end + 4)
        open_gap(beam, sweep_end + 5);
      start = open_lines[beam].size();
      open_bins(beam, 0, 255);
    end while (start <= sweep_end + 4);
  endfunction

  task automatic open_reset(input int length, input longint capture);
    repeat (4)
      @(posedge clk);
    if (tlm_ready === 1'b0 && tlm_valid !== 1'b1)
      fail("bench: tlm_ready is 0, but no report waits as rst_n falls");
    clk_reset(length);
    if (rst_release_edge != capture + 5 + length)
      fail($sformatf("bench: rst_n released for edge %0d, the stream was built for edge %0d", rst_release_edge,
                     capture + 5 + length));

    // only words after the release count
    tlm_kept.delete();
    @(negedge clk);
    tlm_ready = 1'b1;
    open_reset_done = 1'b1;
  endtask

  task automatic open_drive(input int length);
    line_t lines [4];
    int total;
    total = 0;
    for (int b = 0; b < 4; b++)
      if (open_lines[b].size() > total)
        total = open_lines[b].size();
    for (int b = 0; b < 4; b++)
      open_gap(b, total);
    open_reset_done = 1'b0;
    for (int i = 0; i < total && !finished; i++) begin
      for (int b = 0; b < 4; b++)
        lines[b] = open_lines[b][i];
      drive_cycle(lines);
      if (i == OPEN_REFERENCE) begin
        fork
          open_reset(length, edge_count + 1);
        join_none
      end
    end
    idle_cycles(16);
    wait (open_reset_done || finished);
  endtask

  // one report a run in bin order, every frame
  function automatic void open_reports(string what);
    int count [4];
    int beam;
    int run;
    for (int b = 0; b < 4; b++)
      count[b] = 0;
    foreach (tlm_kept[i]) begin
      beam = int'(tlm_kept[i][31:30]);
      run = count[beam] % OPEN_RUNS;
      if (int'(tlm_kept[i][28:23]) != open_carrier(run))
        fail($sformatf("%s: beam %0d: report %0d is %08h, expected carrier %0d", what, beam, count[beam],
                       tlm_kept[i], open_carrier(run)));
      count[beam]++;
    end
    for (int b = 0; b < 4; b++)
      if (count[b] != OPEN_FRAMES * OPEN_RUNS)
        fail($sformatf("%s: beam %0d sent %0d reports in %0d frames of %0d runs", what, b, count[b], OPEN_FRAMES,
                       OPEN_RUNS));
  endfunction

  // configure and enable every beam, then the first frames and their reports
  task automatic open_run_enable(input string what);
    for (int b = 0; b < 4; b++)
      plan_write(b, open_carrier(OPEN_FLAGGED), 32'h0, 32'h100);
    for (int b = 0; b < 4; b++)
      for (int run = 0; run < OPEN_RUNS; run++)
        for (int n = open_first[run]; n <= open_last[run]; n++)
          apb_wr(mask_addr(b, n), mask_entry(1'b0, open_carrier(run), 'hFF_FFFF));
    wait_plan_fresh(what);
    for (int b = 0; b < 4; b++)
      apb_wr(beam_reg(b, OFF_CTRL), 32'h1);
    tlm_kept.delete();
    tlm_keep = 1'b1;
    own_frames(OPEN_FRAMES);
    idle_cycles(16);
    reports_settled(what);
    tlm_keep = 1'b0;
    open_reports(what);
  endtask

  // Idle from the release on: samples pass unchanged, and neither a report nor an event appears. Odd rounds hold
  // tlm_ready at 0 up to the release, so the reports of runs closed before the reset still wait in the queues.
  task automatic open_run_reset(input int round);
    int length;
    string what;
    length = 4 + round;
    what = $sformatf("open runs, round %0d", round);
    for (int b = 0; b < 4; b++)
      open_stream(b, round, length);
    @(negedge clk);
    tlm_ready = round % 2 == 0;
    tlm_kept.delete();
    tlm_keep = 1'b1;
    open_drive(length);
    wait_outputs(what);
    wait_reports_drained();
    tlm_keep = 1'b0;
    foreach (tlm_kept[i])
      fail($sformatf("%s: telemetry carried %08h after rst_n with every beam idle (beam %0d, met at %s)", what,
                     tlm_kept[i], tlm_kept[i][31:30], open_point_name(open_point[tlm_kept[i][31:30]], round)));
    for (int b = 0; b < 4; b++)
      apb_check(beam_reg(b, OFF_STATUS), 32'h6, 32'hFFFF_FFFF, $sformatf("%s: beam STATUS after rst_n", what));
    log_read({what, ": log after rst_n"});
  endtask

  task automatic open_run();
    for (int b = 0; b < 4; b++)
      rpt_subsequence[b] = 1'b0;
    rpt_check = 1'b1;
    evt_check = 1'b1;
    @(negedge clk);
    tlm_ready = 1'b1;
    step(STEP_OPEN_RUN_ENABLE, "open runs, before rst_n", 0);
    for (int round = 0; round < OPEN_ROUNDS && !finished; round++) begin
      step(STEP_OPEN_RUN_RESET, "", round);
      step(STEP_OPEN_RUN_ENABLE, $sformatf("open runs, enabled after round %0d", round), 0);
    end
    log_read("open runs, events of the last frames");
  endtask

  // Parts resets and run_reset, in this order; +only=NAME runs one of them alone, run_reset after the bring-up.
  task automatic run_reset_clk();
    max_cycles = 40000;
    if (sub_test("run_reset"))
      max_cycles += 30000;
    if (only_name != "" && !(only_name inside {"resets", "run_reset"})) begin
      fail({"+only names no sub-test of reset_clk: '", only_name, "'"});
      return;
    end
    if (sub_test("resets")) begin
      step(STEP_RESET_CLK_TRACKING, "", 0);
      step(STEP_RESET_CLK_RESETS, "", 0);
    end else begin
      bring_up();
    end
    if (sub_test("run_reset"))
      open_run();
  endtask

  // preset_n at one cycle offset of an access, then accesses in the first cycle after it
  task automatic preset_across_access(input int offset, inout logic [31:0] current);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] later;
    bit slverr;
    bit aborted;
    bit write;
    int started;
    write = offset % 2 == 0;
    value = 32'h100 + 32'(offset * 7);
    started = apb_started;
    fork
      apb_transfer(write, write ? beam_reg(3, OFF_RELEASE) : ADDR_ID, value, rdata, slverr, aborted);
      begin
        wait (apb_started != started);
        repeat (offset)
          @(posedge clk);
        pclk_reset(4);
      end
    join
    if (!aborted) begin
      if (slverr)
        fail($sformatf("preset_n offset %0d: slverr", offset));
      if (write)
        current = value;
      else if (rdata !== TOP_ID)
        fail($sformatf("preset_n offset %0d: ID read %08h before the reset", offset, rdata));
    end
    apb_rd(beam_reg(3, OFF_RELEASE), rdata);
    if (rdata === value && write && aborted)
      current = value;
    if (rdata !== current)
      fail($sformatf("preset_n offset %0d: first access after the reset read RELEASE %08h, expected %08h", offset,
                     rdata, current));
    later = 32'h200 + 32'(offset * 5);
    apb_wr(beam_reg(3, OFF_RELEASE), later);
    apb_check(beam_reg(3, OFF_RELEASE), later, 32'hFFFF_FFFF, $sformatf("preset_n offset %0d: RELEASE", offset));
    current = later;
  endtask

  // trst_n in the middle of an instruction or data scan
  task automatic trst_in_scan(input bit instruction, input int shifted, input string what);
    bit out;
    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, out);
    if (instruction)
      tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    repeat (shifted)
      tap_step(1'b0, 1'b1, out);
    tap_hold = 1'b1;
    tck_reset(4);
    tap_hold = 1'b0;
    tap_leave_reset();
    tap_check_idcode(what);
  endtask

  // random traffic on every port
  bit random_on = 1'b0;
  int random_active = 0;
  int random_masks [$];
  int random_plans [$];

  task automatic random_stream();
    line_t lines [4];
    while (random_on && !finished) begin
      for (int b = 0; b < 4; b++) begin
        lines[b].valid = rnd() % 8 != 0;
        lines[b].sof = rnd() % 40 == 0;
        lines[b].bin = 8'(rnd());
        lines[b].data = 28'(rnd());
      end
      drive_cycle(lines);
    end
    idle_cycles(1);
  endtask

  task automatic random_apb();
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    logic [15:0] addr;
    int beam;
    int pick;
    while (random_on && !finished) begin
      beam = rnd() % 4;
      pick = rnd() % 10;
      case (pick)
        0: addr = beam_reg(beam, OFF_CTRL);
        1: addr = beam_reg(beam, 4 * int'(rnd_range(2, 6)));
        2, 3: begin
          addr = mask_addr(beam, rnd() % 256);
          if (random_masks.size() < 8)
            random_masks.push_back(256 * beam + (int'(addr) - int'(mask_addr(beam, 0))) / 4);
        end
        4: begin
          addr = plan_addr(rnd() % 256, rnd() % 2);
          if (random_plans.size() < 8)
            random_plans.push_back((int'(addr) - 'h1000) / 8);
        end
        5: addr = ADDR_LOG_CTRL;
        6: addr = ADDR_EVT_DROPS + 16'(4 * beam);
        7: addr = log_addr(rnd() % 256, rnd() % 2);
        default: addr = ADDR_STATUS;
      endcase
      apb_transfer(pick < 7 && rnd() % 4 != 0, addr, (pick == 0) ? 32'(rnd() % 2) : rnd(), rdata, slverr, aborted);
      if (!aborted && slverr)
        fail($sformatf("random access to %04h ended with slverr", addr));
    end
  endtask

  task automatic random_tap();
    logic [3:0] captured;
    logic [3:0] instruction;
    logic [63:0] data;
    while (random_on && !finished) begin
      // the BIST instruction stays out, its start bit is tested on its own
      instruction = 4'(rnd());
      if (instruction == IR_BIST)
        instruction = IR_BYPASS;
      if (rnd() % 2 == 0)
        tap_ir(instruction, captured);
      else
        tap_dr(int'(rnd_range(1, 40)), {rnd(), rnd()}, data);
    end
  endtask

  task automatic random_ready();
    while (random_on && !finished) begin
      @(negedge clk);
      tlm_ready = rnd() % 4 != 0;
    end
  endtask

  // All three resets asserted together at their minimum length, released in the given order.
  task automatic all_resets(input int order);
    realtime start;
    @(posedge clk);
    #(clk_period / 4.0);
    start = $realtime;
    rst_n = 1'b0;
    preset_n = 1'b0;
    trst_n = 1'b0;
    tap_hold = 1'b1;
    tms = 1'b1;
    apb_idle();
    apb_cancel = 1'b1;
    random_on = 1'b0;
    clk_reset_asserted();
    fork
      begin
        case (order)
          0: repeat (4) @(posedge clk);
          1: while ($realtime < start + 4.0 * TCK_PERIOD + 2.0 * clk_period) @(posedge clk);
          default: while (!(preset_n && trst_n)) @(posedge clk);
        endcase
        repeat (order == 2 ? 5 : 1)
          @(posedge clk);
        #(clk_period / 4.0);
        rst_n = 1'b1;
        rst_release_edge = edge_count + 1;
        rst_release_time = $realtime;
        if (order == 1) begin
          preset_n = 1'b1;
          trst_n = 1'b1;
        end
      end
      begin
        if (order != 1) begin
          repeat (4)
            @(posedge pclk);
          #(PCLK_PERIOD / 4.0);
          preset_n = 1'b1;
        end
      end
      begin
        if (order != 1) begin
          repeat (4)
            @(posedge tck);
          #(TCK_PERIOD / 4.0);
          trst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic resets_from_random(input int order);
    logic [63:0] data;
    string what;
    what = $sformatf("all resets, release order %0d", order);
    for (int b = 0; b < 4; b++)
      expect_mode[b] = EXP_ANY;
    rpt_check = 1'b0;
    evt_check = 1'b0;
    random_masks.delete();
    random_plans.delete();
    random_on = 1'b1;
    random_active = 4;
    fork
      begin
        random_stream();
        random_active--;
      end
      begin
        random_apb();
        random_active--;
      end
      begin
        random_tap();
        random_active--;
      end
      begin
        random_ready();
        random_active--;
      end
    join_none
    repeat (1200 + order * 97)
      @(posedge clk);
    all_resets(order);
    wait (random_active == 0);
    apb_cancel = 1'b0;
    for (int b = 0; b < 4; b++)
      expect_mode[b] = EXP_MODEL;
    rpt_check = 1'b1;
    evt_check = 1'b1;
    @(negedge clk);
    tlm_ready = 1'b1;
    background_start();
    check_reset_state(what, random_masks, random_plans, 1'b0);
    tap_hold = 1'b0;
    tap_leave_reset();
    tap_check_idcode(what);
    tap_instruction(IR_BIST);
    tap_dr(18, 64'h0, data);
    if (data[17:0] !== 18'h0)
      fail($sformatf("%s: BIST register captured %05h", what, data[17:0]));
    background_stop();
    reports_settled(what);
    log_read(what);
  endtask

  logic [31:0] release_current;

  task automatic reset_other_preset();
    logic [31:0] current;
    bring_up();
    background_start();

    // preset_n alone, swept over an access
    current = 32'h040;
    for (int offset = 0; offset < 48; offset++)
      preset_across_access(offset, current);
    release_current = current;
  endtask

  task automatic reset_other_trst();
    logic [31:0] current;
    current = release_current;

    // trst_n alone, mid-scan, while APB runs
    fork
      begin
        trst_in_scan(1'b1, 2, "trst_n in an instruction scan");
        trst_in_scan(1'b0, 5, "trst_n in a data scan");
      end
      for (int i = 0; i < 8; i++)
        apb_check(beam_reg(i % 4, OFF_RELEASE), (i % 4 == 3) ? current : 32'h040, 32'hFFFF_FFFF,
                  "register read while trst_n");
    join
  endtask

  task automatic reset_other_clk_sweep();
    // rst_n alone, swept over an access
    for (int offset = 0; offset < 48; offset++) begin
      if (offset % 2 == 0) begin
        access_across_clk_reset(1'b1, offset % 4, 32'h080, 32'h100 + 32'(offset), offset, 4,
                                $sformatf("write, rst_n at offset %0d", offset));
      end else begin
        apb_wr(beam_reg(offset % 4, OFF_ATTEN), 32'h200 + 32'(offset));
        access_across_clk_reset(1'b0, offset % 4, 32'h200 + 32'(offset), 32'h0, offset, 4,
                                $sformatf("read, rst_n at offset %0d", offset));
      end
    end
    background_stop();
  endtask

  task automatic run_reset_other();
    max_cycles = 75000;
    step(STEP_RESET_OTHER_PRESET, "", 0);
    step(STEP_RESET_OTHER_TRST, "", 0);
    step(STEP_RESET_OTHER_CLK_SWEEP, "", 0);

    // all three together from a random state
    for (int order = 0; order < 3; order++)
      step(STEP_RANDOM_RESETS, "", order);
  endtask

  // COLLIDE RUN
  // plan_fresh falls with a plan write and rises one full round of 256 entries after it
  task automatic plan_fresh_round(input int entry, input bit busy, input string what);
    logic [31:0] data;
    realtime write_start;
    realtime write_ready;
    realtime poll_start;
    int polls;
    apb_wr(plan_addr(entry, 1'b0), 32'h0000_1000 + 32'(entry));
    apb_wr(plan_addr(entry, 1'b1), 32'h0000_0200);
    write_start = apb_start_time;
    write_ready = apb_ready_time;
    polls = 0;
    forever begin
      if (busy)
        apb_rd(plan_addr(rnd() % 256, 1'b0), data);
      apb_rd(ADDR_STATUS, data);
      poll_start = apb_start_time;
      if (data[1]) begin
        if (apb_ready_time < write_start + 256.0 * clk_period)
          fail($sformatf("%s: plan_fresh rose %0.1f ns after the plan write, before a round of 256 cycles", what,
                         apb_ready_time - write_start));
        break;
      end
      if (poll_start > write_ready + 400.0 * clk_period)
        fail($sformatf("%s: plan_fresh still low %0.1f ns after the plan write", what, poll_start - write_ready));
      polls++;
      if (polls > 30)
        break;
    end
  endtask

  // plan words read back, with the high word latched by the low read
  task automatic collide_plan();
    logic [31:0] low [256];
    logic [31:0] high [256];
    int entries [$];
    int entry;
    logic [31:0] data;
    entries = '{0, 63, 64, 127, 128, 191, 192, 255};
    repeat (8)
      entries.push_back(rnd() % 256);
    foreach (entries[i]) begin
      entry = entries[i];
      low[entry] = rnd();
      high[entry] = rnd() | 32'h200;
      apb_wr(plan_addr(entry, 1'b0), low[entry]);
      apb_wr(plan_addr(entry, 1'b1), high[entry]);
    end
    foreach (entries[i]) begin
      entry = entries[i];
      apb_check(plan_addr(entry, 1'b0), low[entry], 32'hFFFF_FFFF, "plan low word");
      apb_check(plan_addr(entry, 1'b1), high[entry], 32'hFFFF_FFFF, "plan high word");
    end

    // the high word read returns what the low read latched, also when the entry is written in between
    apb_rd(plan_addr(entries[0], 1'b0), data);
    apb_wr(plan_addr(entries[0], 1'b0), 32'hA5A5_0001);
    apb_wr(plan_addr(entries[0], 1'b1), 32'h0000_0311);
    apb_check(plan_addr(entries[0], 1'b1), high[entries[0]], 32'hFFFF_FFFF, "latched plan high word");
    apb_check(plan_addr(entries[0], 1'b0), 32'hA5A5_0001, 32'hFFFF_FFFF, "plan low word");
    apb_check(plan_addr(entries[0], 1'b1), 32'h0000_0311, 32'hFFFF_FFFF, "plan high word");

    // a read between the two halves of a write leaves the staged low word alone
    apb_wr(plan_addr(entries[1], 1'b0), 32'h5A5A_0002);
    apb_check(plan_addr(entries[2], 1'b0), low[entries[2]], 32'hFFFF_FFFF, "plan low word");
    apb_check(plan_addr(entries[1], 1'b0), low[entries[1]], 32'hFFFF_FFFF, "plan low word before the commit");
    apb_wr(plan_addr(entries[1], 1'b1), 32'h0000_0122);
    apb_check(plan_addr(entries[1], 1'b0), 32'h5A5A_0002, 32'hFFFF_FFFF, "plan low word after the commit");
    apb_check(plan_addr(entries[1], 1'b1), 32'h0000_0122, 32'hFFFF_FFFF, "plan high word after the commit");

    plan_fresh_round(5, 1'b0, "plan write alone");
    plan_fresh_round(200, 1'b1, "plan write with plan reads");

    // back to the swept values
    foreach (entries[i]) begin
      entry = entries[i];
      apb_wr(plan_addr(entry, 1'b0), 32'hFFFF_FFFF);
      apb_wr(plan_addr(entry, 1'b1), 32'h0000_0200);
    end
    apb_wr(plan_addr(5, 1'b0), 32'hFFFF_FFFF);
    apb_wr(plan_addr(5, 1'b1), 32'h0000_0200);
    apb_wr(plan_addr(200, 1'b0), 32'hFFFF_FFFF);
    apb_wr(plan_addr(200, 1'b1), 32'h0000_0200);
    wait_plan_fresh("plan restored");
  endtask

  // Mask writes of one bin while every sample carries that bin: each output uses the old entry or the new one,
  // switching once within the write.
  localparam int COLLIDE_BIN = 'h4D;
  longint write_first_edge [$];
  longint write_last_edge [$];

  task automatic collide_mask();
    line_t lines [4];
    logic [31:0] entries [2];
    int writes;
    int applied;
    int lowest;
    int highest;
    bit configured;
    bit known;
    sample_t entry;
    entries[0] = mask_entry(1'b1, 63, 0);
    entries[1] = mask_entry(1'b0, 63, 0);
    for (int b = 0; b < 4; b++)
      apb_wr(beam_reg(b, OFF_CTRL), 32'h1);
    own_frames(1);
    for (int b = 0; b < 2; b++) begin
      expect_mode[b] = EXP_ANY;
      record_on[b] = 1'b1;
      recorded[b].delete();
    end
    evt_check = 1'b0;
    write_first_edge.delete();
    write_last_edge.delete();
    writes = 8;
    fork
      begin
        while (write_last_edge.size() < writes) begin
          for (int b = 0; b < 4; b++) begin
            lines[b].valid = 1'b1;
            lines[b].sof = 1'b0;
            lines[b].bin = 8'(COLLIDE_BIN);
            lines[b].data = {signed_part(rnd_range(2000, 8000)), signed_part(rnd_range(2000, 8000))};
          end
          drive_cycle(lines);
        end
        idle_cycles(16);
      end
      for (int i = 0; i < writes; i++) begin
        repeat (rnd_range(20, 150))
          @(posedge clk);
        write_first_edge.push_back(edge_count + 1);
        fork
          apb_wr(mask_addr(0, COLLIDE_BIN), (i % 2 == 0) ? entries[0] : 32'h0);
          apb_wr(mask_addr(1, COLLIDE_BIN), (i % 2 == 0) ? entries[1] : 32'h0);
        join
        write_last_edge.push_back(edge_count);
      end
    join
    wait_outputs("mask collisions");

    // outputs against the write windows, edge by edge
    for (int b = 0; b < 2; b++) begin
      applied = 0;
      for (int s = 0; s < recorded[b].size(); s++) begin
        entry = recorded[b][s];
        lowest = 0;
        highest = 0;
        for (int i = 0; i < writes; i++) begin
          if (write_last_edge[i] < entry.capture)
            lowest = i + 1;
          if (write_first_edge[i] <= entry.capture + 1)
            highest = i + 1;
        end
        known = 1'b1;
        if (entry.expect_data === entry.data)
          configured = 1'b0;
        else if (entry.expect_data === scale_sample(entry.data, (b == 0) ? 10'd0 : 10'h080))
          configured = 1'b1;
        else
          known = 1'b0;
        if (!known) begin
          fail($sformatf("beam %0d: bin %02h taken at edge %0d left as %07h, neither the old nor the new entry (in %07h)",
                         b, entry.bin, entry.capture, entry.expect_data, entry.data));
          continue;
        end
        if (applied < lowest)
          applied = lowest;
        if ((applied % 2 == 1) != configured)
          applied++;
        if (applied > highest)
          fail($sformatf("beam %0d: bin %02h taken at edge %0d used the %s entry, writes %0d to %0d possible", b,
                         entry.bin, entry.capture, configured ? "configured" : "cleared", lowest, highest));
      end
      record_on[b] = 1'b0;
      expect_mode[b] = EXP_MODEL;
    end

    // every write went in: weights of the bin are unity again
    for (int b = 0; b < 4; b++)
      apb_check(mask_addr(b, COLLIDE_BIN), 32'h0, 32'hFFFF_FFFF, "mask entry after the collisions");
    log_read("mask collisions");
    clear_evt_drops();
    evt_check = 1'b1;
  endtask

  // A plan slot written low word first is not seen by the partition until its high word is written.
  task automatic collide_staging();
    for (int b = 2; b < 4; b++) begin
      for (int n = 100; n < 120; n++)
        apb_wr(mask_addr(b, n), mask_entry(1'b0, 5, 'hFF_FFFF));
    end
    plan_write(2, 5, 32'hFFFF_FFFF, 32'h100);
    plan_write(3, 5, 32'h0, 32'h100);
    wait_plan_fresh("staging set-up");
    own_frames(2);

    // beam 2 goes from never flagged to always: the staged half changes nothing for three frames
    background_start();
    apb_wr(plan_addr(64 * 2 + 5, 1'b0), 32'h0);
    wait_frames(3);
    apb_check(plan_addr(64 * 2 + 5, 1'b0), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "staged plan low word");
    apb_check(plan_addr(64 * 2 + 5, 1'b1), 32'h100, 32'hFFFF_FFFF, "staged plan high word");
    background_stop();
    idle_cycles(16);
    apb_wr(plan_addr(64 * 2 + 5, 1'b1), 32'h100);
    wait_plan_fresh("beam 2 slot 5 committed");
    own_frames(3);

    // beam 3 the other way
    background_start();
    apb_wr(plan_addr(64 * 3 + 5, 1'b0), 32'hFFFF_FFFF);
    wait_frames(3);
    apb_check(plan_addr(64 * 3 + 5, 1'b0), 32'h0, 32'hFFFF_FFFF, "staged plan low word");
    background_stop();
    idle_cycles(16);
    apb_wr(plan_addr(64 * 3 + 5, 1'b1), 32'h100);
    wait_plan_fresh("beam 3 slot 5 committed");
    own_frames(3);
    idle_cycles(16);
    reports_settled("staging");
    log_read("staging");
    clear_evt_drops();
    for (int b = 2; b < 4; b++)
      for (int n = 100; n < 120; n++)
        apb_wr(mask_addr(b, n), 32'h0);
  endtask

  // Full-rate log writes read while they happen, and telemetry held back.
  localparam logic [9:0] FULL_ATTEN = 10'h080;

  task automatic live_log_reads();
    logic [31:0] low;
    logic [31:0] high;
    int entry;
    while (background_on && !finished) begin
      entry = rnd() % 256;
      apb_rd(log_addr(entry, 1'b0), low);
      apb_rd(log_addr(entry, 1'b1), high);
      log_pairs.push_back({high, low});
    end
  endtask

  // (stamp - capture edge) is the same for every entry up to the queueing delay; a torn read is a write of
  // 256 or more entries later and falls half a period of the high and low frames off.
  logic [31:0] full_rate_cycle;            // CYCLE just before the stream

  task automatic check_log_pairs();
    int offsets [$];
    int value;
    int parity;
    int bin;
    int gap;
    int widest;
    longint difference;
    foreach (log_pairs[i]) begin
      // beam 0 entries written by this stream only
      if (log_pairs[i][31:30] != 2'd0 || log_pairs[i][63:32] < full_rate_cycle + 300)
        continue;
      bin = int'(log_pairs[i][17:10]);
      parity = (log_pairs[i][9:0] == FULL_ATTEN) ? 0 : 1;
      difference = longint'(log_pairs[i][63:32]) - stream_first_edge - longint'(bin) - 256 * parity;
      value = int'(((difference % 512) + 512) % 512);
      offsets.push_back(value);

    end
    if (offsets.size() < 40) begin
      fail($sformatf("torn-read check: only %0d beam 0 entries read", offsets.size()));
      return;
    end
    offsets.sort();

    widest = offsets[0] + 512 - offsets[offsets.size() - 1];
    for (int i = 1; i < offsets.size(); i++) begin
      gap = offsets[i] - offsets[i - 1];
      if (gap > widest)
        widest = gap;
    end
    if (512 - widest > 64)
      fail($sformatf("torn-read check: log stamps spread over %0d cycles of the 512-cycle pattern", 512 - widest));
  endtask

  task automatic collide_full_rate();
    logic [31:0] data;
    int slots [$];

    // beam 0 changes every weight in every frame, beams 1 to 3 have one-bin carriers
    for (int b = 0; b < 4; b++) begin
      set_beam_registers(b, 0, FULL_ATTEN, 0, 'h3FF);
      for (int k = 0; k < n_carriers; k += 3)
        plan_write(b, k, 32'd1_000_000, 32'h100 + 32'(k));
    end
    for (int n = 0; n < 256; n++)
      apb_wr(mask_addr(0, n), mask_entry(1'b0, n * n_carriers / 256, 10000));
    for (int b = 1; b < 4; b++)
      for (int n = 0; n < 16; n++)
        apb_wr(mask_addr(b, n), mask_entry(1'b0, n, 10000));
    wait_plan_fresh("full-rate set-up");
    stream_pattern = 1;
    stream_frame = 0;
    log_record = 1'b1;
    log_pairs.delete();
    apb_rd(ADDR_CYCLE, full_rate_cycle);

    // ready held at 1: no report may be lost
    background_start();
    fork
      live_log_reads();
      begin
        wait_frames(4);
        for (int b = 0; b < 4; b++)
          apb_check(beam_reg(b, OFF_RPT_DROPS), 32'h0, 32'hFFFF_FFFF, "RPT_DROPS with tlm_ready at 1");

        // ready at 0 for three frames, then at random
        for (int b = 0; b < 4; b++)
          rpt_subsequence[b] = 1'b1;
        @(negedge clk);
        tlm_ready = 1'b0;
        wait_frames(3);
        for (int b = 0; b < 4; b++) begin
          apb_rd(beam_reg(b, OFF_RPT_DROPS), data);
          if (data == 0)
            fail($sformatf("beam %0d: no report dropped with tlm_ready at 0 for three frames", b));
        end
        repeat (4 * 256) begin
          @(negedge clk);
          tlm_ready = rnd() % 3 != 0;
        end
        @(negedge clk);
        tlm_ready = 1'b1;
        wait_frames(2);
        background_on = 1'b0;
      end
    join
    background_stop();
    wait_outputs("full rate");
    wait_reports_drained();
    for (int b = 0; b < 4; b++) begin
      apb_rd(beam_reg(b, OFF_RPT_DROPS), data);
      if (rpt_skipped[b] + rpt_expect[b].size() != longint'(data[15:0]))
        fail($sformatf("beam %0d: %0d expected reports never arrived, RPT_DROPS %0d", b,
                       rpt_skipped[b] + rpt_expect[b].size(), data[15:0]));
      rpt_expect[b].delete();
      rpt_skipped[b] = 0;
      rpt_subsequence[b] = 1'b0;
    end
    log_read("full rate");
    check_log_pairs();
    log_record = 1'b0;
    clear_evt_drops();
  endtask

  task automatic run_collide();
    max_cycles = 110000;
    bring_up();
    rpt_check = 1'b1;
    evt_check = 1'b1;
    step(STEP_COLLIDE_PLAN, "", 0);
    step(STEP_COLLIDE_MASK, "", 0);
    step(STEP_COLLIDE_STAGING, "", 0);
    step(STEP_COLLIDE_FULL_RATE, "", 0);
  endtask

  // BIST RUN
  bit tap_bist_start = 1'b0;
  longint bist_start_edge = 0;

  task automatic bist_register(output logic [17:0] value);
    logic [63:0] data;
    tap_dr(18, {46'h0, 18'(tap_bist_start)}, data);
    value = data[17:0];
  endtask

  task automatic bist_write_start(input bit start);
    logic [17:0] value;
    tap_bist_start = start;
    bist_register(value);
  endtask

  task automatic bist_window();
    realtime started;
    started = bist_start_time;
    #(TCK_PERIOD + 24.0 * clk_period);
    if (bist_start_time == started && started >= 0.0)
      bist_quiet = 1'b1;
  endtask

  task automatic bist_start();
    tap_bist_start = 1'b1;
    fork
      begin
        @(tap_update);
        bist_start_time = $realtime;
        bist_start_edge = edge_count;
        fork
          bist_window();
        join_none
      end
      bist_write_start(1'b1);
    join
  endtask

  task automatic bist_slverr_checks(input string what);
    logic [31:0] data;
    apb_check(ADDR_ID, TOP_ID, 32'hFFFF_FFFF, {what, ": ID"});
    apb_wr(ADDR_LOG_CTRL, 32'h1);
    apb_check(ADDR_LOG_CTRL, 32'h1, 32'hFFFF_FFFF, {what, ": LOG_CTRL"});
    apb_wr(ADDR_LOG_CTRL, 32'h0);
    apb_rd(ADDR_CYCLE, data);
    apb_expect_slverr(1'b0, plan_addr(17, 1'b0), what);
    apb_expect_slverr(1'b1, plan_addr(17, 1'b1), what);
    apb_expect_slverr(1'b0, log_addr(3, 1'b0), what);
    apb_expect_slverr(1'b1, beam_reg(1, OFF_ATTEN), what);
    apb_expect_slverr(1'b0, beam_reg(2, OFF_PARAM), what);
    apb_expect_slverr(1'b0, mask_addr(3, 9), what);
    apb_expect_slverr(1'b0, 16'h3000, what);
  endtask

  // trst_n at a sweep of offsets from the update of the start bit: BIST runs or it does not, never half
  task automatic bist_start_against_trst(input int offset);
    logic [31:0] data;
    longint dropped;
    string what;
    what = $sformatf("trst_n %0d half cycles after the start bit", offset);
    dropped = out_dropped[0] + out_dropped[1] + out_dropped[2] + out_dropped[3];
    tap_instruction(IR_BIST);
    bist_maybe = 1'b1;
    tap_bist_start = 1'b1;
    fork
      bist_write_start(1'b1);
      begin
        @(tap_update);
        #(real'(offset) * clk_period / 2.0);
        tap_hold = 1'b1;
        trst_n = 1'b0;
        tms = 1'b1;
        repeat (4)
          @(posedge tck);
        #(TCK_PERIOD / 4.0);
        trst_n = 1'b1;
      end
    join
    tap_hold = 1'b0;
    tap_leave_reset();
    repeat (300)
      @(posedge clk);
    apb_rd(ADDR_STATUS, data);
    if (data[2]) begin
      if (out_dropped[0] + out_dropped[1] + out_dropped[2] + out_dropped[3] == dropped)
        fail($sformatf("%s: BIST running but the outputs never stopped", what));
      repeat (1000)
        @(posedge clk);
      apb_check(ADDR_STATUS, 32'h4, 32'hC, {what, ": BIST still running after trst_n"});
      clk_reset(4);
      apb_check(ADDR_STATUS, 32'h0, 32'hC, {what, ": BIST after rst_n"});
    end else begin
      if (data[3])
        fail($sformatf("%s: BIST done without running", what));
      if (out_dropped[0] + out_dropped[1] + out_dropped[2] + out_dropped[3] != dropped)
        fail($sformatf("%s: outputs lost without BIST", what));
      bist_maybe = 1'b0;
    end
  endtask

  // shift one segment from Shift-xR, the last bit moving on to Exit1-xR
  task automatic tap_segment(input logic [63:0] data_in, input int first, input int last,
                             inout logic [63:0] data_out);
    bit out;
    for (int i = first; i <= last; i++) begin
      tap_step(i == last, data_in[i], out);
      data_out[i] = out;
    end
  endtask

  // from Exit1-xR into Pause-xR for `cycles` steps, then on to Exit2-xR
  task automatic tap_pause(input int cycles);
    bit out;
    repeat (cycles)
      tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
  endtask

  // Scans with pauses and scans of no bits, which leave every register as a whole scan would.
  task automatic tap_pauses();
    logic [63:0] data;
    logic [63:0] shifted;
    bit out;

    // an empty instruction scan updates the captured 0001, IDCODE
    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_check_idcode("empty instruction scan");

    // the IDCODE instruction shifted in two halves with pauses, then an empty data scan
    tap_instruction(IR_BYPASS);
    shifted = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_segment(64'(IR_IDCODE), 0, 1, shifted);
    tap_pause(3);
    tap_step(1'b0, 1'b0, out);
    tap_segment(64'(IR_IDCODE), 2, 3, shifted);
    tap_pause(1);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (shifted[1:0] !== 2'b01)
      fail($sformatf("paused instruction scan captured %04b, the low bits must be 01", shifted[3:0]));
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);

    // IDCODE read in three pieces, with Exit2-DR back to Shift-DR and on to Update-DR
    data = {32'h0, rnd()};
    shifted = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_segment(data, 0, 19, shifted);
    tap_pause(3);
    tap_step(1'b0, 1'b0, out);
    tap_segment(data, 20, 25, shifted);
    tap_pause(2);
    tap_step(1'b0, 1'b0, out);
    tap_segment(data, 26, 31, shifted);
    tap_pause(1);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (shifted[31:0] !== IDCODE)
      fail($sformatf("IDCODE read with pauses as %08h", shifted[31:0]));
    tap_check_idcode("after a paused data scan");
  endtask

  task automatic bist_identify();
    logic [63:0] data;
    logic [17:0] value;
    logic [3:0] codes [$];

    // identification and bypass
    tap_idle_state();
    tap_check_idcode("after test-logic-reset");
    tap_instruction(IR_IDCODE);
    tap_check_idcode("IDCODE instruction");
    // BYPASS and every unused code: one bit that captures 0
    codes = '{4'b1111, 4'b0000, 4'b0101, 4'b0011, 4'b1110};
    foreach (codes[i]) begin
      tap_instruction(codes[i]);
      tap_dr(33, 64'h1_2345_6789, data);
      if (data[32:0] !== {32'h2345_6789, 1'b0})
        fail($sformatf("instruction %04b: 33 bits shifted out as %09h, expected a one-bit bypass", codes[i],
                       data[32:0]));
    end
    tap_pauses();
    tap_instruction(IR_BIST);
    bist_register(value);
    if (value !== 18'h0)
      fail($sformatf("BIST register after reset captured %05h", value));
  endtask

  task automatic bist_runs();
    logic [17:0] value;
    longint started;
    int polls;

    // BIST while the spine streams
    background_start();
    wait_frames(1);
    bist_start();
    started = bist_start_edge;
    apb_check(ADDR_STATUS, 32'h4, 32'hC, "STATUS while BIST runs");
    bist_slverr_checks("during BIST");
    polls = 0;
    forever begin
      bist_register(value);
      if (value[2])
        break;
      if (!value[1] || !value[0])
        fail($sformatf("BIST register captured %05h while the run should be going on", value));
      polls++;
      if (polls > 400) begin
        fail("BIST never finished");
        break;
      end
    end
    if (edge_count - started < MARCH_CYCLES || edge_count - started > MARCH_CYCLES + 3500)
      fail($sformatf("BIST done seen %0d cycles after the start, March C- on 14 SRAMs takes %0d", edge_count - started,
                     MARCH_CYCLES));
    if (value !== 18'b000000000000001101)
      fail($sformatf("BIST register after the run captured %05h: expected start, done and pass, no fail bit", value));
    apb_check(ADDR_STATUS, 32'h8, 32'hC, "STATUS after BIST");
    bist_slverr_checks("after BIST");
    repeat (300)
      @(posedge clk);

    // rst_n with the start bit still at 1: no second run
    clk_reset(4);
    repeat (400)
      @(posedge clk);
    apb_check(ADDR_STATUS, 32'h0, 32'hC, "STATUS after rst_n");
    bist_register(value);
    if (value !== 18'h1)
      fail($sformatf("BIST register after rst_n captured %05h, expected the start bit alone", value));
    apb_check(beam_reg(1, OFF_ATTEN), 32'h080, 32'hFFFF_FFFF, "beam register after BIST and rst_n");
    wait_frames(2);

    // a new rising start runs again, trst_n does not stop it, rst_n does
    bist_write_start(1'b0);
    bist_start();
    repeat (500)
      @(posedge clk);
    tap_hold = 1'b1;
    tck_reset(4);
    tap_hold = 1'b0;
    tap_leave_reset();
    tap_check_idcode("trst_n during BIST");
    apb_check(ADDR_STATUS, 32'h4, 32'hC, "STATUS after trst_n during BIST");
    clk_reset(4);
    apb_check(ADDR_STATUS, 32'h0, 32'hC, "STATUS after rst_n during BIST");
    wait_frames(1);
  endtask

  task automatic run_bist();
    int no_entries [$];
    max_cycles = 80000;
    bring_up();
    step(STEP_BIST_IDENTIFY, "", 0);
    step(STEP_BIST_RUNS, "", 0);

    // trst_n swept over the start handshake
    for (int offset = 0; offset < 16; offset++)
      step(STEP_BIST_TRST, "", offset);
    wait_frames(1);
    background_stop();
    check_reset_state("after BIST", no_entries, no_entries, 1'b0);
  endtask

  // BIST WITH A STUCK WRITE ENABLE
  // This test needs tb/bist_fault.sv, which holds A_BIST_WEN of the SRAM named by +bist_wen_fault at 1, so every
  // read of that SRAM's port A also writes. The sign-off bench leaves the file out, and never runs this test.
  task automatic run_bist_wen();
    string rams [$];
    string sram;
    int index [$];
    logic [17:0] value;
    logic [17:0] expected;
    longint started;
    int polls;

    // fail bits in the order of the BIST register
    for (int b = 0; b < 4; b++)
      rams = {rams, $sformatf("beam%0d_avg", b), $sformatf("beam%0d_mask", b), $sformatf("beam%0d_weight", b)};
    rams = {rams, "plan", "log"};
    void'($value$plusargs("bist_wen_fault=%s", sram));
    index = rams.find_first_index(name) with (name == sram);
    if (index.size() != 1) begin
      fail({"+bist_wen_fault names no SRAM: '", sram, "'"});
      return;
    end

    max_cycles = 40000;
    bring_up();
    tap_instruction(IR_BIST);
    bist_write_start(1'b0);
    bist_start();
    started = bist_start_edge;
    polls = 0;
    forever begin
      bist_register(value);
      if (value[2])
        break;
      polls++;
      if (polls > 400) begin
        fail($sformatf("BIST with %s A_BIST_WEN at 1 never finished", sram));
        return;
      end
    end
    if (edge_count - started < MARCH_CYCLES || edge_count - started > MARCH_CYCLES + 3500)
      fail($sformatf("BIST with %s A_BIST_WEN at 1 done %0d cycles after the start", sram, edge_count - started));
    $display("BIST register %05h after the run", value);
    expected = {14'(1) << index[0], 4'b0101};
    if (value !== expected)
      fail($sformatf("BIST with %s A_BIST_WEN held at 1 during reads: register %05h, expected %05h", sram, value,
                     expected));
    apb_check(ADDR_STATUS, 32'h8, 32'hC, {"STATUS after BIST with ", sram, " A_BIST_WEN at 1"});
  endtask

  // RESET_ACCESS RUN
  // Sub-tests carrier_sum, plan_sweep, access_write, access_read, next_write, next_read and apb_timing, in this order.
  // +only=NAME runs one of them alone after the bring-up.
  string only_name = "";
  realtime ready_rise_time = -1.0;

  always @(posedge apb_ready)
    ready_rise_time = $realtime;

  function automatic bit sub_test(string name);
    return only_name == "" || only_name == name;
  endfunction

  // I = Q = -8192, level 2^23 with AVG_SHIFT 0
  localparam logic [27:0] FULL_NEGATIVE = {14'h2000, 14'h2000};

  // bins 0 to 199 three times, closed by bin 220
  task automatic sum_frame();
    line_t lines [4];
    for (int b = 0; b < 4; b++) begin
      lines[b].valid = 1'b0;
      lines[b].sof = 1'b0;
      lines[b].bin = '0;
      lines[b].data = '0;
    end

    // one run of 600 samples, sof on the first bin 0 only
    for (int lap = 0; lap < 3 && !finished; lap++) begin
      for (int n = 0; n < 200; n++) begin
        lines[0].valid = 1'b1;
        lines[0].sof = lap == 0 && n == 0;
        lines[0].bin = 8'(n);
        lines[0].data = FULL_NEGATIVE;
        drive_cycle(lines);
      end
    end
    lines[0].sof = 1'b0;
    lines[0].bin = 8'd220;
    drive_cycle(lines);
    idle_cycles(16);
  endtask

  // sum 600 x 2^23 = 5,033,164,800, saturated to 2^32 - 1
  task automatic carrier_sum_limits();
    logic [31:0] shares [2];
    logic [31:0] expected [2];
    string seen;
    shares = '{32'h8000_0000, 32'hFFFF_FFFF};
    expected = '{32'h267F_FFFF, 32'h067F_FFFF};

    // carrier 12 on bins 0 to 199 of beam 0
    apb_wr(beam_reg(0, OFF_AVG_SHIFT), 32'h0);
    for (int n = 0; n < 200; n++)
      apb_wr(mask_addr(0, n), mask_entry(1'b0, 12, 'hFF_FFFF));
    apb_wr(beam_reg(0, OFF_CTRL), 32'h1);
    rpt_check = 1'b1;
    evt_check = 1'b1;

    // flagged against half the range, never against 0xFFFF_FFFF
    for (int i = 0; i < 2; i++) begin
      plan_write(0, 12, shares[i], 32'(UNITY));
      wait_plan_fresh("carrier sum set-up");
      tlm_kept.delete();
      tlm_keep = 1'b1;
      sum_frame();
      reports_settled($sformatf("carrier 12 at share %08h", shares[i]));
      tlm_keep = 1'b0;
      seen = "";
      foreach (tlm_kept[k])
        seen = {seen, $sformatf(" %08h", tlm_kept[k])};
      if (tlm_kept.size() != 1 || tlm_kept[0] !== expected[i])
        fail($sformatf("carrier 12 at share %08h, 600 bins at level 2^23: telemetry%s, expected %08h alone", shares[i],
                       (seen == "") ? " empty" : seen, expected[i]));
    end
    log_read("carrier sum");
  endtask

  // plan entries after the sweep
  task automatic plan_after_sweep();
    logic [31:0] words [4];
    int entries [3];
    string halves [2];
    words = '{32'h1357_9BDF, 32'h0000_0133, 32'h2468_ACE0, 32'h0000_0155};
    entries = '{255, 254, 0};
    halves = '{"low", "high"};

    // entries 254 and 255 written, 255 read back
    for (int i = 0; i < 4; i++)
      apb_wr(plan_addr(254 + i / 2, i % 2 == 1), words[i]);
    for (int i = 2; i < 4; i++)
      apb_check(plan_addr(255, i % 2 == 1), words[i], 32'hFFFF_FFFF,
                $sformatf("plan entry 255 %s word before rst_n", halves[i % 2]));

    // rst_n pulse and the sweep
    clk_reset(6);
    repeat (SWEEP_END)
      @(posedge clk);

    // share 0xFFFF_FFFF and weight UNITY
    apb_check(ADDR_STATUS, 32'h1, 32'h1, "STATUS sweep done");
    for (int i = 0; i < 6; i++)
      apb_check(plan_addr(entries[i / 2], i % 2 == 1), (i % 2 == 1) ? 32'h0000_0200 : 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                $sformatf("plan entry %0d %s word after the sweep", entries[i / 2], halves[i % 2]));
  endtask

  // rst_n falls `fall` ns after the setup edge of an ATTEN access of beam 1 and stays low for 200 ns or more. An access
  // whose apb_ready rose before the fall may end, undone by the reset. Any other must keep apb_ready low through the
  // reset and the sweep and is then performed.
  localparam logic [31:0] SWEEP_ATTEN = 32'h0000_010C;

  task automatic access_met_by_reset(input bit write, input int fall);
    logic [31:0] rdata;
    logic [31:0] expected;
    bit slverr;
    bit aborted;
    bit ended_before;
    int started;
    realtime setup_edge;
    realtime fall_time;
    realtime sweep_end;
    string what;
    what = $sformatf("ATTEN write, rst_n %0d ns after the setup edge", fall);
    if (!write) begin
      what = $sformatf("ATTEN read, rst_n %0d ns after the setup edge", fall);
      apb_wr(beam_reg(1, OFF_ATTEN), SWEEP_ATTEN);
    end

    // access and rst_n from its setup edge
    started = apb_started;
    ready_rise_time = -1.0;
    fork
      apb_transfer(write, beam_reg(1, OFF_ATTEN), SWEEP_ATTEN, rdata, slverr, aborted);
      begin
        wait (apb_started != started);
        @(posedge pclk);
        setup_edge = $realtime;
        #(real'(fall));
        rst_n = 1'b0;
        fall_time = $realtime;
        clk_reset_asserted();

        // released a quarter period after a clk edge
        #200.0;
        @(posedge clk);
        #(clk_period / 4.0);
        rst_n = 1'b1;
        rst_release_edge = edge_count + 1;
        rst_release_time = $realtime;
      end
    join

    // apb_ready against the reset and the sweep
    sweep_end = rst_release_time + real'(SWEEP_END - 1) * clk_period;
    if (aborted || slverr) begin
      fail($sformatf("%s: access aborted or ended with slverr", what));
      return;
    end
    ended_before = ready_rise_time >= 0.0 && ready_rise_time < fall_time;
    if (ended_before)
      access_ended_before++;
    if (!ended_before && ready_rise_time < rst_release_time)
      fail($sformatf("%s: apb_ready rose at %0.1f ns, inside rst_n (low from %0.1f to %0.1f ns)", what,
                     ready_rise_time - setup_edge, fall_time - setup_edge, rst_release_time - setup_edge));
    else if (!ended_before && ready_rise_time < sweep_end)
      fail($sformatf("%s: apb_ready rose at %0.1f ns, during the sweep (until %0.1f ns)", what,
                     ready_rise_time - setup_edge, sweep_end - setup_edge));

    // undone by the reset, or performed after the sweep
    if (write) begin
      expected = ended_before ? 32'h080 : SWEEP_ATTEN;
      apb_check(beam_reg(1, OFF_ATTEN), expected, 32'hFFFF_FFFF,
                $sformatf("%s: ATTEN afterwards, apb_ready at %0.1f ns", what, ready_rise_time - setup_edge));
    end else begin
      expected = ended_before ? SWEEP_ATTEN : 32'h080;
      if (rdata !== expected)
        fail($sformatf("%s: read %08h, expected %08h, apb_ready at %0.1f ns", what, rdata, expected,
                       ready_rise_time - setup_edge));
    end
  endtask

  int access_ended_before;

  task automatic access_reset_sweep(input bit write);
    int falls;
    string kind;
    access_ended_before = 0;
    falls = 0;

    // At 200 ns the fall meets the pclk edge at which apb_ready can rise, where either order is legal.
    for (int fall = 0; fall <= 235 && !finished; fall += 5) begin
      if (fall != 200) begin
        step(STEP_ACCESS_RESET, "", 1000 * int'(write) + fall);
        falls++;
      end
    end
    kind = "reads";
    if (write)
      kind = "writes";
    note($sformatf("%0d of %0d ATTEN %s met by rst_n ended before it, the others waited out the sweep",
                   access_ended_before, falls, kind));
  endtask

  // ACCESS AND THE NEXT ONE
  // rst_n falls at the pclk edge where the ATTEN access of beam 1 raises apb_ready, taken from the same access run
  // without a reset, a few ps either side of it, and one pclk edge before and after. The master's next access
  // follows at once. Each must end exactly once with its own response.
  localparam logic [31:0] NEXT_RELEASE = 32'h0000_0155;
  localparam real EDGE_SKEW = 0.003;
  localparam int NEXT_POINTS = 5;
  localparam int NEXT_PHASES = 3;

  // The setup edge sits at these fractions of a clk period after a rising clk edge. At 7.518 ns they keep the pclk
  // edges of the next 13 cycles at least 0.48 ns from a rising clk edge, so a run 0.15 ns off repeats the same
  // crossings as the run without reset.
  real next_phase [NEXT_PHASES] = '{0.256, 0.577, 0.897};
  real next_offset [NEXT_POINTS];
  string next_point_name [NEXT_POINTS] = '{"one pclk before", "3 ps before", "exactly at", "3 ps after",
                                           "one pclk after"};
  string next_outcome [2][2][NEXT_POINTS];
  int next_rise_edges;

  initial next_offset = '{-PCLK_PERIOD, -EDGE_SKEW, 0.0, EDGE_SKEW, PCLK_PERIOD};

  // completions per access, keyed by apb_started
  bit ready_watch = 1'b0;
  int ready_edges [int];
  int ready_rises [int];
  realtime ready_edge_time [int];
  realtime ready_rise_at [int];

  always @(posedge pclk) begin
    if (ready_watch && preset_n === 1'b1 && apb_ready === 1'b1) begin
      if (!ready_edges.exists(apb_started)) begin
        ready_edges[apb_started] = 0;
        ready_edge_time[apb_started] = $realtime;
      end
      ready_edges[apb_started]++;
    end
  end

  always @(posedge apb_ready) begin
    if (ready_watch) begin
      if (!ready_rises.exists(apb_started)) begin
        ready_rises[apb_started] = 0;
        ready_rise_at[apb_started] = $realtime;
      end
      ready_rises[apb_started]++;
    end
  end

  // The master sets up at the falling pclk edge after a request, so a request made here gets its setup edge one
  // pclk later, `phase` ns after a rising clk edge within 0.15 ns.
  task automatic align_setup_edge(input real phase);
    real error;
    for (int edges = 0; edges < 400; edges++) begin
      @(posedge pclk);
      error = clk_phase($realtime + PCLK_PERIOD) - phase;
      error -= $floor(error / clk_period + 0.5) * clk_period;
      if (abs_time(error) <= 0.15)
        return;
    end
    fail($sformatf("no setup edge within 0.15 ns of %0.3f ns after a clk edge in 400 pclk cycles", phase));
  endtask

  function automatic real abs_time(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // difference of two moments against clk, folded into half a clk period either way
  function automatic real phase_gap(realtime later, realtime earlier);
    real gap;
    gap = later - earlier;
    return gap - $floor(gap / clk_period + 0.5) * clk_period;
  endfunction

  function automatic string access_kind(bit write);
    return write ? "write" : "read";
  endfunction

  function automatic string reset_kind(bit short_reset);
    return short_reset ? "4-cycle" : "200 ns";
  endfunction

  function automatic string access_order(int index);
    return (index == 0) ? "first" : "next";
  endfunction

  task automatic access_and_next(input bit write, input int phase_index, input bit short_reset, input int point);
    logic [31:0] rdata [2];
    bit slverr [2];
    bit aborted [2];
    logic [31:0] expected;
    int first;
    int rise_edges;
    int edges;
    int rises;
    real phase;
    realtime reference_setup;
    realtime reference_rise;
    realtime setup_edge;
    realtime fall_time;
    realtime sweep_end;
    realtime next_start;
    realtime first_rise;
    bit ended_before;
    bit broken;
    string what;
    string timing;
    phase = next_phase[phase_index] * clk_period;
    what = $sformatf("ATTEN %s, setup edge %0.3f ns after clk, %s rst_n %s the apb_ready edge", access_kind(write),
                     phase, reset_kind(short_reset), next_point_name[point]);

    // beam 1 ATTEN and beam 2 RELEASE away from their reset values
    if (!write) begin
      apb_wr(beam_reg(1, OFF_ATTEN), SWEEP_ATTEN);
      apb_wr(beam_reg(2, OFF_RELEASE), NEXT_RELEASE);
    end

    // the same access without a reset
    align_setup_edge(phase);
    ready_rise_time = -1.0;
    apb_transfer(write, beam_reg(1, OFF_ATTEN), SWEEP_ATTEN, rdata[0], slverr[0], aborted[0]);
    reference_setup = apb_start_time + PCLK_PERIOD / 2.0;
    reference_rise = ready_rise_time;
    if (aborted[0] || slverr[0] || reference_rise < reference_setup) begin
      fail($sformatf("%s: the access without a reset: aborted %0d, slverr %0d, apb_ready %0.3f ns after the setup edge",
                     what, aborted[0], slverr[0], reference_rise - reference_setup));
      return;
    end
    if (!write && rdata[0] !== SWEEP_ATTEN)
      fail($sformatf("%s: the read without a reset returned %08h, expected %08h", what, rdata[0], SWEEP_ATTEN));
    rise_edges = int'($floor((reference_rise - reference_setup) / PCLK_PERIOD + 0.001));
    next_rise_edges = rise_edges;
    if (rise_edges < 2) begin
      fail($sformatf("%s: apb_ready rose %0.3f ns after the setup edge, too soon to place rst_n before it", what,
                     reference_rise - reference_setup));
      return;
    end

    // the access met by rst_n and the next one right after it
    align_setup_edge(phase);
    first = apb_started + 1;
    ready_edges.delete();
    ready_rises.delete();
    ready_edge_time.delete();
    ready_rise_at.delete();
    ready_watch = 1'b1;
    fork
      begin
        apb_transfer(write, beam_reg(1, OFF_ATTEN), SWEEP_ATTEN, rdata[0], slverr[0], aborted[0]);
        if (write)
          apb_transfer(1'b1, beam_reg(2, OFF_CTRL), 32'h1, rdata[1], slverr[1], aborted[1]);
        else
          apb_transfer(1'b0, beam_reg(2, OFF_RELEASE), '0, rdata[1], slverr[1], aborted[1]);
        next_start = apb_start_time;
      end
      begin
        wait (apb_started == first);
        @(posedge pclk);
        setup_edge = $realtime;
        #(real'(rise_edges) * PCLK_PERIOD + next_offset[point]);
        rst_n = 1'b0;
        fall_time = $realtime;
        clk_reset_asserted();

        // released a quarter period after a clk edge
        if (short_reset) begin
          do begin
            @(posedge clk);
            #(clk_period / 4.0);
          end while ($realtime - fall_time < 4.0 * clk_period);
        end else begin
          #200.0;
          @(posedge clk);
          #(clk_period / 4.0);
        end
        rst_n = 1'b1;
        rst_release_edge = edge_count + 1;
        rst_release_time = $realtime;
      end
    join

    // the edge after the next access must not see apb_ready either
    repeat (2)
      @(posedge pclk);
    ready_watch = 1'b0;
    sweep_end = rst_release_time + real'(SWEEP_END - 1) * clk_period;
    if (abs_time(phase_gap(setup_edge, reference_setup)) > 0.3)
      fail($sformatf("%s: the setup edges of the two runs are %0.3f ns apart against clk", what,
                     phase_gap(setup_edge, reference_setup)));

    // one completion each, no error
    broken = 1'b0;
    for (int i = 0; i < 2; i++) begin
      edges = ready_edges.exists(first + i) ? ready_edges[first + i] : 0;
      rises = ready_rises.exists(first + i) ? ready_rises[first + i] : 0;
      if (aborted[i] || slverr[i] || edges != 1 || rises != 1) begin
        fail($sformatf("%s: %s access aborted %0d, slverr %0d, apb_ready high at %0d pclk edges, rising %0d times%s",
                       what, access_order(i), aborted[i], slverr[i], edges, rises, ", expected once without error"));
        broken = 1'b1;
      end
    end
    if (broken)
      return;

    // before the reset, or performed after the sweep
    first_rise = ready_rise_at[first];
    ended_before = ready_edge_time[first] < sweep_end;
    timing = $sformatf("apb_ready rose %0.3f ns after rst_n fell, the sweep ended %0.1f ns after it",
                       first_rise - fall_time, sweep_end - fall_time);
    next_outcome[int'(write)][int'(short_reset)][point] = ended_before ? "undone by rst_n" : "after the sweep";
    if (ended_before && first_rise > fall_time)
      fail($sformatf("%s: first access completed before the sweep ended, %s", what, timing));
    if (point >= 3 && (!ended_before ||
                       abs_time((first_rise - setup_edge) - (reference_rise - reference_setup)) > 0.001))
      fail($sformatf("%s: apb_ready rose %0.3f ns after the setup edge, %0.3f ns without a reset, %s", what,
                     first_rise - setup_edge, reference_rise - reference_setup, "so the fall missed its edge"));
    if (next_start < sweep_end && ready_rise_at[first + 1] < sweep_end)
      fail($sformatf("%s: next access, set up %0.1f ns after rst_n fell, raised apb_ready %0.1f ns %s", what,
                     next_start - fall_time, sweep_end - ready_rise_at[first + 1], "before the sweep ended"));

    // each access with its own effect or data
    if (write) begin
      expected = ended_before ? 32'h080 : SWEEP_ATTEN;
      apb_check(beam_reg(1, OFF_ATTEN), expected, 32'hFFFF_FFFF, {what, ": ATTEN afterwards, ", timing});
      apb_check(beam_reg(2, OFF_CTRL), 32'h1, 32'hFFFF_FFFF, {what, ": beam 2 CTRL written by the next access"});
    end else begin
      expected = ended_before ? SWEEP_ATTEN : 32'h080;
      if (rdata[0] !== expected)
        fail($sformatf("%s: first access read %08h, expected %08h, %s", what, rdata[0], expected, timing));
      if (rdata[1] !== 32'h040)
        fail($sformatf("%s: next access read beam 2 RELEASE as %08h, expected its reset value 00000040", what,
                       rdata[1]));
    end
  endtask

  task automatic access_next_sweep(input bit write);
    string outcome;
    for (int phase_index = 0; phase_index < NEXT_PHASES && !finished; phase_index++) begin
      for (int short_reset = 0; short_reset < 2; short_reset++) begin
        for (int point = 0; point < NEXT_POINTS; point++) begin
          next_outcome[int'(write)][short_reset][point] = "-";
          step(STEP_ACCESS_NEXT, "", 1000 * int'(write) + 100 * phase_index + 10 * short_reset + point);
        end
        outcome = "";
        for (int point = 0; point < NEXT_POINTS; point++)
          outcome = {outcome, (point == 0) ? "" : ", ", next_point_name[point], ": ",
                     next_outcome[int'(write)][short_reset][point]};
        note($sformatf("ATTEN %s, setup edge %0.3f ns after clk, apb_ready %0d pclk cycles after it, %s rst_n: %s",
                       access_kind(write), next_phase[phase_index] * clk_period, next_rise_edges,
                       reset_kind(short_reset == 1), outcome));
      end
    end
  endtask

  task automatic run_reset_access();
    max_cycles = 100000;
    if (sub_test("next_write") || sub_test("next_read"))
      max_cycles += 100000;
    if (sub_test("apb_timing"))
      max_cycles += 150000;
    if (only_name != "" && !(only_name inside {"carrier_sum", "plan_sweep", "access_write", "access_read", "next_write",
                                               "next_read", "apb_timing"})) begin
      fail({"+only names no sub-test of reset_access: '", only_name, "'"});
      return;
    end
    bring_up();
    if (sub_test("carrier_sum"))
      step(STEP_CARRIER_SUM, "", 0);
    if (sub_test("plan_sweep"))
      step(STEP_PLAN_SWEEP, "", 0);
    for (int write = 1; write >= 0; write--)
      if (sub_test((write == 1) ? "access_write" : "access_read"))
        access_reset_sweep(write == 1);
    for (int write = 1; write >= 0; write--)
      if (sub_test((write == 1) ? "next_write" : "next_read"))
        access_next_sweep(write == 1);
    if (sub_test("apb_timing"))
      step(STEP_APB_TIMING_RUN, "", 0);
  endtask

  // BIST_POLL RUN
  // The register is polled in a loop of seven tck cycles: Select-DR, Capture-DR, three Shift-DR, Exit1-DR and
  // Update-DR. Three shifts leave the captured pass bit in bit 0, so every update writes pass to the start bit.
  // Seven runs end and eight start, each poll loop starting one tck cycle later against its start bit than the one
  // before, so the end and the start of a run meet the captures at all seven phases.
  localparam int POLL_LOOP = 7;
  localparam int POLL_RUNS = 8;
  realtime clk_rise_time = 0;
  realtime poll_update_time = 0;           // tck edge that took the start bit 1
  bit poll_running_seen = 1'b0;
  int poll_end_before [POLL_RUNS];         // positions in tck cycles from the start bit
  int poll_end_after [POLL_RUNS];
  int poll_start_before [POLL_RUNS];
  int poll_start_after [POLL_RUNS];

  always @(posedge clk)
    clk_rise_time = $realtime;

  function automatic real clk_phase(realtime moment);
    real offset;
    offset = moment - clk_rise_time;
    return offset - $floor(offset / clk_period) * clk_period;
  endfunction

  function automatic real phase_error(realtime moment);
    real error;
    error = clk_phase(moment) - clk_period / 2.0;
    return (error < 0.0) ? -error : error;
  endfunction

  function automatic int poll_position();
    return int'(($realtime - poll_update_time) / TCK_PERIOD);
  endfunction

  function automatic void poll_check(int run, int position, logic [17:0] value);
    if (value[1] === 1'b1)
      poll_running_seen = 1'b1;
    if (poll_running_seen && ($isunknown(value[2:1]) || value[1] === value[2]))
      fail($sformatf("BIST poll, run %0d: capture %0d tck cycles after the start bit read start %b running %b done %b",
                     run, position, value[0], value[1], value[2]));
  endfunction

  task automatic poll_run(input int run);
    logic [63:0] tdo_bits;
    logic [17:0] value;
    bit running_here;
    int gap;
    int idle;
    int chunk;
    int position;
    int captures;
    gap = run % POLL_LOOP;
    poll_end_before[run] = -1;
    poll_end_after[run] = -1;
    poll_start_before[run] = -1;
    poll_start_after[run] = -1;

    // The update that writes start 1 is placed half a clk period after a clk edge in every run, so every run
    // starts and ends the same number of tck cycles after it. It comes 23 tck cycles after the idle ones.
    tap_walk(1, '0, '0, tdo_bits);
    idle = 0;
    while (idle < 200 && phase_error($realtime + real'(idle + 23) * TCK_PERIOD) > 0.15)
      idle++;
    while (idle > 0) begin
      chunk = (idle > 64) ? 64 : idle;
      tap_walk(chunk, '0, '0, tdo_bits);
      idle -= chunk;
    end

    // Select-DR, Capture-DR, 18 shifts with the start 1 first, Update-DR, then Select-DR or Run-Test/Idle
    tap_walk(23, {41'h0, gap == 0, 2'b11, 17'h0, 3'b001}, 64'h8, tdo_bits);
    value = tdo_bits[20:3];
    poll_check(run, poll_position() - 20, value);
    poll_update_time = $realtime;
    if (phase_error(poll_update_time) > 0.15)
      fail($sformatf("BIST poll, run %0d: start bit taken %0.3f ns after a clk edge", run, clk_phase(poll_update_time)));

    // poll loop, `gap` tck cycles later against the start bit than in run 0
    if (gap > 0)
      tap_walk(gap, 64'(1) << (gap - 1), '0, tdo_bits);
    running_here = 1'b0;
    captures = 0;
    forever begin
      // Capture-DR, three shifts, Exit1-DR
      tap_walk(5, 64'h10, '0, tdo_bits);
      position = poll_position() - 3;
      value = {15'h0, tdo_bits[4:2]};
      poll_check(run, position, value);
      captures++;
      if (value[1] === 1'b1) begin
        if (!running_here)
          poll_start_after[run] = position;
        running_here = 1'b1;
        poll_end_before[run] = position;
      end else if (!running_here) begin
        poll_start_before[run] = position;
      end else if (poll_end_after[run] < 0) begin
        poll_end_after[run] = position;
      end

      // End of the run: no update here, which would write pass to start. Pause-DR and Exit2-DR lead back to
      // Shift-DR, the rest of the register is shifted out, and the 0 shifted in first is written.
      if (running_here && value[2] === 1'b1 && value[1] === 1'b0) begin
        tap_walk(20, 64'h6_0002, '0, tdo_bits);
        value[17:3] = tdo_bits[17:3];
        if (value !== 18'h0000C)
          fail($sformatf("BIST poll, run %0d: register %05h at the end of the run, expected done and pass alone", run,
                         value));
        return;
      end

      // the last run is left once its start has been seen
      if (run == POLL_RUNS - 1 && running_here && position >= poll_start_after[run] + 2 * POLL_LOOP) begin
        tap_walk(2, 64'h1, '0, tdo_bits);
        return;
      end
      if (captures > 700) begin
        if (running_here)
          fail($sformatf("BIST poll, run %0d: no end of the run in %0d captures", run, captures));
        else
          fail($sformatf("BIST poll, run %0d: no start of the run in %0d captures", run, captures));
        return;
      end

      // Update-DR, Select-DR
      tap_walk(2, 64'h3, '0, tdo_bits);
    end
  endtask

  // Every run must change running at the same tck cycle from its start bit, or the phases were not all covered.
  function automatic void poll_coverage(string what, int first, int last, bit ends);
    int lower;
    int upper;
    lower = -1000000;
    upper = 1000000;
    for (int run = first; run <= last; run++) begin
      if ((ends ? poll_end_after[run] : poll_start_after[run]) < 0) begin
        fail($sformatf("BIST poll: %s of run %0d not seen", what, run));
        return;
      end
      if ((ends ? poll_end_before[run] : poll_start_before[run]) > lower)
        lower = ends ? poll_end_before[run] : poll_start_before[run];
      if ((ends ? poll_end_after[run] : poll_start_after[run]) < upper)
        upper = ends ? poll_end_after[run] : poll_start_after[run];
    end
    if (upper - lower != 1)
      fail($sformatf("BIST poll: the %ss of runs %0d to %0d fall between %0d and %0d tck cycles after the start bit, %s",
                     what, first, last, lower, upper, "not on one cycle, so the loop phases are not all shown"));
    else
      note($sformatf("%ss of runs %0d to %0d all %0d tck cycles after the start bit, met by loops at %0d phases", what,
                     first, last, upper, POLL_LOOP));
  endfunction

  // BIST REGISTER ACROSS RST_N
  // After a finished run the register is captured every six tck cycles while rst_n falls, stays low for 1 us and
  // is released: Capture-DR, two shifts for start and running, Exit1-DR, Update-DR and Select-DR. The update
  // writes the captured done bit to start, so start stays 1 until done clears and is never raised again, and the
  // next capture shows that done bit as start. rst_n falls at the capture edge of the fifth loop, 3 ps either
  // side of it, and on the falling tck edges 1.5 to 5.5 cycles later, so the first capture after the fall comes
  // 0, 0.5, 1.5, 2.5, 3.5 or 4.5 cycles after it.
  localparam int CAPTURE_LOOP = 6;
  localparam int CAPTURE_WALK = 10;        // loops per walk of 60 steps
  localparam int CAPTURE_WALKS = 3;
  localparam int FALL_LOOP = 4;
  localparam int BIST_RESET_POINTS = 8;

  real bist_fall_offset [BIST_RESET_POINTS];

  initial bist_fall_offset = '{-EDGE_SKEW, 0.0, EDGE_SKEW, 75.0, 125.0, 175.0, 225.0, 275.0};

  task automatic bist_reset_point(input int point);
    logic [63:0] loop_tms;
    logic [63:0] tdo_bits;
    logic [17:0] value;
    realtime walk_start;
    realtime fall_time;
    realtime capture_time;
    bit start_seen;
    bit start_cleared;
    int polls;
    int index;
    int low_captures;
    realtime cleared_at;
    realtime done_time;
    string what;
    what = $sformatf("BIST register, rst_n %0.3f ns after a capture edge", bist_fall_offset[point]);

    // a finished run: start written 0, then 1
    bist_write_start(1'b0);
    bist_start();
    repeat (MARCH_CYCLES)
      @(posedge clk);
    polls = 0;
    do begin
      bist_register(value);
      polls++;
    end while (value[2] !== 1'b1 && polls < 100);
    if (value !== 18'h0000D) begin
      fail($sformatf("%s: register %05h after the run, expected start, done and pass alone", what, value));
      return;
    end

    // Select-DR, then capture loops against rst_n
    loop_tms = '0;
    for (int j = 0; j < CAPTURE_WALK; j++)
      loop_tms[CAPTURE_LOOP * j +: CAPTURE_LOOP] = 6'b111000;
    tap_walk(1, 64'h1, '0, tdo_bits);
    walk_start = $realtime;
    start_cleared = 1'b0;
    low_captures = 0;
    fork
      begin
        for (int walk = 0; walk < CAPTURE_WALKS; walk++) begin
          tap_walk(CAPTURE_LOOP * CAPTURE_WALK, loop_tms, '0, tdo_bits);
          for (int j = 0; j < CAPTURE_WALK; j++) begin
            index = walk * CAPTURE_WALK + j;
            capture_time = walk_start + real'(CAPTURE_LOOP * index + 2) * TCK_PERIOD;
            start_seen = tdo_bits[CAPTURE_LOOP * j + 2];
            if (capture_time >= fall_time && capture_time < rst_release_time)
              low_captures++;
            if (tdo_bits[CAPTURE_LOOP * j + 3] !== 1'b0)
              fail($sformatf("%s: capture %0.3f ns after the fall read running %b (start %b)", what,
                             capture_time - fall_time, tdo_bits[CAPTURE_LOOP * j + 3], start_seen));

            // start holds the done bit of the capture before, which may show the run only up to 3 tck cycles
            // after the fall
            done_time = capture_time - real'(CAPTURE_LOOP) * TCK_PERIOD;
            if (start_seen === 1'b0 && !start_cleared) begin
              start_cleared = 1'b1;
              cleared_at = done_time;
            end
            if (start_seen !== 1'b0 && done_time - fall_time > 3.0 * TCK_PERIOD)
              fail($sformatf("%s: capture %0.3f ns after the fall read done %b", what, done_time - fall_time,
                             start_seen));
          end
        end
      end
      begin
        #(real'(CAPTURE_LOOP * FALL_LOOP + 2) * TCK_PERIOD + bist_fall_offset[point]);
        rst_n = 1'b0;
        fall_time = $realtime;
        clk_reset_asserted();
        #1000.0;
        @(posedge clk);
        #(clk_period / 4.0);
        rst_n = 1'b1;
        rst_release_edge = edge_count + 1;
        rst_release_time = $realtime;
      end
    join

    // the loops ran without a gap, and some captures fell inside rst_n
    if (abs_time($realtime - walk_start - real'(CAPTURE_LOOP * CAPTURE_WALK * CAPTURE_WALKS) * TCK_PERIOD) > 0.001)
      fail($sformatf("%s: capture loops took %0.3f ns, the timing of the captures is off", what,
                     $realtime - walk_start));
    if (low_captures < 3)
      fail($sformatf("%s: only %0d captures while rst_n was low", what, low_captures));

    // back to Run-Test/Idle through Capture-DR, Exit1-DR and Update-DR, which keep the start bit
    tap_walk(4, 64'h6, '0, tdo_bits);

    // result cleared, no run
    if (start_cleared)
      note($sformatf("%s: %0d captures while rst_n was low, done first read 0 by the capture %0.3f ns after the fall",
                     what, low_captures, cleared_at - fall_time));
    tap_bist_start = 1'b0;
    bist_register(value);
    if (value !== 18'h0)
      fail($sformatf("%s: register %05h long after rst_n, expected 0", what, value));
    apb_check(ADDR_STATUS, 32'h0, 32'hC, {what, ": STATUS BIST bits after rst_n"});
  endtask

  // Sub-tests bist_poll and bist_reset, in this order; +only=NAME runs one of them alone.
  task automatic run_bist_poll();
    max_cycles = 200000;
    if (sub_test("bist_reset"))
      max_cycles += 240000;
    if (only_name != "" && !(only_name inside {"bist_poll", "bist_reset"})) begin
      fail({"+only names no sub-test of bist_poll: '", only_name, "'"});
      return;
    end
    bring_up();
    tap_instruction(IR_BIST);
    if (sub_test("bist_poll")) begin
      for (int run = 0; run < POLL_RUNS && !finished; run++)
        step(STEP_BIST_POLL, "", run);
      poll_coverage("end", 0, POLL_LOOP - 1, 1'b1);
      poll_coverage("start", 1, POLL_RUNS - 1, 1'b0);
    end

    // rst_n ends the run the poll left going
    if (sub_test("bist_reset")) begin
      clk_reset(4);
      repeat (SWEEP_END)
        @(posedge clk);
      for (int point = 0; point < BIST_RESET_POINTS && !finished; point++)
        step(STEP_BIST_RESET, "", point);
    end
  endtask

  bit across_write;
  int across_beam;
  logic [31:0] across_before;
  logic [31:0] across_value;
  int across_offset;
  int across_length;

  task automatic access_across_clk_reset(input bit write, input int beam, input logic [31:0] value_before,
                                         input logic [31:0] value, input int offset, input int length,
                                         input string what);
    across_write = write;
    across_beam = beam;
    across_before = value_before;
    across_value = value;
    across_offset = offset;
    across_length = length;
    step(STEP_ACCESS_ACROSS, what, 0);
  endtask

  // APB TIMING RUN
  // Every window is accessed alone, TIMING_IDLE clk cycles after the last access, and right after another access,
  // each at several phases of the setup edge against clk. An access counts the pclk cycles from its setup edge to
  // the edge that samples apb_ready, both included.
  localparam int TIMING_LIMIT = 8;
  localparam int TIMING_IDLE = 200;
  localparam int TIMING_PHASES = 8;
  localparam int TIMING_CHAINS = 4;
  localparam int WINDOWS = 11;
  localparam int TIMING_BIN = 5;
  localparam int TIMING_ENTRY = 255;
  localparam logic [31:0] TIMING_VALUE = 32'h0000_0100;

  typedef struct {
    int window;
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    bit check;
    logic [31:0] expected;
  } timed_t;

  timed_t timed_queue [$];
  int timed_cycles [$];
  real timed_phase;
  int timed_best [WINDOWS][2];             // index 0 alone, 1 right after another
  int timed_worst [WINDOWS][2];
  int timed_count [WINDOWS][2];
  int timed_over [WINDOWS][2];
  string timed_worst_case [WINDOWS][2];

  // windows 0 top, 1 to 4 beam registers, 5 to 8 beam masks, 9 plan, 10 log
  function automatic string window_name(int window);
    if (window == 0)
      return "top registers";
    if (window <= 4)
      return $sformatf("beam %0d registers", window - 1);
    if (window <= 8)
      return $sformatf("beam %0d masks", window - 5);
    return (window == 9) ? "carrier plan" : "event log";
  endfunction

  // the same window type of the next beam
  function automatic int partner_window(int window);
    if (window >= 1 && window <= 4)
      return 1 + window % 4;
    if (window >= 5 && window <= 8)
      return 5 + (window - 4) % 4;
    return window;
  endfunction

  // Writes repeat the values of the preload, so every read except the log's has a known answer.
  function automatic timed_t window_access(int window, bit write);
    timed_t access;
    access.window = window;
    access.write = write;
    access.data = '0;
    access.check = !write;
    access.expected = TIMING_VALUE;
    if (window == 0) begin
      access.addr = write ? ADDR_LOG_CTRL : ADDR_ID;
      access.expected = TOP_ID;
    end else if (window <= 4) begin
      access.addr = beam_reg(window - 1, OFF_ATTEN);
      access.data = TIMING_VALUE;
    end else if (window <= 8) begin
      access.addr = mask_addr(window - 5, TIMING_BIN);
      access.data = TIMING_VALUE;
    end else if (window == 9) begin
      // a high word write commits the staging register to the SRAM, a low word read reads it
      access.addr = plan_addr(TIMING_ENTRY, write);
      access.data = 32'(UNITY);
      access.expected = 32'hFFFF_FFFF;
    end else begin
      access.addr = log_addr(0, 1'b0);
      access.check = 1'b0;
    end
    return access;
  endfunction

  function automatic void timed_record(timed_t access, int kind, int cycles, string detail);
    int window;
    window = access.window;
    if (timed_count[window][kind] == 0 || cycles < timed_best[window][kind])
      timed_best[window][kind] = cycles;
    if (cycles > timed_worst[window][kind]) begin
      timed_worst[window][kind] = cycles;
      timed_worst_case[window][kind] = detail;
    end
    if (cycles > TIMING_LIMIT)
      timed_over[window][kind]++;
    timed_count[window][kind]++;
  endfunction

  // The queue's accesses run back to back, the first after the idle time with its setup edge at timed_phase.
  task automatic timed_sequence();
    timed_t access;
    timed_t previous;
    int cycles;
    real setup_phase;
    logic [31:0] rdata;
    bit slverr;
    string detail;
    timed_cycles.delete();
    repeat (TIMING_IDLE)
      @(posedge clk);
    align_setup_edge(timed_phase);
    @(negedge pclk);
    for (int i = 0; i < timed_queue.size() && !finished; i++) begin
      access = timed_queue[i];

      // setup phase
      apb_addr = access.addr;
      apb_write = access.write;
      apb_wdata = access.data;
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_started++;
      apb_start_time = $realtime;
      setup_phase = clk_phase($realtime + PCLK_PERIOD / 2.0);

      // access phase
      @(negedge pclk);
      apb_enable = 1'b1;

      // apb_ready comes from a pclk register, so its level at a falling edge is what the next rising edge samples.
      cycles = 2;
      while (apb_ready !== 1'b1) begin
        @(negedge pclk);
        cycles++;
        if (cycles > 6000) begin
          fail($sformatf("APB timing: %s of %04h never completed", access_kind(access.write), access.addr));
          finish_run();
          return;
        end
      end
      rdata = apb_rdata;
      slverr = apb_slverr;

      // next setup phase or idle
      @(negedge pclk);
      if (i == timed_queue.size() - 1)
        apb_idle();
      apb_count++;

      if (i == 0)
        detail = "alone";
      else
        detail = $sformatf("right after a %s of %s", access_kind(previous.write), window_name(previous.window));
      detail = $sformatf("%s of %04h %s, setup edge %0.3f ns after clk", access_kind(access.write), access.addr,
                         detail, setup_phase);
      timed_record(access, (i == 0) ? 0 : 1, cycles, detail);
      timed_cycles.push_back(cycles);
      if (slverr)
        fail($sformatf("APB timing: %s ended with slverr", detail));
      else if (access.write)
        model_write(access.addr, access.data);
      else if (access.check && rdata !== access.expected)
        fail($sformatf("APB timing: %s read %08h, expected %08h", detail, rdata, access.expected));
      previous = access;
    end
  endtask

  task automatic apb_timing();
    int atten_alone;
    int atten_after;
    string verdict;
    atten_alone = 0;
    atten_after = 0;
    for (int window = 0; window < WINDOWS; window++) begin
      for (int kind = 0; kind < 2; kind++) begin
        timed_best[window][kind] = 0;
        timed_worst[window][kind] = 0;
        timed_count[window][kind] = 0;
        timed_over[window][kind] = 0;
        timed_worst_case[window][kind] = "";
      end
    end

    // sweep done, no BIST running, known contents
    apb_check(ADDR_STATUS, 32'h1, 32'h5, "APB timing: STATUS, sweep done and no BIST running");
    for (int b = 0; b < 4; b++) begin
      apb_wr(beam_reg(b, OFF_ATTEN), TIMING_VALUE);
      apb_wr(mask_addr(b, TIMING_BIN), TIMING_VALUE);
    end
    apb_wr(plan_addr(TIMING_ENTRY, 1'b0), 32'hFFFF_FFFF);
    apb_wr(plan_addr(TIMING_ENTRY, 1'b1), 32'(UNITY));

    // pairs: a write alone and a read right after, a read alone and a write right after
    for (int window = 0; window < WINDOWS && !finished; window++) begin
      for (int order = 0; order < 2; order++) begin
        for (int phase = 0; phase < TIMING_PHASES && !finished; phase++) begin
          timed_queue.delete();
          if (order == 0) begin
            timed_queue.push_back(window_access(window, 1'b1));
            timed_queue.push_back(window_access(partner_window(window), 1'b0));
          end else begin
            timed_queue.push_back(window_access(window, 1'b0));
            timed_queue.push_back(window_access(window, 1'b1));
          end
          timed_phase = (real'(phase) + 0.5) / real'(TIMING_PHASES) * clk_period;
          step(STEP_TIMED_SEQUENCE, "", 0);
          if (window == 1 && order == 0 && timed_cycles.size() == 2) begin
            atten_alone = (timed_cycles[0] > atten_alone) ? timed_cycles[0] : atten_alone;
            atten_after = (timed_cycles[1] > atten_after) ? timed_cycles[1] : atten_after;
          end
        end
      end
    end

    // chains: every window right after every window, reads after writes or writes after reads
    for (int chain = 0; chain < TIMING_CHAINS && !finished; chain++) begin
      timed_queue.delete();
      for (int first = 0; first < WINDOWS; first++) begin
        for (int second = 0; second < WINDOWS; second++) begin
          timed_queue.push_back(window_access(first, chain % 2 == 0));
          timed_queue.push_back(window_access(second, chain % 2 == 1));
        end
      end
      timed_phase = (real'(chain) + 0.25) / real'(TIMING_CHAINS) * clk_period;
      step(STEP_TIMED_SEQUENCE, "", 0);
    end

    // table and verdict
    note($sformatf("pclk cycles from the setup edge to the edge that samples apb_ready, limit %0d", TIMING_LIMIT));
    note($sformatf("beam 0 ATTEN write alone %0d, beam 1 ATTEN read right after it %0d, worst over %0d phases",
                   atten_alone, atten_after, TIMING_PHASES));
    for (int window = 0; window < WINDOWS; window++)
      note($sformatf("%-17s alone %0d (%0d to %0d over %0d accesses), right after another %0d (%0d to %0d over %0d)",
                     window_name(window), timed_worst[window][0], timed_best[window][0], timed_worst[window][0],
                     timed_count[window][0], timed_worst[window][1], timed_best[window][1], timed_worst[window][1],
                     timed_count[window][1]));
    for (int window = 0; window < WINDOWS; window++) begin
      for (int kind = 0; kind < 2; kind++) begin
        verdict = (kind == 0) ? "alone" : "right after another";
        if (timed_count[window][kind] == 0)
          fail($sformatf("APB timing: no access to the %s measured %s", window_name(window), verdict));
        else if (timed_over[window][kind] > 0)
          fail($sformatf("APB timing: %0d of %0d accesses to the %s %s took over %0d pclk cycles, the worst %0d: %s",
                         timed_over[window][kind], timed_count[window][kind], window_name(window), verdict,
                         TIMING_LIMIT, timed_worst[window][kind], timed_worst_case[window][kind]));
      end
    end
  endtask

  task automatic run_apb_timing();
    max_cycles = 250000;
    bring_up();
    step(STEP_APB_TIMING_RUN, "", 0);
  endtask

  // STEP PROCESSES
  initial forever begin
    while (!step_busy[STEP_RESET_CLK_TRACKING])
      @(step_progress);
    reset_clk_tracking();
    step_busy[STEP_RESET_CLK_TRACKING] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_RESET_CLK_RESETS])
      @(step_progress);
    reset_clk_resets();
    step_busy[STEP_RESET_CLK_RESETS] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_OPEN_RUN_ENABLE])
      @(step_progress);
    open_run_enable(step_what[STEP_OPEN_RUN_ENABLE]);
    step_busy[STEP_OPEN_RUN_ENABLE] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_OPEN_RUN_RESET])
      @(step_progress);
    open_run_reset(step_argument[STEP_OPEN_RUN_RESET]);
    step_busy[STEP_OPEN_RUN_RESET] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_RESET_OTHER_PRESET])
      @(step_progress);
    reset_other_preset();
    step_busy[STEP_RESET_OTHER_PRESET] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_RESET_OTHER_TRST])
      @(step_progress);
    reset_other_trst();
    step_busy[STEP_RESET_OTHER_TRST] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_RESET_OTHER_CLK_SWEEP])
      @(step_progress);
    reset_other_clk_sweep();
    step_busy[STEP_RESET_OTHER_CLK_SWEEP] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_RANDOM_RESETS])
      @(step_progress);
    resets_from_random(step_argument[STEP_RANDOM_RESETS]);
    step_busy[STEP_RANDOM_RESETS] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_COLLIDE_PLAN])
      @(step_progress);
    collide_plan();
    step_busy[STEP_COLLIDE_PLAN] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_COLLIDE_MASK])
      @(step_progress);
    collide_mask();
    step_busy[STEP_COLLIDE_MASK] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_COLLIDE_STAGING])
      @(step_progress);
    collide_staging();
    step_busy[STEP_COLLIDE_STAGING] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_COLLIDE_FULL_RATE])
      @(step_progress);
    collide_full_rate();
    step_busy[STEP_COLLIDE_FULL_RATE] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_BIST_IDENTIFY])
      @(step_progress);
    bist_identify();
    step_busy[STEP_BIST_IDENTIFY] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_BIST_RUNS])
      @(step_progress);
    bist_runs();
    step_busy[STEP_BIST_RUNS] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_BIST_TRST])
      @(step_progress);
    bist_start_against_trst(step_argument[STEP_BIST_TRST]);
    step_busy[STEP_BIST_TRST] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_ACCESS_ACROSS])
      @(step_progress);
    access_across_clk_reset_body(across_write, across_beam, across_before, across_value, across_offset, across_length,
                                 step_what[STEP_ACCESS_ACROSS]);
    step_busy[STEP_ACCESS_ACROSS] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_CARRIER_SUM])
      @(step_progress);
    carrier_sum_limits();
    step_busy[STEP_CARRIER_SUM] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_PLAN_SWEEP])
      @(step_progress);
    plan_after_sweep();
    step_busy[STEP_PLAN_SWEEP] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_ACCESS_RESET])
      @(step_progress);
    access_met_by_reset(step_argument[STEP_ACCESS_RESET] >= 1000, step_argument[STEP_ACCESS_RESET] % 1000);
    step_busy[STEP_ACCESS_RESET] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_BIST_POLL])
      @(step_progress);
    poll_run(step_argument[STEP_BIST_POLL]);
    step_busy[STEP_BIST_POLL] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_ACCESS_NEXT])
      @(step_progress);
    access_and_next(step_argument[STEP_ACCESS_NEXT] >= 1000, step_argument[STEP_ACCESS_NEXT] / 100 % 10,
                    step_argument[STEP_ACCESS_NEXT] / 10 % 10 == 1, step_argument[STEP_ACCESS_NEXT] % 10);
    step_busy[STEP_ACCESS_NEXT] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_BIST_RESET])
      @(step_progress);
    bist_reset_point(step_argument[STEP_BIST_RESET]);
    step_busy[STEP_BIST_RESET] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_APB_TIMING_RUN])
      @(step_progress);
    apb_timing();
    step_busy[STEP_APB_TIMING_RUN] = 1'b0;
    ->step_progress;
  end

  initial forever begin
    while (!step_busy[STEP_TIMED_SEQUENCE])
      @(step_progress);
    timed_sequence();
    step_busy[STEP_TIMED_SEQUENCE] = 1'b0;
    ->step_progress;
  end

  // MAIN
  int run_kind = 0;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    void'($value$plusargs("cases=%s", case_root));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("only=%s", only_name));
    if ($value$plusargs("seed=%d", seed) && seed != 0)
      random_state = seed;
    case (test_name)
      "reset_clk": run_kind = 1;
      "reset_other": run_kind = 2;
      "collide": run_kind = 3;
      "bist": run_kind = 4;
      "bist_wen": run_kind = 6;
      "reset_access": run_kind = 7;
      "bist_poll": run_kind = 8;
      "apb_timing": run_kind = 9;
      default: run_kind = 5;
    endcase
  end

  // each run in a process of its own, which keeps the simulator's functions small

  initial begin
    wait (run_kind == 1);
    run_reset_clk();
    finish_run();
  end

  initial begin
    wait (run_kind == 2);
    run_reset_other();
    finish_run();
  end

  initial begin
    wait (run_kind == 3);
    run_collide();
    finish_run();
  end

  initial begin
    wait (run_kind == 4);
    run_bist();
    finish_run();
  end

  initial begin
    wait (run_kind == 5);
    run_case();
    finish_run();
  end

  initial begin
    wait (run_kind == 6);
    run_bist_wen();
    finish_run();
  end

  initial begin
    wait (run_kind == 7);
    run_reset_access();
    finish_run();
  end

  initial begin
    wait (run_kind == 8);
    run_bist_poll();
    finish_run();
  end

  initial begin
    wait (run_kind == 9);
    run_apb_timing();
    finish_run();
  end
// REST
endmodule
