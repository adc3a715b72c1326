// Sample power I*I + Q*Q over two stages, split at the averaging shift.
module beam_power
  import prs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2*SAMPLE_W-1:0] data_s0,
  input  logic [2:0]            avg_shift,
  output logic [2:0]            avg_shift_s2,     // the shift that travels with the sample
  output logic [AVG_W-1:0]      power_high_s2,
  output logic [6:0]            power_low_s2
);

  localparam int SQUARE_W = POWER_W - 1;   // a square is at most 2^26

  logic signed [SAMPLE_W-1:0] sample_i;
  logic signed [SAMPLE_W-1:0] sample_q;

  assign sample_i = data_s0[2*SAMPLE_W-1:SAMPLE_W];
  assign sample_q = data_s0[SAMPLE_W-1:0];

  // S1 SQUARES
  logic [SQUARE_W-1:0] square_i_s1;
  logic [SQUARE_W-1:0] square_q_s1;
  logic [2:0]          avg_shift_s1;

  // The shift is taken with the sample, so a write of AVG_SHIFT never splits one update, and the
  // S2 and S3 shifters start from registers of their own rather than the configuration column.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i_s1 <= '0;
      square_q_s1 <= '0;
      avg_shift_s1 <= '0;
    end else begin
      square_i_s1 <= SQUARE_W'(sample_i * sample_i);
      square_q_s1 <= SQUARE_W'(sample_q * sample_q);
      avg_shift_s1 <= avg_shift;
    end
  end

  // S2 POWER SUM
  // The average update takes p * 16 split into the part above and below the shift k,
  // so that its own stage shifts only the old average.
  logic [POWER_W-1:0] power;
  logic [AVG_W-1:0]   scaled_power;
  logic [6:0]         low_mask;

  assign power = {1'b0, square_i_s1} + {1'b0, square_q_s1};
  assign scaled_power = {power, 4'b0};
  assign low_mask = 7'h7F >> (3'd7 - avg_shift_s1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_high_s2 <= '0;
      power_low_s2 <= '0;
      avg_shift_s2 <= '0;
    end else begin
      power_high_s2 <= scaled_power >> avg_shift_s1;
      power_low_s2 <= scaled_power[6:0] & low_mask;
      avg_shift_s2 <= avg_shift_s1;
    end
  end

endmodule
