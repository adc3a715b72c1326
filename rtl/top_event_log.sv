// Event log: per-beam queues merged round-robin into a circular 256x64 SRAM.
module top_event_log
  import prs_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           clock_test_enable,

  input  logic [N_BEAMS-1:0]             evt_valid,
  input  logic [N_BEAMS-1:0][EVT_W-1:0]  evt_data,

  input  logic                           read_start,    // one cycle, fields held until done
  input  logic [7:0]                     read_entry,
  input  logic                           read_high,
  output logic                           read_done,
  output logic [31:0]                    read_rdata,

  input  logic                           freeze_write,
  input  logic                           freeze_data,
  input  logic [N_BEAMS-1:0]             drops_clear,
  output logic                           freeze,
  output logic [7:0]                     pointer,
  output logic [15:0]                    wraps,
  output logic [N_BEAMS-1:0][15:0]       evt_drops,
  output logic [31:0]                    cycle,

  input  logic                           bist_en,
  input  logic                           bist_men,
  input  logic                           bist_wen,
  input  logic                           bist_ren,
  input  logic [7:0]                     bist_addr,
  input  logic [63:0]                    bist_din,
  output logic [63:0]                    read_word      // captured SRAM word, also compared by BIST
);

  localparam int DEPTH = 4;

  // CYCLE COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 32'd1;
    end
  end

  // EVENT QUEUES
  logic [N_BEAMS-1:0][1:0]       write_slot;
  logic [N_BEAMS-1:0][1:0]       read_slot;
  logic [N_BEAMS-1:0][2:0]       fill;
  logic [N_BEAMS-1:0]            push;
  logic [N_BEAMS-1:0]            drop;
  logic [N_BEAMS-1:0]            pop;
  logic [N_BEAMS-1:0]            waiting;
  logic [N_BEAMS-1:0][EVT_W-1:0] head;

  // A queue that holds four entries at the start of the cycle drops the arriving event, even
  // if it is emptied by one in the same cycle.
  always_comb begin
    for (int b = 0; b < N_BEAMS; b++) begin
      push[b] = evt_valid[b] & ~fill[b][2] & ~freeze;
      drop[b] = evt_valid[b] & (fill[b][2] | freeze);
      waiting[b] = fill[b] != 3'd0;
    end
  end

  for (genvar b = 0; b < N_BEAMS; b++) begin : g_queue
    logic [DEPTH-1:0][EVT_W-1:0] slots;

    for (genvar s = 0; s < DEPTH; s++) begin : g_slot
      logic             slot_clk;
      logic [EVT_W-1:0] slot;

      prs_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (push[b] & (write_slot[b] == s[1:0])),
        .test_enable (clock_test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot <= '0;
        end else begin
          slot <= evt_data[b];
        end
      end

      assign slots[s] = slot;
    end

    assign head[b] = slots[read_slot[b]];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_slot[b] <= '0;
        read_slot[b] <= '0;
        fill[b] <= '0;
      end else begin
        if (push[b]) begin
          write_slot[b] <= write_slot[b] + 2'd1;
        end
        if (pop[b]) begin
          read_slot[b] <= read_slot[b] + 2'd1;
        end
        fill[b] <= fill[b] + {2'd0, push[b]} - {2'd0, pop[b]};
      end
    end
  end

  // MERGE
  // Round-robin from the beam after the last one written. The port goes to the sweep, then to
  // an APB read, then to the merge.
  logic                sweeping;
  logic                low_read;
  logic                wrap;
  logic [1:0]          last_beam;
  logic                merge;
  logic [1:0]          grant_beam;
  logic [N_BEAMS-1:0]  grant;

  always_comb begin
    grant_beam = last_beam;
    grant = '0;
    for (int offset = N_BEAMS; offset >= 1; offset--) begin
      if (waiting[2'(last_beam + 2'(offset))]) begin
        grant_beam = 2'(last_beam + 2'(offset));
      end
    end
    merge = ~sweeping & ~low_read & ~freeze & (|waiting);
    grant[grant_beam] = merge;
  end

  assign pop = grant;
  assign low_read = read_start & ~read_high;

  // SRAM PINS
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [7:0]  ram_addr;
  logic        ram_sweep;
  logic [31:0] ram_event;
  logic [63:0] ram_din;
  logic [63:0] ram_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      pointer <= '0;
      last_beam <= '0;
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      ram_addr <= '0;
      ram_sweep <= 1'b0;
      ram_event <= '0;
    end else begin
      ram_men <= sweeping | low_read | merge;
      ram_wen <= sweeping | merge;
      ram_ren <= low_read;
      ram_addr <= low_read ? read_entry : pointer;

      ram_sweep <= sweeping;
      if (sweeping) begin
        ram_event <= '0;
      end else begin
        ram_event <= {grant_beam, 4'd0, head[grant_beam]};
      end

      if (sweeping | merge) begin
        pointer <= pointer + 8'd1;
      end

      if (sweeping & (pointer == 8'hFF)) begin
        sweeping <= 1'b0;
      end

      if (merge) begin
        last_beam <= grant_beam;
      end
    end
  end

  // WRAP COUNTER
  logic wraps_clk;

  assign wrap = merge & (pointer == 8'hFF) & (wraps != 16'hFFFF);

  prs_clock_gate u_wraps_gate (
    .clk         (clk),
    .enable      (wrap),
    .test_enable (clock_test_enable),
    .gated_clk   (wraps_clk)
  );

  always_ff @(posedge wraps_clk or negedge rst_n) begin
    if (!rst_n) begin
      wraps <= '0;
    end else begin
      wraps <= wraps + 16'd1;
    end
  end

  // The stamp is CYCLE in the cycle that the macro writes, taken straight from the counter.
  assign ram_din = {cycle & {32{~ram_sweep}}, ram_event};

  prs_sram_1p_256x64 u_log_ram (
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

  // READ CAPTURE
  // The captured word keeps its high half as the latch that a high-word read returns.
  logic ram_read;
  logic read_sampled;
  logic capture_clk;

  prs_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_sampled | bist_en),
    .test_enable (clock_test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= ram_dout;
    end
  end

  logic word_ready;
  logic high_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read <= 1'b0;
      read_sampled <= 1'b0;
      word_ready <= 1'b0;
      high_ready <= 1'b0;
    end else begin
      ram_read <= low_read;
      read_sampled <= ram_read;
      word_ready <= read_sampled;
      high_ready <= read_start & read_high;
    end
  end

  assign read_done = word_ready | high_ready;
  assign read_rdata = word_ready ? read_word[31:0] : read_word[63:32];

  // LOG CONTROL AND DROP COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze <= 1'b0;
    end else if (freeze_write) begin
      freeze <= freeze_data;
    end
  end

  for (genvar b = 0; b < N_BEAMS; b++) begin : g_drops
    logic        count_clk;
    logic [15:0] count;

    prs_clock_gate u_drops_gate (
      .clk         (clk),
      .enable      (drops_clear[b] | (drop[b] & (count != 16'hFFFF))),
      .test_enable (clock_test_enable),
      .gated_clk   (count_clk)
    );

    // A clear wins over a drop in the same cycle.
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (drops_clear[b]) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign evt_drops[b] = count;
  end

endmodule
