// Shared sizes and field layouts of the power-robbing suppressor.
package prs_pkg;

  // SIZES
  localparam int N_CARRIERS = 34;          // carrier accumulators per beam, 16 to 48; 34 comes nearest 18,000 cells
  localparam int N_BINS = 256;
  localparam int N_BEAMS = 4;
  localparam int SAMPLE_W = 14;            // each of I and Q, two's complement
  localparam int WEIGHT_W = 10;            // unsigned, unity at WEIGHT_UNITY
  localparam int HOLD_W = 6;
  localparam int THRESH_W = 24;
  localparam int LEVEL_W = 24;
  localparam int SUM_W = 32;
  localparam int REPORT_SUM_W = 23;
  localparam int CARRIER_ID_W = 6;
  localparam int EVT_W = 26;
  localparam int SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 14;

  localparam int POWER_W = 28;             // I*I + Q*Q
  localparam int AVG_W = 32;               // average SRAM word, 4 fractional bits
  localparam int WEIGHT_WORD_W = 16;       // weight SRAM word, hold above weight

  localparam logic [WEIGHT_W-1:0] WEIGHT_UNITY = 10'd512;

  // MASK ENTRY FIELDS
  localparam int MASK_CONFIGURED = 31;
  localparam int MASK_BLANK = 30;
  localparam int MASK_ID_HI = 29;
  localparam int MASK_ID_LO = 24;

  // BEAM REGISTER ADDRESSES (cfg_addr[7:0] with cfg_addr[8] = 0)
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_AVG_SHIFT = 8'h02;
  localparam logic [7:0] REG_ATTEN = 8'h03;
  localparam logic [7:0] REG_HOLD = 8'h04;
  localparam logic [7:0] REG_RELEASE = 8'h05;
  localparam logic [7:0] REG_RPT_DROPS = 8'h06;
  localparam logic [7:0] REG_PARAM = 8'h07;

  // BIST MEMORY SELECT
  localparam logic [1:0] BIST_RAM_AVG = 2'd0;
  localparam logic [1:0] BIST_RAM_MASK = 2'd1;
  localparam logic [1:0] BIST_RAM_WEIGHT = 2'd2;

endpackage
