// SRAM WRITE-ENABLE FAULT
// Compiled beside the top's bench for its bist_wen test only, because the sign-off bench must not reach into the
// design. The plan and log macros share one BIST write enable, so a force that spread to the net would flag both.
module bist_wen_fault;
  string sram = "";

  initial begin
    void'($value$plusargs("bist_wen_fault=%s", sram));
    case (sram)
      "beam2_mask": force prs_top_tb.dut.u_beam2.u_mask_ram.u_sram.A_BIST_WEN = 1'b1;
      "plan": force prs_top_tb.dut.u_plan.u_plan_ram.u_macro.A_BIST_WEN = 1'b1;
      default: $fatal(1, "no A_BIST_WEN fault for +bist_wen_fault='%s'", sram);
    endcase
  end
endmodule

bind prs_top_tb bist_wen_fault u_bist_wen_fault ();
