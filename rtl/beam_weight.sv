// Weight and hold read capture, forwarding and write-back.
module beam_weight
  import prs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // macro port A read data
  input  logic [WEIGHT_WORD_W-1:0] weight_dout,

  // initialization sweep
  input  logic                     sweep_done,
  input  logic [7:0]               sweep_addr,

  // sample tags
  input  logic [7:0]               bin_s1,
  input  logic                     valid_s2,
  input  logic                     active_s2,
  input  logic [7:0]               bin_s2,
  input  logic                     valid_s3,
  input  logic                     active_s3,
  input  logic [7:0]               bin_s3,

  // decision
  output logic [WEIGHT_W-1:0]      weight_old,
  output logic [HOLD_W-1:0]        hold_old,
  input  logic [WEIGHT_W-1:0]      weight_new,
  input  logic [HOLD_W-1:0]        hold_new,

  // macro port B write
  output logic                     weight_b_men,
  output logic [7:0]               weight_b_addr,
  output logic [WEIGHT_WORD_W-1:0] weight_b_din
);

  localparam logic [WEIGHT_WORD_W-1:0] SWEEP_WORD = {{HOLD_W{1'b0}}, WEIGHT_UNITY};

  // WRITE-BACK AND FORWARDING COPIES
  // The write-back data register resets to the sweep word and loads only on datapath writes.
  logic                     write_s4;
  logic                     write_s5;
  logic [7:0]               bin_s5;
  logic [WEIGHT_WORD_W-1:0] word_s5;
  logic [WEIGHT_WORD_W-1:0] word_s6;
  logic                     write_now;

  assign write_now = valid_s3 & active_s3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_b_men <= 1'b0;
      weight_b_addr <= '0;
      weight_b_din <= SWEEP_WORD;
      write_s4 <= 1'b0;
      write_s5 <= 1'b0;
      bin_s5 <= '0;
      word_s5 <= SWEEP_WORD;
      word_s6 <= SWEEP_WORD;
    end else begin
      weight_b_men <= ~sweep_done | write_now;
      weight_b_addr <= sweep_done ? bin_s3 : sweep_addr;
      if (write_now) begin
        weight_b_din <= {hold_new, weight_new};
      end
      write_s4 <= write_now;
      write_s5 <= write_s4;
      bin_s5 <= weight_b_addr;
      word_s5 <= weight_b_din;
      word_s6 <= word_s5;
    end
  end

  // FORWARDING SELECTS
  // Samples of the same bin 1 to 4 behind have not written back when this one reads.
  logic from_1;
  logic from_2;
  logic from_3;
  logic from_4;

  assign from_1 = valid_s2 & active_s2 & (bin_s1 == bin_s2);
  assign from_2 = valid_s3 & active_s3 & (bin_s1 == bin_s3);
  assign from_3 = write_s4 & (bin_s1 == weight_b_addr);
  assign from_4 = write_s5 & (bin_s1 == bin_s5);

  logic [WEIGHT_WORD_W-1:0] weight_rd_s2;
  logic                     from_1_s2;
  logic                     from_2_s2;
  logic                     from_3_s2;
  logic                     from_4_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_rd_s2 <= '0;
      from_1_s2 <= 1'b0;
      from_2_s2 <= 1'b0;
      from_3_s2 <= 1'b0;
      from_4_s2 <= 1'b0;
    end else begin
      weight_rd_s2 <= weight_dout;
      from_1_s2 <= from_1;
      from_2_s2 <= from_2;
      from_3_s2 <= ~from_2 & from_3;
      from_4_s2 <= ~from_2 & ~from_3 & from_4;
    end
  end

  // S3 FORWARDING FROM 2 TO 4 SAMPLES BEHIND
  logic [WEIGHT_WORD_W-1:0] word_pick;
  logic [WEIGHT_WORD_W-1:0] word_s3;
  logic                     from_1_s3;

  always_comb begin
    if (from_2_s2) begin
      word_pick = weight_b_din;
    end else if (from_3_s2) begin
      word_pick = word_s5;
    end else if (from_4_s2) begin
      word_pick = word_s6;
    end else begin
      word_pick = weight_rd_s2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_s3 <= SWEEP_WORD;
      from_1_s3 <= 1'b0;
    end else begin
      word_s3 <= word_pick;
      from_1_s3 <= from_1_s2;
    end
  end

  // S4 FORWARDING FROM THE SAMPLE JUST AHEAD
  logic [WEIGHT_WORD_W-1:0] word_old;

  assign word_old = from_1_s3 ? weight_b_din : word_s3;
  assign weight_old = word_old[WEIGHT_W-1:0];
  assign hold_old = word_old[WEIGHT_WORD_W-1:WEIGHT_W];

endmodule
