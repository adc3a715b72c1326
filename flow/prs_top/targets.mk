TOP_CONFIG := $(CURDIR)/flow/prs_top/config.mk
TOP_WORK := build/flow_top
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/prs_top/$(FLOW_VARIANT)
TOP_ECO_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/prs_top/$(FLOW_VARIANT)_eco
TOP_ECO_OBJECTS := $(TOP_WORK)/objects/ihp-sg13g2/prs_top/$(FLOW_VARIANT)_eco
TOP_PATCH_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/prs_top/$(FLOW_VARIANT)_eco2
TOP_TRUNK_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/prs_top/$(FLOW_VARIANT)_eco3
TOP_TAPS_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/prs_top/$(FLOW_VARIANT)_eco4
TOP_BIST_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/prs_top/$(FLOW_VARIANT)_eco5
TOP_FINAL_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/prs_top/$(FLOW_VARIANT)_eco6
TOP_PATCH_OBJECTS := $(TOP_WORK)/objects/ihp-sg13g2/prs_top/$(FLOW_VARIANT)_eco2
TOP_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG)
TOP_RTL := $(filter-out rtl/prs_beam.sv rtl/beam_% rtl/prs_sram_2p_%,\
  $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/prs_top.json"))["files"]))'))
# Each stage reruns when a script that it sources changes.
TOP_FLOORPLAN_HOOKS := $(addprefix flow/prs_top/,floorplan_die.tcl floorplan.tcl pins.tcl tapcell.tcl pdn.tcl) \
  flow/common/scan_replace.tcl flow/common/make_tracks.tcl flow/common/layer_rc.tcl flow/pin_order/prs_top.txt
TOP_PLACE_HOOKS := flow/prs_top/scan_stitch.tcl flow/prs_top/pins_north.tcl \
  $(addprefix flow/common/,scan_stitch.tcl fastroute.tcl supplies.tcl)
TOP_CTS_HOOKS := flow/prs_top/clock_trunk.tcl flow/common/post_cts.tcl
TOP_ROUTE_HOOKS := $(addprefix flow/common/,global_route_layers.tcl route_reserves.tcl macro_route_blockage.tcl)
TOP_SDC := $(wildcard flow/prs_top/*.sdc)

.PHONY: top top-beam-views top-synth top-floorplan top-place top-cts top-route top-routed top-eco top-final top-pin-order top-image top-early

top: top-place top-image top-early

# PARTITION VIEWS
# The top reads the partition as a LEF abstract and one Liberty view a corner, written on request from
# its latest database (make top-beam-views), never rebuilding the partition itself. Each view is written
# in a session of its own, since with several corners loaded every view gets the slow corner's
# clock-to-output.
TOP_BEAM_RESULTS := $(BEAM_ECO_RESULTS)
# The latest database of the partition that exists, unless named: the repaired partition, then its
# tree, placement and floorplan. BEAM_VIEW_DBS=$(BEAM_RESULTS)/4_cts.odb lets the top start on the
# partition's built tree while the partition routes.
BEAM_VIEW_DBS ?= $(BEAM_ECO_RESULTS)/6_final.odb $(foreach stage,4_cts 3_place 2_floorplan,$(BEAM_RESULTS)/$(stage).odb)
TOP_BEAM_VIEWS := $(TOP_WORK)/beam/prs_beam.lef $(foreach corner,slow fast typ,$(TOP_WORK)/beam/prs_beam_$(corner).lib)

top-beam-views:
	db=$$(for db in $(BEAM_VIEW_DBS); do test -f $$db && echo $$db; done | head -1); \
	test -n "$$db" || { echo "no prs_beam database among $(BEAM_VIEW_DBS)"; exit 1; }; \
	spef=$$(case $$db in *6_final.odb) echo $${db%.odb}.spef;; esac); \
	tree=$$(case $$db in *6_final.odb|*4_cts.odb) echo 1;; *) echo 0;; esac); \
	mkdir -p $(TOP_WORK)/beam; \
	for corner in slow fast typ; do \
	  BEAM_DB=$$db BEAM_SPEF=$$spef BEAM_TREE=$$tree BEAM_SDC=flow/prs_beam/prs_beam.sdc VIEW_CORNER=$$corner VIEW_DIR=$(TOP_WORK)/beam \
	    $(OPENROAD) -no_init -exit flow/prs_top/beam_views.tcl >$(TOP_WORK)/beam/views_$$corner.log 2>&1 || exit 1; \
	done

$(TOP_BEAM_VIEWS):
	$(MAKE) --no-print-directory top-beam-views

# TOP FLOW
top-synth: $(TOP_RESULTS)/1_synth.odb
$(TOP_RESULTS)/1_synth.odb: $(TOP_RTL) $(TOP_SDC) flow/prs_top/config.mk $(TOP_BEAM_VIEWS)
	$(TOP_FLOW) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_HOOKS)
	$(TOP_FLOW) do-floorplan

top-place: $(TOP_RESULTS)/3_place.odb
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_HOOKS)
	$(TOP_FLOW) do-place

top-cts: $(TOP_RESULTS)/4_cts.odb
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_HOOKS)
	$(TOP_FLOW) do-cts

top-route: $(TOP_RESULTS)/5_route.odb
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_ROUTE_HOOKS)
	$(TOP_FLOW) do-route

top-routed: $(TOP_RESULTS)/6_final.odb
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_BEAM_RESULTS)/6_final.gds
	$(TOP_FLOW) do-finish do-gds

# POST-ROUTE REPAIR
# The same repair as the partition's, in a variant of its own whose 6_final is the top's hand-off.
top-eco: $(TOP_ECO_RESULTS)/6_1_fill.odb
$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb flow/common/eco_repair.tcl
	$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco ECO_SOURCE_DB=$(abspath $<) $(ECO_ROUND2) $(ECO_RUN)

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco do-6_report

# TARGETED REPAIR
# The repaired top takes the final partition's abstract, whose obstructions moved by 0.48 um from those
# of the partition it was routed on (run top-7). Loads over their limits, setup within 0.05 ns and hold
# within 0.05 ns are repaired, and only the nets that change are routed again. Its 6_final is the top's
# hand-off.
TOP_PATCH := ECO_SOURCE_DB=$(CURDIR)/$(TOP_ECO_RESULTS)/6_final.odb ECO_ABSTRACTS=$(CURDIR)/$(TOP_WORK)/beam/prs_beam.lef \
  ECO_SOURCE_SPEF=$(CURDIR)/$(TOP_ECO_OBJECTS)/6_1_fill \
  ECO_SETUP_MARGIN_NS=0.05 ECO_HOLD_MARGIN_NS=0.05 \
  RUN_SCRIPT=$(CURDIR)/flow/common/eco_patch.tcl RUN_LOG_NAME_STEM=6_0_eco run
$(TOP_PATCH_RESULTS)/6_1_fill.odb: $(TOP_ECO_RESULTS)/6_final.odb flow/common/eco_patch.tcl $(TOP_BEAM_VIEWS)
	$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco2 $(TOP_PATCH)

$(TOP_PATCH_RESULTS)/6_final.odb: $(TOP_PATCH_RESULTS)/6_1_fill.odb
	$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco2 do-6_report

# TRUNK ROUTE REPAIR
# The targeted repair's router passes redrew parts of the clock trunk, whose nets have a non-default
# rule, and left clknet_leaf_9_clk open between (1457.28, 1374.24) and (1457.28, 1376.34), at its drop
# to delaybuf_53_clk: sign-off's parasitics and LVS checks found it. Routing that net alone again left
# delaynet_21_clk open the same way. Every trunk net is therefore routed again, in one pass, from its
# global route.
$(TOP_TRUNK_RESULTS)/6_1_fill.odb: $(TOP_PATCH_RESULTS)/6_final.odb flow/common/eco_reroute.tcl
	$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco3 ECO_SOURCE_DB=$(abspath $<) ECO_REROUTE_RULE=clock_trunk \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco_reroute.tcl RUN_LOG_NAME_STEM=6_0_eco run

$(TOP_TRUNK_RESULTS)/6_final.odb: $(TOP_TRUNK_RESULTS)/6_1_fill.odb $(TOP_BEAM_RESULTS)/6_final.gds
	$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco3 do-6_report
	cp $(TOP_TRUNK_RESULTS)/6_1_fill.sdc $(TOP_TRUNK_RESULTS)/6_final.sdc

# NORTH SUPPLY TAPS
# The floorplan's grid left the three north VSS taps 11.2 um inside the die, where sign-off's drop
# analysis found no node and fed VSS from the east and west taps alone (run top-7). A metal-only stage
# cuts the topmost VDD strap beside each channel's VSS bus, runs that bus's TopMetal2 to the north edge
# and moves the taps there (flow/prs_top/north_taps.tcl).
$(TOP_TAPS_RESULTS)/6_1_fill.odb: $(TOP_TRUNK_RESULTS)/6_final.odb flow/prs_top/north_taps.tcl
	$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco4 ECO_SOURCE_DB=$(abspath $<) \
	  RUN_SCRIPT=$(CURDIR)/flow/prs_top/north_taps.tcl RUN_LOG_NAME_STEM=6_0_eco run

$(TOP_TAPS_RESULTS)/6_final.odb: $(TOP_TAPS_RESULTS)/6_1_fill.odb $(TOP_BEAM_RESULTS)/6_final.gds
	$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco4 do-6_report do-gds
	cp $(TOP_TAPS_RESULTS)/6_1_fill.sdc $(TOP_TAPS_RESULTS)/6_final.sdc

# BIST DATA DRIVER
# Flat timing of both levels (make flat-sta) read -0.045 ns of setup at slow from u_mbist.bist_data into
# beam 0's BIST collar, which the partition's Liberty view passes: place4872, a buf_2, drives the
# 0.54 pF net to all four partitions' bist_data pins. As a buf_4 the path gains 0.6 ns, and a
# buf_8 or buf_16 would load u_mbist.bist_data's other paths more (the same flat session with the cell
# replaced). The targeted repair stage makes only that change: its margins are 0, so repair_timing acts
# only on a violation of the top's own timing. It reads round 2's parasitics, whose wires differ from this
# layout's only on the trunk nets and the supplies.
$(TOP_BIST_RESULTS)/6_1_fill.odb: $(TOP_TAPS_RESULTS)/6_final.odb flow/common/eco_patch.tcl
	$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco5 ECO_SOURCE_DB=$(abspath $<) \
	  ECO_SOURCE_SPEF=$(CURDIR)/$(TOP_PATCH_OBJECTS)/6_1_fill ECO_RESIZE="place4872 sg13g2_buf_4" \
	  ECO_SETUP_MARGIN_NS=0 ECO_HOLD_MARGIN_NS=0 \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco_patch.tcl RUN_LOG_NAME_STEM=6_0_eco run

$(TOP_BIST_RESULTS)/6_final.odb: $(TOP_BIST_RESULTS)/6_1_fill.odb $(TOP_BEAM_RESULTS)/6_final.gds
	$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco5 do-6_report
	cp $(TOP_BIST_RESULTS)/6_1_fill.sdc $(TOP_BIST_RESULTS)/6_final.sdc

# TRUNK ROUTED AGAIN AFTER THE DRIVER
# The resize's router passes redrew the trunk's drops onto the four partitions' clk pins at the rule's
# double width, which shorts into each partition's Metal2 obstruction beside the pin (sign-off's
# routing check, run top-7 bist). Every trunk net is routed again in one pass, as after round 2, which
# tapers those drops to the pins. Its 6_final is the top's hand-off.
$(TOP_FINAL_RESULTS)/6_1_fill.odb: $(TOP_BIST_RESULTS)/6_final.odb flow/common/eco_reroute.tcl
	$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco6 ECO_SOURCE_DB=$(abspath $<) ECO_REROUTE_RULE=clock_trunk \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco_reroute.tcl RUN_LOG_NAME_STEM=6_0_eco run

top-final: $(TOP_FINAL_RESULTS)/6_final.odb
$(TOP_FINAL_RESULTS)/6_final.odb: $(TOP_FINAL_RESULTS)/6_1_fill.odb $(TOP_BEAM_RESULTS)/6_final.gds
	$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco6 do-6_report do-gds
	cp $(TOP_FINAL_RESULTS)/6_1_fill.sdc $(TOP_FINAL_RESULTS)/6_final.sdc

top-pin-order:
	$(PYTHON) flow/pin_order/spine_order.py rtl/prs_top.sv flow/pin_order/prs_top.txt

top-image: $(TOP_RESULTS)/3_place.odb
	IMAGE_DB=$< IMAGE_OUT=$(TOP_WORK)/prs_top_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit -gui flow/prs_top/image.tcl

# EARLY SIGN-OFF
top-early: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/prs_top.toml --early $< --out $(TOP_WORK)/early
