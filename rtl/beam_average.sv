// Average power update with read-modify-write forwarding.
module beam_average
  import prs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // macro port A read data
  input  logic [AVG_W-1:0]   avg_dout,

  // initialization sweep and configuration
  input  logic               sweep_done,
  input  logic [7:0]         sweep_addr,
  input  logic [2:0]         avg_shift_s2,

  // sample
  input  logic [7:0]         bin_s1,
  input  logic               valid_s2,
  input  logic               track_s2,
  input  logic [7:0]         bin_s2,
  input  logic [AVG_W-1:0]   power_high_s2,
  input  logic [6:0]         power_low_s2,
  output logic [LEVEL_W-1:0] level_s3,

  // macro port B write
  output logic               avg_b_men,
  output logic [7:0]         avg_b_addr,
  output logic [AVG_W-1:0]   avg_b_din
);

  // FORWARDING SELECTS
  // Samples of the same bin 1 to 3 behind have not written back when this one reads.
  logic             write_s3;
  logic             write_s4;
  logic [7:0]       bin_s4;
  logic [AVG_W-1:0] avg_s4;
  logic [AVG_W-1:0] avg_s5;
  logic             from_1;
  logic             from_2;
  logic             from_3;

  assign from_1 = valid_s2 & track_s2 & (bin_s1 == bin_s2);
  assign from_2 = write_s3 & (bin_s1 == avg_b_addr);
  assign from_3 = write_s4 & (bin_s1 == bin_s4);

  logic [AVG_W-1:0] avg_rd_s2;
  logic             from_1_s2;
  logic             from_2_s2;
  logic             from_3_s2;
  logic             from_ram_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_rd_s2 <= '0;
      from_1_s2 <= 1'b0;
      from_2_s2 <= 1'b0;
      from_3_s2 <= 1'b0;
      from_ram_s2 <= 1'b1;
    end else begin
      avg_rd_s2 <= avg_dout;
      from_1_s2 <= from_1;
      from_2_s2 <= ~from_1 & from_2;
      from_3_s2 <= ~from_1 & ~from_2 & from_3;
      from_ram_s2 <= ~from_1 & ~from_2 & ~from_3;
    end
  end

  // S3 UPDATE
  // new = old + ((p * 16 - old) >>> k) is computed as old - (old >> k) + (p * 16 >> k) - borrow,
  // where borrow is 1 when the bits of p * 16 below the shift are less than those of old.
  // The three terms meet in one carry-save row, so only one carry chain follows the shifter.
  logic [AVG_W-1:0] avg_old;
  logic [AVG_W-1:0] old_high;
  logic [6:0]       low_mask;
  logic             borrow;
  logic [AVG_W-1:0] term_high;
  logic [AVG_W-1:0] partial_sum;
  logic [AVG_W-2:0] partial_carry;
  logic [AVG_W-1:0] avg_new;

  assign avg_old = (avg_b_din & {AVG_W{from_1_s2}})
                 | (avg_s4 & {AVG_W{from_2_s2}})
                 | (avg_s5 & {AVG_W{from_3_s2}})
                 | (avg_rd_s2 & {AVG_W{from_ram_s2}});
  assign old_high = avg_old >> avg_shift_s2;
  assign low_mask = 7'h7F >> (3'd7 - avg_shift_s2);
  assign borrow = power_low_s2 < (avg_old[6:0] & low_mask);

  // The result is below 2^32, so the sum is taken modulo 2^32.
  assign term_high = ~old_high;
  assign partial_sum = avg_old ^ term_high ^ power_high_s2;
  assign partial_carry = (avg_old[AVG_W-2:0] & term_high[AVG_W-2:0])
                       | (avg_old[AVG_W-2:0] & power_high_s2[AVG_W-2:0])
                       | (term_high[AVG_W-2:0] & power_high_s2[AVG_W-2:0]);
  assign avg_new = partial_sum + {partial_carry, ~borrow};

  // WRITE-BACK AND FORWARDING COPIES
  // The write-back data register resets to the sweep value 0 and loads only on datapath writes.
  logic write_now;

  assign write_now = valid_s2 & track_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_b_men <= 1'b0;
      avg_b_addr <= '0;
      avg_b_din <= '0;
      level_s3 <= '0;
      write_s3 <= 1'b0;
      write_s4 <= 1'b0;
      bin_s4 <= '0;
      avg_s4 <= '0;
      avg_s5 <= '0;
    end else begin
      avg_b_men <= ~sweep_done | write_now;
      avg_b_addr <= sweep_done ? bin_s2 : sweep_addr;
      if (write_now) begin
        avg_b_din <= avg_new;
      end
      level_s3 <= avg_new[AVG_W-1:AVG_W-LEVEL_W];
      write_s3 <= write_now;
      write_s4 <= write_s3;
      bin_s4 <= avg_b_addr;
      avg_s4 <= avg_b_din;
      avg_s5 <= avg_s4;
    end
  end

endmodule
