// Single-port 256x64 SRAM with its BIST port.
module prs_sram_1p_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,     // session; the macro's BIST_EN follows one cycle later
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din
);

  // BIST_EN GUARD
  // The macro allows no access in the cycle before or after BIST_EN changes, so the
  // functional MEN is held low from a cycle before BIST_EN rises to a cycle after it falls.
  logic macro_bist_en;
  logic macro_bist_en_last;
  logic macro_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_en <= 1'b0;
      macro_bist_en_last <= 1'b0;
    end else begin
      macro_bist_en <= bist_en;
      macro_bist_en_last <= macro_bist_en;
    end
  end

  assign macro_men = men & ~(bist_en | macro_bist_en | macro_bist_en_last);

  // MACRO
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
