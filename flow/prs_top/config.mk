export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR := $(PROJECT_ROOT)/flow/prs_top
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = prs_top
export DESIGN_NICKNAME = prs_top
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow_top
export NUM_CORES = 8
export OR_SEED = 1

# DESIGN
# The partition is a block here: its RTL stays out and its Liberty gives Yosys the black box.
TOP_RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/prs_top.json)
BEAM_ONLY_FILES := rtl/prs_beam.sv rtl/beam_% rtl/prs_sram_2p_%
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(filter-out $(BEAM_ONLY_FILES),$(TOP_RTL_FILES)))
export SDC_FILE = $(TOP_FLOW_DIR)/prs_top.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# LIBRARIES
# The top holds two single-port SRAMs and four copies of the partition, whose views are written from its
# database into the build folder. The SRAM views come from the kit: the platform's copy of its Liberty
# gives A_DOUT a limit of 6.4e-14 pF, which stops the resizer.
SRAM_1P := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BEAM_VIEWS ?= $(PROJECT_ROOT)/build/flow_top/beam
BEAM_GDS ?= $(PROJECT_ROOT)/build/flow/results/ihp-sg13g2/prs_beam/base_eco3/6_final.gds
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_1P).lef $(BEAM_VIEWS)/prs_beam.lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM_1P).gds \
  $(BEAM_GDS)
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_1P)_slow_1p08V_125C.lib $(BEAM_VIEWS)/prs_beam_slow.lib
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib $(BEAM_VIEWS)/prs_beam_fast.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
# Synthesis maps against the slow corner, where the clock is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# PARASITICS
# Estimates read the slow and fast corners' capacitance as sign-off does.
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/layer_rc.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518

# FLOORPLAN
# Die and core follow from the partition's outline (floorplan_die.tcl). Sizes in um. About 900
# signals between the top and the partitions run along the north strip, under the SRAMs in its middle.
# At 260 um a trial global route (run top-4) kept overflowing there, so the strip is 340 um, and the
# die 2.9:1.
export TOP_EDGE_MARGIN = 40
export TOP_CHANNEL = 40
export TOP_SPINE_BAND_ROWS = 5
export TOP_NORTH_STRIP = 340
export TOP_ROW_HALO = 3.0
# Above each partition's clk pin a column of eight rows, 10 um wide, holds only the trunk's last cells.
export TOP_CLK_CORRIDOR_HALF_WIDTH = 5.0
export TOP_CLK_CORRIDOR_ROWS = 8
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan_die.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export SPINE_PIN_ORDER = $(PROJECT_ROOT)/flow/pin_order/prs_top.txt
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# PLACEMENT
# Scan chains are stitched on the first placement. The north pins are placed after it, beside the
# logic they serve. The logic stays packed around the SRAMs: spread to a density of 0.35 it gave
# 43% more wire, four times the routing overflow and 3 ns worse setup on the read multiplexer.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins_north.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/partition_drivers.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/supplies.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. Timing repair runs after the port budgets are set
# again against the built tree.
# The trunk to the partitions crosses up to 2.4 mm of the north strip, so its buffers stand further
# apart than the partition's. The SRAMs stay on the macro tree with the partitions. The top's registers
# are balanced to the partitions' registers, at the latest clk pin's arrival plus the insertion delay of
# the partition's slow view (clock_balance.tcl), and again on the routed trunk in the repair round.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_8 sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export HOLD_SLACK_MARGIN = 0.08

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# Before global routing, an antenna diode beside each top gate that a partition output drives
# (boundary_diodes.tcl); after it, a diode on every net within ANTENNA_RATIO_MARGIN percent of an antenna
# ratio, in the ECO stages too (global_route_antennas.tcl, antenna_margin.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/global_route_antennas.tcl
export ANTENNA_RATIO_MARGIN = 25
