// Round-robin merge of the beams' carrier reports into the telemetry stream.
module top_telemetry
  import prs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [N_BEAMS-1:0]            rpt_valid,
  input  logic [N_BEAMS-1:0][29:0]      rpt_data,
  output logic [N_BEAMS-1:0]            rpt_ready,

  output logic [31:0]                   tlm_data,
  output logic                          tlm_valid,
  input  logic                          tlm_ready
);

  // OFFER
  // rpt_ready is a register that offers one beam a slot in the next cycle. A slot is offered
  // only if the two-entry buffer can take the report even when tlm_ready stays low. Every
  // register below has its next value worked out for both levels of tlm_ready, so the port
  // drives only the final mux in front of the registers.
  logic [1:0]         last_beam;
  logic [1:0]         next_beam;
  logic [N_BEAMS-1:0] grant;
  logic               any_offer;
  logic               room_if_ready;
  logic               room_if_stalled;
  logic               skid_valid;
  logic [31:0]        skid_data;
  logic [1:0]         offered_beam;
  logic [1:0]         after_beam;     // the round starts after this beam

  always_comb begin
    offered_beam = '0;
    for (int b = 0; b < N_BEAMS; b++) begin
      if (rpt_ready[b]) begin
        offered_beam = b[1:0];
      end
    end
    after_beam = any_offer ? offered_beam : last_beam;

    next_beam = after_beam;
    for (int offset = N_BEAMS; offset >= 1; offset--) begin
      if (rpt_valid[2'(after_beam + 2'(offset))]) begin
        next_beam = 2'(after_beam + 2'(offset));
      end
    end
    grant = '0;
    grant[next_beam] = |rpt_valid;
  end

  assign any_offer = |rpt_ready;
  assign room_if_ready = ~(skid_valid & any_offer);
  assign room_if_stalled = ~skid_valid & ~(tlm_valid & any_offer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_ready <= '0;
      last_beam <= '0;
    end else begin
      last_beam <= after_beam;
      if (tlm_ready) begin
        rpt_ready <= grant & {N_BEAMS{room_if_ready}};
      end else begin
        rpt_ready <= grant & {N_BEAMS{room_if_stalled}};
      end
    end
  end

  // ARRIVAL
  logic        arrive;
  logic [31:0] arrive_data;

  assign arrive = |(rpt_ready & rpt_valid);
  assign arrive_data = {offered_beam, rpt_data[offered_beam]};

  // OUTPUT BUFFER
  // The skid register takes every arriving word; it counts as full only when the output
  // register could not move.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else if (arrive) begin
      skid_data <= arrive_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tlm_valid <= 1'b0;
      tlm_data <= '0;
      skid_valid <= 1'b0;
    end else if (tlm_ready) begin
      tlm_valid <= skid_valid | arrive;
      tlm_data <= skid_valid ? skid_data : arrive_data;
      skid_valid <= skid_valid & arrive;
    end else begin
      tlm_valid <= tlm_valid | arrive;
      tlm_data <= tlm_valid ? tlm_data : arrive_data;
      skid_valid <= skid_valid | (tlm_valid & arrive);
    end
  end

endmodule
