PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
export FLOW_VARIANT

BEAM_CONFIG := $(CURDIR)/flow/prs_beam/config.mk
BEAM_RESULTS := build/flow/results/ihp-sg13g2/prs_beam/$(FLOW_VARIANT)
BEAM_ECO1_RESULTS := build/flow/results/ihp-sg13g2/prs_beam/$(FLOW_VARIANT)_eco
BEAM_ECO2_RESULTS := build/flow/results/ihp-sg13g2/prs_beam/$(FLOW_VARIANT)_eco2
BEAM_ECO2_OBJECTS := build/flow/objects/ihp-sg13g2/prs_beam/$(FLOW_VARIANT)_eco2
BEAM_ECO_VARIANT := $(FLOW_VARIANT)_eco3
BEAM_ECO_RESULTS := build/flow/results/ihp-sg13g2/prs_beam/$(BEAM_ECO_VARIANT)
export BEAM_GDS := $(CURDIR)/$(BEAM_ECO_RESULTS)/6_final.gds
# -j1: the flow's do- targets of one stage have no order among them, so a parallel make (make -j, or
# make signoff, which runs both levels side by side) must not run them at once.
BEAM_FLOW := $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BEAM_CONFIG)
# The partition's design file lists the top's RTL too, for the bench: synthesis depends on its own files only.
BEAM_RTL := $(filter rtl/prs_pkg.sv rtl/prs_sync.sv rtl/prs_clock_gate.sv rtl/prs_sram_2p_% rtl/beam_% rtl/prs_beam.sv,\
  $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/prs_beam.json"))["files"]))'))
# Each stage reruns when a script that it sources changes.
BEAM_FLOORPLAN_HOOKS := $(addprefix flow/prs_beam/,floorplan.tcl pins.tcl pin_diodes.tcl macros.tcl tapcell.tcl pdn.tcl \
  pin_order.txt) \
  flow/common/scan_replace.tcl flow/common/make_tracks.tcl flow/common/layer_rc.tcl
BEAM_PLACE_HOOKS := flow/prs_beam/scan_stitch.tcl $(addprefix flow/common/,scan_stitch.tcl fastroute.tcl place_repair.tcl supplies.tcl)
BEAM_CTS_HOOKS := $(addprefix flow/common/,post_cts.tcl macro_clock_detach.tcl macro_clock_attach.tcl)
BEAM_ROUTE_HOOKS := $(addprefix flow/common/,global_route_layers.tcl route_reserves.tcl macro_route_blockage.tcl antenna_margin.tcl \
  global_route_antennas.tcl) \
  flow/prs_beam/global_route.tcl flow/prs_beam/pin_diode_nets.tcl flow/prs_beam/input_diodes.tcl

.PHONY: all ci signoff signoff-beam signoff-top handoff beam beam-synth beam-floorplan beam-place beam-cts beam-route beam-routed beam-eco1 beam-eco beam-final \
	beam-pin-order \
	check-flow check-floorplan beam-early beam-image images

all: beam-place check-flow check-floorplan beam-early

ci:
	scripts/ci.sh

# Both levels to GDS from a clean checkout, then sign-off with the release bars (nothing may be open) and
# the project's own checks. It takes hours.
# The partition's sign-off runs beside the top's flow, which waits only for the partition's hand-off.
# The top's sign-off waits for the partition's: it reads the partition's report (build/signoff/prs_beam)
# to take the partition's GDS as signed off in its LVS and levels checks and to add the partition's power,
# and a partition run empties that folder when it starts.
signoff:
	$(MAKE) --no-print-directory -j2 signoff-beam signoff-top
	SIGNOFF_LEVELS_RUN=1 scripts/signoff.sh

signoff-beam: beam-final
	mkdir -p build/signoff
	-signoff run signoff/prs_beam.toml --release >build/signoff/prs_beam.log 2>&1

signoff-top: top-final signoff-beam
	mkdir -p build/signoff
	-signoff run signoff/prs_top.toml --release >build/signoff/prs_top.log 2>&1

# HAND-OFF VIEWS
# GDS, abstracts, timing views, netlists, parasitics, constraints and power reports of both levels, for
# chip integration. The handoff target is in scripts/handoff.mk: it reads the finished flow and sign-off
# results, so run `make signoff` first.

# PARTITION FLOW
# Each stage runs again only when the content of its inputs, its settings or the stage before changes
# (scripts/stage.sh keeps the keys in build/keys), and starts from the database of the stage before.
STAGE := scripts/stage.sh
BEAM_STAGE_FILES := flow/prs_beam/config.mk
beam: beam-final

beam-synth:
	$(STAGE) $@ --inputs "$(or $(VERILOG_FILES),$(BEAM_RTL)) flow/prs_beam/prs_beam.sdc $(BEAM_STAGE_FILES)" \
	  --settings "$(VERILOG_FILES)" --outputs $(BEAM_RESULTS)/1_synth.odb -- \
	  $(BEAM_FLOW) do-yosys-canonicalize do-yosys do-1_synth

beam-floorplan: beam-synth
	$(STAGE) $@ --after "$^" --inputs "$(BEAM_FLOORPLAN_HOOKS)" --outputs $(BEAM_RESULTS)/2_floorplan.odb -- \
	  $(BEAM_FLOW) do-floorplan

beam-place: beam-floorplan
	$(STAGE) $@ --after "$^" --inputs "$(BEAM_PLACE_HOOKS)" --outputs $(BEAM_RESULTS)/3_place.odb -- \
	  $(BEAM_FLOW) do-place

beam-cts: beam-place
	$(STAGE) $@ --after "$^" --inputs "$(BEAM_CTS_HOOKS)" --outputs $(BEAM_RESULTS)/4_cts.odb -- \
	  $(BEAM_FLOW) do-cts

beam-route: beam-cts
	$(STAGE) $@ --after "$^" --inputs "$(BEAM_ROUTE_HOOKS)" --outputs $(BEAM_RESULTS)/5_route.odb -- \
	  $(BEAM_FLOW) do-route

beam-routed: beam-route
	$(STAGE) $@ --after "$^" --outputs "$(BEAM_RESULTS)/6_final.odb $(BEAM_RESULTS)/6_final.gds" -- \
	  $(BEAM_FLOW) do-finish do-gds

# POST-ROUTE REPAIR
# The routed partition is repaired against the kit's extraction in two rounds, each a variant of its own.
# Each round routes every signal net again, which moves slack by up to about 0.15 ns (run beam-9), so the
# second round repairs the first's result with a wider setup margin. A hold margin of 0.15 ns there took
# 973 delay cells (5.3% of the area, run beam-9), so hold keeps the flow's 0.08 ns.
# Clock sinks are held to 0.16 ns of slew at the slow corner, which reads about 1.25 times the typical
# corner's slew on these nets, against the specification's 150 ps there.
ECO_ROUND1 := ECO_CLOCK_SLEW_NS=0.16 ECO_DRIVER_SLEW_NS=0.6 ECO_DESIGN_MARGIN_PCT=10 ECO_SETUP_MARGIN_NS=0.05 \
  ECO_HOLD_MARGIN_NS=0.08
ECO_ROUND2 := ECO_CLOCK_SLEW_NS=0.16 ECO_DRIVER_SLEW_NS=0.6 ECO_DESIGN_MARGIN_PCT=30 ECO_SETUP_MARGIN_NS=0.2 \
  ECO_HOLD_MARGIN_NS=0.08
ECO_RUN := RUN_SCRIPT=$(CURDIR)/flow/common/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco run

beam-eco1: beam-routed
	$(STAGE) $@ --after "$^" --inputs flow/common/eco_repair.tcl --settings "$(ECO_ROUND1)" \
	  --outputs "$(BEAM_ECO1_RESULTS)/6_1_fill.odb $(BEAM_ECO1_RESULTS)/6_final.odb" -- \
	  sh -c '$(BEAM_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco ECO_SOURCE_DB=$(abspath $(BEAM_RESULTS))/6_final.odb \
	    $(ECO_ROUND1) $(ECO_RUN) && $(BEAM_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco do-6_report'

# After the second round's repair the scan-enable tree is sized up until scan_en reaches every scan flop
# and clock gate within 2.2 ns of the partition's pin, setup included, clock latency aside: the top
# reaches the pin 5.05 ns after the edge, under the crossing bound of 7.5 ns (flat timing of run top-9).
# Ahead of the repair (run beam-12), the repair's own fanout buffers put buf_1 cells back on the tree.
BEAM_ECO_ROUND2 := $(ECO_ROUND2) ECO_POST_REPAIR_TCL=$(CURDIR)/flow/prs_beam/scan_enable.tcl ECO_SCAN_ENABLE_NS=2.2

beam-eco: beam-eco1
	$(STAGE) $@ --after "$^" --inputs "flow/common/eco_repair.tcl flow/prs_beam/scan_enable.tcl" \
	  --settings "$(BEAM_ECO_ROUND2)" \
	  --outputs "$(BEAM_ECO2_RESULTS)/6_1_fill.odb $(BEAM_ECO2_RESULTS)/6_final.odb" -- \
	  sh -c '$(BEAM_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco2 ECO_SOURCE_DB=$(abspath $(BEAM_ECO1_RESULTS))/6_final.odb \
	    $(BEAM_ECO_ROUND2) $(ECO_RUN) && $(BEAM_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco2 do-6_report'

# TARGETED REPAIR
# A third round edits only what the second round's extraction still shows over a limit, and routes only
# the nets it changes, so the rest of the layout and its slack stay as they were: SRAM pins over their
# slew or load limit get a driver beside the pin, drivers over their load limit a buffer amid the far
# loads (eco_patch.tcl). Setup and hold are repaired with 0.05 ns of margin: at 0.02 ns the round
# reached +0.004 ns at its own extraction and sign-off read -0.028 ns (run beam-10, a nor2_1 on 62 fF
# into a clock gate). Its 6_final is the partition's hand-off.
ECO_PATCH := ECO_SETUP_MARGIN_NS=0.05 ECO_HOLD_MARGIN_NS=0.05 ECO_DRIVER_SLEW_NS=0.6

beam-final: beam-eco
	$(STAGE) $@ --after "$^" --inputs "flow/common/eco_patch.tcl flow/common/route_opens.tcl scripts/spef_opens.py" --settings "$(ECO_PATCH)" \
	  --outputs "$(BEAM_ECO_RESULTS)/6_final.odb $(BEAM_ECO_RESULTS)/6_final.gds $(BEAM_ECO_RESULTS)/6_final.sdc" -- \
	  sh -c '$(BEAM_FLOW) FLOW_VARIANT=$(BEAM_ECO_VARIANT) ECO_SOURCE_DB=$(abspath $(BEAM_ECO2_RESULTS))/6_final.odb \
	    ECO_SOURCE_SPEF=$(CURDIR)/$(BEAM_ECO2_OBJECTS)/6_1_fill $(ECO_PATCH) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco_patch.tcl RUN_LOG_NAME_STEM=6_0_eco run \
	  && $(BEAM_FLOW) FLOW_VARIANT=$(BEAM_ECO_VARIANT) do-6_report do-gds \
	  && cp $(BEAM_ECO_RESULTS)/6_1_fill.sdc $(BEAM_ECO_RESULTS)/6_final.sdc'

beam-pin-order:
	$(PYTHON) flow/common/pin_order.py doc/interface.rst 'Partition ``prs_beam`` ports' --centre clk \
	  >flow/prs_beam/pin_order.txt.new
	mv flow/prs_beam/pin_order.txt.new flow/prs_beam/pin_order.txt

beam-image: beam-place
	echo 'read_db $(BEAM_RESULTS)/3_place.odb; write_def build/flow/prs_beam_placed.def' >build/flow/write_def.tcl
	$(OPENROAD) -no_init -exit build/flow/write_def.tcl
	$${PYTHON_EXE:-python3} scripts/layout_image.py build/flow/prs_beam_placed.def build/flow/prs_beam_placed.png \
	  $(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)

# ROUTED PICTURES
# The pictures in runs/images and the README's small copy come from the final layouts (ImageMagick's
# convert for the copy).
images:
	mkdir -p build/images
	IMAGE_DB=$(BEAM_ECO_RESULTS)/6_final.odb IMAGE_OUT=build/images/prs_beam_routed.png IMAGE_WIDTH=1400 IMAGE_NETS=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -gui flow/common/image.tcl
	IMAGE_DB=$(TOP_FINAL_RESULTS)/6_final.odb IMAGE_OUT=build/images/prs_top_routed.png IMAGE_NETS=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -gui flow/common/image.tcl
	IMAGE_DB=$(TOP_FINAL_RESULTS)/6_final.odb IMAGE_OUT=build/images/prs_top_clk_drop.png IMAGE_NETS=1 IMAGE_WIDTH=900 \
	  IMAGE_PIN=u_beam1/clk QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -gui flow/common/image.tcl
	convert build/images/prs_top_routed.png -resize 1000x -colors 64 build/images/prs_top_small.png
	for image in prs_beam_routed prs_top_routed prs_top_clk_drop; do convert build/images/$$image.png -colors 64 build/images/$$image.png; done

# CHECKS
flow_setting = $(shell $(BEAM_FLOW) print-$(1) | sed -n 's/^$(1): //p')

check-flow: beam-place
	for mode in flow func shift bist; do \
	  SIGNOFF_MODE=$$mode CHECK_ODB=$(BEAM_RESULTS)/3_place.odb CHECK_SDC=flow/prs_beam/prs_beam.sdc \
	  PLATFORM_DIR="$(call flow_setting,PLATFORM_DIR)" SLOW_LIB_FILES="$(call flow_setting,SLOW_LIB_FILES)" \
	   FAST_LIB_FILES="$(call flow_setting,FAST_LIB_FILES)" \
	    $(OPENROAD) -no_init -exit scripts/check_flow.tcl || exit 1; \
	done

check-floorplan: beam-place
	CHECK_ODB=$(BEAM_RESULTS)/3_place.odb CHECK_PIN_ORDER=flow/prs_beam/pin_order.txt \
	MAX_ROUTING_LAYER="$(call flow_setting,MAX_ROUTING_LAYER)" \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

beam-early: beam-place
	signoff run signoff/prs_beam.toml --early $(BEAM_RESULTS)/3_place.odb --out build/flow/early

-include flow/prs_top/targets.mk

# PROJECT CHECKS ON THE FINAL LAYOUTS
-include $(sort $(wildcard scripts/*.mk))
