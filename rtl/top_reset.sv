// Reset synchronizer of one clock domain, bypassed in test mode.
module top_reset (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic release_first;
  logic release_second;

  // ASSERT AT ONCE, RELEASE THROUGH TWO FLOPS
  always_ff @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  // The pin drives the domain directly in test mode, so a 0 shifted through these flops never
  // resets it.
  assign reset_n = test_mode ? reset_pin_n : release_second;

endmodule
