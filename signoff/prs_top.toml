include = "signoff/prs_top.limits.toml"
design = "designs/prs_top.json"
patience = 3

[files]
synth = "build/flow_top/results/ihp-sg13g2/prs_top/base/1_2_yosys.v"
odb = "build/flow_top/results/ihp-sg13g2/prs_top/base_eco3/6_final.odb"
gds = "build/flow_top/results/ihp-sg13g2/prs_top/base_eco3/6_final.gds"

# MACROS
# The partition's views are the ones the top was built with: its abstract and one Liberty view a
# corner, written from its database into the top's build folder.
[[macro]]
name = "prs_beam"
lef = "build/flow_top/beam/prs_beam.lef"
gds = "build/flow/results/ihp-sg13g2/prs_beam/base_eco3/6_final.gds"
lib = { slow = "build/flow_top/beam/prs_beam_slow.lib", typical = "build/flow_top/beam/prs_beam_typ.lib", fast = "build/flow_top/beam/prs_beam_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/prs_top/func.sdc", "flow/prs_top/prs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/prs_top/shift.sdc", "flow/prs_top/prs_top.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/prs_top/bist.sdc", "flow/prs_top/prs_top.sdc"]

# PORT BUDGETS
# The specification's budgets bind in func and bist. Shift keeps them, and the test and JTAG ports
# take the shares of their own clocks that the SDC gives them.
[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tx*"
modes = ["shift"]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tlm_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tms"
input_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdi"
input_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdo"
output_pct = [0.0, 30.0]
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 20.0]
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops at the floorplan and chains 8 to 13 are stitched on the first placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_cfg.acknowledge"]
reason = "APB request level into clk and its acknowledge back into pclk, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_addr*", "u_apb.access_write", "u_apb.access_wdata*"]
reason = "the access is held in pclk registers while the request is high, and the clk side reads it only after the synchronized request. The registers have no reset and load only on an access accepted outside preset_n, so a preset_n that clears the request leaves them unchanged while the clk side may still see it. The request rises one pclk after they load, so a preset_n asserted at the loading edge leaves no request over them"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.response_rdata*", "u_cfg.response_error"]
reason = "the response is held in clk registers without reset while the acknowledge is high, and rst_n leaves them unchanged. The pclk side loads it on the synchronized acknowledge, before apb_ready rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start", "u_mbist.started", "u_mbist.done"]
reason = "BIST start bit into clk, and started and done back into tck, two flops each. A run's start and end each move only one of started and done, and the TAP decodes running and done from both after one more common stage. rst_n after a run clears both at once, and the TAP shows running only while started is 1 both at its synchronizer and one stage later, so the one edge at which the two synchronizers can disagree shows no running"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.result*"]
reason = "the BIST result is held in clk registers without reset while done is high, and tck takes it once on the synchronized done, so a rst_n that clears done while tck may still see it leaves the result unchanged"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test controls, set before a test and held through it"

[[crossing]]
scheme = "other"
from = ["rst_n", "preset_n", "trst_n"]
modes = ["shift"]
reason = "in test mode each reset pin drives its domain directly, past the synchronizer, so a shifted 0 never resets it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n", "trst_n"]
modes = ["func", "bist"]
reason = "each reset is asserted at once and released through a two-flop synchronizer of its own domain. rst_n also has one in pclk, and apb_ready is the one register that samples it. The request falls and the response loads at the completing edge without reading it, so an APB access ends once whichever value apb_ready takes as rst_n falls. It completes, or it stays on the bus, is taken again once the acknowledge is seen low and is performed after the sweep"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32-bit words, so the byte address's two low bits select nothing"

# COVERAGE
[[coverage.exclude]]
module = "beam_bist_collar"
text = ["read_3 & mismatch"]
reason = "a fail bit is set only by read data that differs from the March background, which takes a faulty SRAM, and the SRAM models have no fault"

[[coverage.exclude]]
module = "top_mbist"
text = ["plan_word != {64{data_captured}}", "log_word != {64{data_captured}}"]
reason = "the plan and log fail bits are set only by read data that differs from the March background, which takes a faulty SRAM, and the SRAM models have no fault"

[[coverage.exclude]]
module = "top_mbist"
text = ["default: begin"]
reason = "the state register holds five codes in three bits, and no transition leads to the other three"
