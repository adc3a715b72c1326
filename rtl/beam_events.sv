// Event output register for weight changes.
module beam_events
  import prs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    decided_s4,
  input  logic                    over_share_s4,
  input  logic                    run_over_s4,
  input  logic [CARRIER_ID_W-1:0] carrier_id_s4,
  input  logic [7:0]              bin_s4,
  input  logic [WEIGHT_W-1:0]     weight_s4,
  input  logic [WEIGHT_W-1:0]     weight_old_s4,

  output logic                    evt_valid,
  output logic [EVT_W-1:0]        evt_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_data <= '0;
    end else begin
      evt_valid <= decided_s4 & (weight_s4 != weight_old_s4);
      evt_data <= {over_share_s4, run_over_s4, carrier_id_s4, bin_s4, weight_s4};
    end
  end

endmodule
