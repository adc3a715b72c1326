// APB3 slave on pclk with a request and acknowledge handshake to the clk domain.
module top_apb (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        clk,
  input  logic        clock_test_enable,
  input  logic        hold_test_enable,   // scan_en | test_mode, without the reset term
  input  logic        clk_side_ready,     // rst_n released, synchronized to pclk

  input  logic [15:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        request_clk,      // request, synchronized to clk
  output logic [15:2] access_addr,      // held while requested
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        acknowledge,      // clk register
  input  logic [31:0] response_rdata,   // clk registers, held while acknowledged
  input  logic        response_error
);

  logic request;
  logic taken;
  logic acknowledge_pclk;
  logic accept;
  logic answered;
  logic access_clk;
  logic response_clk;
  logic error_held;

  // HANDSHAKE SYNCHRONIZERS
  prs_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_clk)
  );

  prs_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_pclk)
  );

  // An access is taken only once the acknowledge of the previous one, or of one that a pclk
  // reset cut short, has been seen low. The request rises one pclk after the access registers load,
  // so a preset_n asserted at the loading edge leaves no request over registers that missed it.
  assign accept = apb_sel & apb_enable & ~apb_ready & ~taken & ~request & ~acknowledge_pclk;

  assign answered = request & acknowledge_pclk & ~apb_ready;

  // apb_ready is the only register that samples clk_side_ready, which rst_n clears at any time
  // against pclk. At the completing edge (answered) the response loads and the request falls
  // without reading it, and apb_ready rises if it shows the clk side out of reset. So either the
  // access completes with its own response, or apb_ready stays low, the master still holds the
  // access, and accept takes it again once the acknowledge is seen low: the clk side performs it
  // after its sweep.
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      taken <= 1'b0;
      request <= 1'b0;
      apb_ready <= 1'b0;
    end else begin
      taken <= accept;

      if (taken) begin
        request <= 1'b1;
      end else if (answered) begin
        request <= 1'b0;
      end

      apb_ready <= answered & clk_side_ready;
    end
  end

  // ACCESS REGISTERS
  // No reset, and the gate stays shut in reset: the clk side may still see a request that preset_n
  // has cleared, and must then read the access unchanged.
  prs_clock_gate u_access_gate (
    .clk         (pclk),
    .enable      (accept & preset_n),
    .test_enable (hold_test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_addr <= apb_addr[15:2];
    access_write <= apb_write;
    access_wdata <= apb_wdata;
  end

  // RESPONSE REGISTERS
  // Loaded at every edge while answered, without clk_side_ready. The clk side holds the response
  // while the acknowledge is high, and rst_n leaves it unchanged.
  prs_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (answered),
    .test_enable (clock_test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge preset_n) begin
    if (!preset_n) begin
      apb_rdata <= '0;
      error_held <= 1'b0;
    end else begin
      apb_rdata <= response_rdata;
      error_held <= response_error;
    end
  end

  // The error is shown only with apb_ready, as APB3 reads it.
  assign apb_slverr = apb_ready & error_held;

endmodule
