// Sample port registers, SRAM read addresses and the tracking and active state.
module beam_ingress
  import prs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // sample port
  input  logic [2*SAMPLE_W-1:0] in_data,
  input  logic [7:0]            in_bin,
  input  logic                  in_sof,
  input  logic                  in_valid,

  // state inputs
  input  logic                  sweep_done,
  input  logic                  enable,
  input  logic                  plan_fresh,
  input  logic                  bist_session,
  output logic                  tracking,
  output logic                  active,

  // macro port A reads
  output logic                  avg_a_men,
  output logic [7:0]            avg_a_addr,
  output logic                  mask_a_men,
  output logic [7:0]            mask_a_addr,
  output logic                  weight_a_men,
  output logic [7:0]            weight_a_addr,

  // sample tags
  output logic [2*SAMPLE_W-1:0] data_s0,
  output logic [7:0]            bin_s1,
  output logic                  valid_s2,
  output logic                  sof_s2,
  output logic                  track_s2,
  output logic                  active_s2,
  output logic [7:0]            bin_s2,
  output logic                  valid_s3,
  output logic                  sof_s3,
  output logic                  active_s3,
  output logic [7:0]            bin_s3
);

  // TRACKING AND ACTIVE STATE
  // Both change with the sample that carries the start of frame, so that sample already counts.
  logic frame_in;
  logic tracking_next;
  logic active_next;

  assign frame_in = in_valid & in_sof;
  assign tracking_next = ~bist_session & (tracking | (frame_in & sweep_done));
  assign active_next = ~bist_session & (frame_in ? (enable & (active | plan_fresh)) : active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      active <= 1'b0;
    end else begin
      tracking <= tracking_next;
      active <= active_next;
    end
  end

  // S0 PORT AND ADDRESS REGISTERS
  logic       valid_s0;
  logic       sof_s0;
  logic       track_s0;
  logic       active_s0;
  logic [7:0] bin_s0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_s0 <= '0;
      bin_s0 <= '0;
      sof_s0 <= 1'b0;
      valid_s0 <= 1'b0;
      track_s0 <= 1'b0;
      active_s0 <= 1'b0;
      avg_a_men <= 1'b0;
      avg_a_addr <= '0;
      mask_a_men <= 1'b0;
      mask_a_addr <= '0;
      weight_a_men <= 1'b0;
      weight_a_addr <= '0;
    end else begin
      data_s0 <= in_data;
      bin_s0 <= in_bin;
      sof_s0 <= in_sof;
      valid_s0 <= in_valid;
      track_s0 <= tracking_next;
      active_s0 <= active_next;
      avg_a_men <= in_valid & tracking_next;
      avg_a_addr <= in_bin;
      mask_a_men <= in_valid & active_next;
      mask_a_addr <= in_bin;
      weight_a_men <= in_valid & active_next;
      weight_a_addr <= in_bin;
    end
  end

  // S1 TO S3 TAGS
  logic valid_s1;
  logic sof_s1;
  logic track_s1;
  logic active_s1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_s1 <= '0;
      sof_s1 <= 1'b0;
      valid_s1 <= 1'b0;
      track_s1 <= 1'b0;
      active_s1 <= 1'b0;
      bin_s2 <= '0;
      sof_s2 <= 1'b0;
      valid_s2 <= 1'b0;
      track_s2 <= 1'b0;
      active_s2 <= 1'b0;
      bin_s3 <= '0;
      sof_s3 <= 1'b0;
      valid_s3 <= 1'b0;
      active_s3 <= 1'b0;
    end else begin
      bin_s1 <= bin_s0;
      sof_s1 <= sof_s0;
      valid_s1 <= valid_s0;
      track_s1 <= track_s0;
      active_s1 <= active_s0;
      bin_s2 <= bin_s1;
      sof_s2 <= sof_s1;
      valid_s2 <= valid_s1;
      track_s2 <= track_s1;
      active_s2 <= active_s1;
      bin_s3 <= bin_s2;
      sof_s3 <= sof_s2;
      valid_s3 <= valid_s2;
      active_s3 <= active_s2;
    end
  end

endmodule
