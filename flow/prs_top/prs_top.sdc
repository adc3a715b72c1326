# A mode file read ahead of this one sets the periods and case analysis. Read alone, as the flow
# reads it, this file times the functional clocks and leaves scan_en and test_mode free, so scan
# paths get repaired too.
set flow_only [expr {![array exists ::clock_period]}]
if {$flow_only} {
  array set ::clock_period {clk 7.518 pclk 40.0 tck 50.0}
}

# CLOCKS
create_clock -name clk -period $::clock_period(clk) [get_ports clk]
create_clock -name pclk -period $::clock_period(pclk) [get_ports pclk]
create_clock -name tck -period $::clock_period(tck) [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# A flat session of both levels names the register that the top's own sign-off took for each clock
# (::port_reference), since its mean arrival would count the partitions' registers too. The mean is
# still measured there: without that timing update ahead of the budgets, the flat session's delays
# came out up to ten times too long.
proc port_reference {clock} {
  set reference [at_mean_arrival $clock]
  if {[info exists ::port_reference($clock)]} {
    set reference [list -clock $clock -reference_pin [get_pins $::port_reference($clock)]]
  }
  return $reference
}
set clk_outside [port_reference clk]
set pclk_outside [port_reference pclk]
set tck_outside [port_reference tck]

# SPINE
set_input_delay {*}$clk_outside -max 3.0 [get_ports rx*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rx*]
set_output_delay {*}$clk_outside -max 3.4 [get_ports tx*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports tx*]

# TELEMETRY
set_input_delay {*}$clk_outside -max 4.0 [get_ports tlm_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports tlm_ready]
set_output_delay {*}$clk_outside -max 4.0 [get_ports {tlm_data* tlm_valid}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {tlm_data* tlm_valid}]

# APB
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$pclk_outside -max [expr {0.5 * $::clock_period(pclk)}] $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max [expr {0.5 * $::clock_period(pclk)}] $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# JTAG
# tdo is launched on the falling edge of tck and taken outside on the next rising edge, so its
# budget counts against the rising edge like the inputs'.
set_input_delay {*}$tck_outside -max [expr {0.3 * $::clock_period(tck)}] [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max [expr {0.3 * $::clock_period(tck)}] [get_ports tdo]
set_output_delay {*}$tck_outside -min 0.0 [get_ports tdo]

# SCAN
# Chains 0 to 11 shift on clk, chain 12 on pclk and chain 13 on tck.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {
  set chain_clock [expr {$chain < 12 ? "clk" : ($chain == 12 ? "pclk" : "tck")}]
  set chain_outside [set ${chain_clock}_outside]
  set_input_delay {*}$chain_outside -max [expr {0.2 * $::clock_period($chain_clock)}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_outside -max [expr {0.2 * $::clock_period($chain_clock)}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# scan_en and test_mode are static during shift and capture. Where no mode holds them, test_mode is
# timed from clk and scan_en from tck, and their paths into other domains take the crossing bounds
# below. From the clk tree's mean arrival (about 4.1 ns) scan_en had under 1 ns left for the 2 mm to
# the tck registers beside the JTAG pins (run top-6). From tck's, its tree into the clk registers
# and the partitions has about 4 ns within the bound.
set_input_delay {*}$tck_outside -max 2.0 [get_ports scan_en]
set_input_delay {*}$tck_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$clk_outside -max 2.0 [get_ports test_mode]
set_input_delay {*}$clk_outside -min 0.0 [get_ports test_mode]

# In the flow alone, where the clocks run at speed, the test controls get five cycles of their
# clock: they change only between tests, and sign-off's modes hold test_mode and time scan_en at the
# shift period. test_mode's paths into pclk and tck registers get five clk cycles in place of the
# crossing bound, since sign-off holds it in every mode.
if {$flow_only} {
  set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]
  set_max_delay [expr {5 * $::clock_period(clk)}] -from [get_ports test_mode] -to [get_clocks {pclk tck}]
}

# CLOCK CROSSINGS
# APB requests and acknowledges cross between pclk and clk through two-flop synchronizers, with
# address, data and response held in registers until the other side has taken them. Each such
# path must arrive within one clk period and has no hold relation.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# BIST start and status cross between tck and clk the same way.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# RESETS
# Each reset is asserted asynchronously and released through its domain's synchronizer, or
# straight from the pin in test mode. The pins are bounded like a crossing, up to the registers'
# asynchronous pins and the partitions' reset pins. Bounded without an end, every load on the reset
# nets was an endpoint, antenna diodes included, so the count followed the routing.
set reset_pins [get_ports {rst_n preset_n trst_n}]
set reset_ends [concat [all_registers -async_pins] [get_pins u_beam*/rst_n]]
set_max_delay 7.5 -ignore_clock_latency -from $reset_pins -to $reset_ends
set_false_path -hold -from $reset_pins -to $reset_ends
