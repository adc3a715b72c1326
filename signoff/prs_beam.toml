include = "signoff/prs_beam.limits.toml"
design = "designs/prs_beam.json"

[files]
synth = "build/flow/results/ihp-sg13g2/prs_beam/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/prs_beam/base_eco3/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/prs_beam/base_eco3/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The bench tests the partition where it stands in the top, whose SRAMs need their model too.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORT BUDGETS
# The top's spine budgets (3.0 ns in, 3.4 ns out) plus at most 0.6 ns for its port buffers and route.
[[timing.port]]
name = "in_*"
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "out_*"
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "plan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rpt_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "evt_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Static test controls, held by case analysis in every mode: the whole period.
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"

# One SDC serves every mode: it reads the mode that sign-off names and sets the clock and case analysis.
[[mode]]
name = "func"
sdc = ["flow/prs_beam/prs_beam.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/prs_beam/prs_beam.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/prs_beam/prs_beam.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops on the floorplan and are stitched into 8 chains after a first placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["rpt_data[30]", "rpt_data[31]"]
reason = "the report's two top bits carry the beam number, which the top writes; the partition drives them low"

# COVERAGE
[[coverage.exclude]]
module = "beam_bist_collar"
text = ["read_3 & mismatch"]
reason = "a fail bit is set only by read data that differs from the March background, which takes a faulty SRAM, and the SRAM models have no fault"
