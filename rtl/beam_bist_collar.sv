// Memory BIST collar of the three macros: BIST pin registers, read compare and fail bits.
module beam_bist_collar
  import prs_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  // controller
  input  logic            bist_en,
  input  logic [1:0]      bist_ram,
  input  logic            bist_port,
  input  logic            bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic [7:0]      bist_addr,
  input  logic            bist_data,
  input  logic            bist_clear,
  output logic [2:0]      bist_fail,

  // macro BIST pins, index 0 average, 1 mask, 2 weight
  output logic            ram_bist_en,
  output logic [2:0]      ram_bist_men_a,
  output logic [2:0]      ram_bist_men_b,
  output logic [2:0]      ram_bist_wen,
  output logic [2:0]      ram_bist_ren,
  output logic [2:0][7:0] ram_bist_addr,
  output logic [2:0]      ram_bist_data,

  // read data of every port
  input  logic [AVG_W-1:0]         avg_a_dout,
  input  logic [AVG_W-1:0]         avg_b_dout,
  input  logic [31:0]              mask_a_dout,
  input  logic [31:0]              mask_b_dout,
  input  logic [WEIGHT_WORD_W-1:0] weight_a_dout,
  input  logic [WEIGHT_WORD_W-1:0] weight_b_dout,

  output logic            functional_block,
  output logic            bist_session
);

  // BIST PIN REGISTERS
  // Each macro's pins load only while it is under test, so the others stay quiet. A read drives
  // the complement of its expected data, so a write enable stuck high during reads writes the
  // complement through to the output and fails the compare.
  logic bist_en_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_bist_en <= 1'b0;
      bist_en_2 <= 1'b0;
      bist_session <= 1'b0;
    end else begin
      ram_bist_en <= bist_en;
      bist_en_2 <= ram_bist_en;
      bist_session <= bist_session | bist_en;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_ram
    logic selected;

    assign selected = bist_ram == 2'(m);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_bist_men_a[m] <= 1'b0;
        ram_bist_men_b[m] <= 1'b0;
      end else begin
        ram_bist_men_a[m] <= bist_men & selected & ~bist_port;
        ram_bist_men_b[m] <= bist_men & selected & bist_port;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_bist_wen[m] <= 1'b0;
        ram_bist_ren[m] <= 1'b0;
        ram_bist_addr[m] <= '0;
        ram_bist_data[m] <= 1'b0;
      end else if (selected) begin
        ram_bist_wen[m] <= bist_wen;
        ram_bist_ren[m] <= bist_ren;
        ram_bist_addr[m] <= bist_addr;
        ram_bist_data[m] <= bist_data ^ bist_ren;
      end
    end
  end

  // FUNCTIONAL ENABLE GUARD
  // The macros allow no access in the cycle before and after BIST_EN changes. BIST_EN follows
  // bist_en by one register, so the guard takes bist_en itself to cover the cycle before the rise.
  assign functional_block = bist_en | ram_bist_en | bist_en_2;

  // READ CAPTURE AND COMPARE
  // A read reaches the pins at edge 0, the macro reads at edge 1, the data is captured at edge 2
  // and compared at edge 3. The port select travels with the read, because the controller may
  // move to the next port before the last read of a run is compared.
  logic        read_1;
  logic        read_2;
  logic        read_3;
  logic        expect_1;
  logic        expect_2;
  logic        expect_3;
  logic [5:0]  port_1;
  logic [5:0]  port_2;
  logic [5:0]  port_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      read_3 <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
      expect_3 <= 1'b0;
      port_1 <= '0;
      port_2 <= '0;
      port_3 <= '0;
    end else begin
      read_1 <= bist_men & bist_ren;
      read_2 <= read_1;
      read_3 <= read_2;
      expect_1 <= bist_data;
      expect_2 <= expect_1;
      expect_3 <= expect_2;
      port_1 <= 6'b1 << {bist_ram, bist_port};
      port_2 <= port_1;
      port_3 <= port_2;
    end
  end

  logic [31:0] read_pick;
  logic [31:0] read_data;
  logic        capture_clk;

  assign read_pick = (avg_a_dout & {32{port_2[0]}})
                   | (avg_b_dout & {32{port_2[1]}})
                   | (mask_a_dout & {32{port_2[2]}})
                   | (mask_b_dout & {32{port_2[3]}})
                   | ({16'b0, weight_a_dout} & {32{port_2[4]}})
                   | ({16'b0, weight_b_dout} & {32{port_2[5]}});

  prs_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_2),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_pick;
    end
  end

  // The weight macro is 16 bits wide, so its upper half is not compared.
  logic [31:0] compared;
  logic        mismatch;

  assign compared = (port_3[4] | port_3[5]) ? 32'h0000_FFFF : 32'hFFFF_FFFF;
  assign mismatch = |((read_data ^ {32{expect_3}}) & compared);

  for (genvar m = 0; m < 3; m++) begin : g_fail
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_fail[m] <= 1'b0;
      end else if (bist_clear) begin
        bist_fail[m] <= 1'b0;
      end else if (read_3 & mismatch & (port_3[2*m] | port_3[2*m+1])) begin
        bist_fail[m] <= 1'b1;
      end
    end
  end

endmodule
