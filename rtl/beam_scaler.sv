// Sample scaling by the bin weight, rounding, saturation and the output port registers.
module beam_scaler
  import prs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [2*SAMPLE_W-1:0] data_s0,
  input  logic                  valid_s4,
  input  logic                  sof_s4,
  input  logic [7:0]            bin_s4,
  input  logic [WEIGHT_W-1:0]   weight_s4,
  input  logic                  bist_session,

  output logic [2*SAMPLE_W-1:0] out_data,
  output logic [7:0]            out_bin,
  output logic                  out_sof,
  output logic                  out_valid
);

  localparam int PRODUCT_W = SAMPLE_W + WEIGHT_W;   // |x * w| < 2^23
  localparam int KEPT_W = PRODUCT_W - 8;
  localparam int ROUNDED_W = PRODUCT_W - 9;
  localparam logic signed [SAMPLE_W-1:0] SAMPLE_MAX = {1'b0, {(SAMPLE_W-1){1'b1}}};
  localparam logic signed [SAMPLE_W-1:0] SAMPLE_MIN = {1'b1, {(SAMPLE_W-1){1'b0}}};

  // SAMPLE DELAY TO S4
  logic [2*SAMPLE_W-1:0] data_s1;
  logic [2*SAMPLE_W-1:0] data_s2;
  logic [2*SAMPLE_W-1:0] data_s3;
  logic [2*SAMPLE_W-1:0] data_s4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_s1 <= '0;
      data_s2 <= '0;
      data_s3 <= '0;
      data_s4 <= '0;
    end else begin
      data_s1 <= data_s0;
      data_s2 <= data_s1;
      data_s3 <= data_s2;
      data_s4 <= data_s3;
    end
  end

  // S5 PRODUCTS
  // Bits below 8 of x * w never reach the rounded result, so they are not kept.
  logic signed [SAMPLE_W-1:0] sample_i;
  logic signed [SAMPLE_W-1:0] sample_q;
  logic signed [WEIGHT_W:0]   weight;
  logic signed [KEPT_W-1:0]   product_i_s5;
  logic signed [KEPT_W-1:0]   product_q_s5;
  logic                       valid_s5;
  logic                       sof_s5;
  logic [7:0]                 bin_s5;

  assign sample_i = data_s4[2*SAMPLE_W-1:SAMPLE_W];
  assign sample_q = data_s4[SAMPLE_W-1:0];
  assign weight = {1'b0, weight_s4};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i_s5 <= '0;
      product_q_s5 <= '0;
      valid_s5 <= 1'b0;
      sof_s5 <= 1'b0;
      bin_s5 <= '0;
    end else begin
      product_i_s5 <= KEPT_W'(PRODUCT_W'(sample_i * weight) >>> 8);
      product_q_s5 <= KEPT_W'(PRODUCT_W'(sample_q * weight) >>> 8);
      valid_s5 <= valid_s4;
      sof_s5 <= sof_s4;
      bin_s5 <= bin_s4;
    end
  end

  // S6 ROUNDING AND SATURATION
  // (x * w + 256) >>> 9 equals (x * w) >>> 9 plus bit 8 of x * w.
  logic signed [ROUNDED_W-1:0] rounded_i;
  logic signed [ROUNDED_W-1:0] rounded_q;
  logic signed [SAMPLE_W-1:0]  scaled_i;
  logic signed [SAMPLE_W-1:0]  scaled_q;

  assign rounded_i = product_i_s5[KEPT_W-1:1] + ROUNDED_W'(product_i_s5[0]);
  assign rounded_q = product_q_s5[KEPT_W-1:1] + ROUNDED_W'(product_q_s5[0]);

  always_comb begin
    if (rounded_i > ROUNDED_W'(SAMPLE_MAX)) begin
      scaled_i = SAMPLE_MAX;
    end else if (rounded_i < ROUNDED_W'(SAMPLE_MIN)) begin
      scaled_i = SAMPLE_MIN;
    end else begin
      scaled_i = rounded_i[SAMPLE_W-1:0];
    end
    if (rounded_q > ROUNDED_W'(SAMPLE_MAX)) begin
      scaled_q = SAMPLE_MAX;
    end else if (rounded_q < ROUNDED_W'(SAMPLE_MIN)) begin
      scaled_q = SAMPLE_MIN;
    end else begin
      scaled_q = rounded_q[SAMPLE_W-1:0];
    end
  end

  logic [2*SAMPLE_W-1:0] data_s6;
  logic                  valid_s6;
  logic                  sof_s6;
  logic [7:0]            bin_s6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_s6 <= '0;
      valid_s6 <= 1'b0;
      sof_s6 <= 1'b0;
      bin_s6 <= '0;
    end else begin
      data_s6 <= {scaled_i, scaled_q};
      valid_s6 <= valid_s5;
      sof_s6 <= sof_s5;
      bin_s6 <= bin_s5;
    end
  end

  // S7 OUTPUT PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_bin <= '0;
      out_sof <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_data <= data_s6;
      out_bin <= bin_s6;
      out_sof <= sof_s6;
      out_valid <= valid_s6 & ~bist_session;
    end
  end

endmodule
