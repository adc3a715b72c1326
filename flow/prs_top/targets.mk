TOP_CONFIG := $(CURDIR)/flow/prs_top/config.mk
TOP_WORK := build/flow_top
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/prs_top/$(FLOW_VARIANT)
TOP_ECO_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/prs_top/$(FLOW_VARIANT)_eco
TOP_ECO_OBJECTS := $(TOP_WORK)/objects/ihp-sg13g2/prs_top/$(FLOW_VARIANT)_eco
TOP_PATCH_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/prs_top/$(FLOW_VARIANT)_eco2
TOP_FINAL_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/prs_top/$(FLOW_VARIANT)_eco3
# -j1: the flow's do- targets of one stage have no order among them, so a parallel make (make -j, or
# make signoff, which runs both levels side by side) must not run them at once.
TOP_FLOW := $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG)
TOP_RTL := $(filter-out rtl/prs_beam.sv rtl/beam_% rtl/prs_sram_2p_%,\
  $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/prs_top.json"))["files"]))'))
# Each stage reruns when a script that it sources changes.
TOP_FLOORPLAN_HOOKS := $(addprefix flow/prs_top/,floorplan_die.tcl floorplan.tcl pins.tcl tapcell.tcl pdn.tcl) \
  flow/common/scan_replace.tcl flow/common/make_tracks.tcl flow/common/layer_rc.tcl flow/pin_order/prs_top.txt
TOP_PLACE_HOOKS := flow/prs_top/scan_stitch.tcl flow/prs_top/pins_north.tcl flow/prs_top/partition_drivers.tcl \
  $(addprefix flow/common/,scan_stitch.tcl fastroute.tcl supplies.tcl)
TOP_CTS_HOOKS := $(addprefix flow/prs_top/,clock_trunk.tcl clock_balance.tcl trunk_rule.tcl) flow/common/post_cts.tcl
TOP_ROUTE_HOOKS := $(addprefix flow/common/,global_route_layers.tcl route_reserves.tcl macro_route_blockage.tcl)
TOP_SDC := $(wildcard flow/prs_top/*.sdc)
TOP_ROUTE_HOOKS += flow/prs_top/global_route.tcl flow/prs_top/boundary_diodes.tcl flow/common/antenna_margin.tcl flow/common/global_route_antennas.tcl

.PHONY: top top-beam-views top-synth top-floorplan top-place top-cts top-route top-routed top-eco top-patch top-final top-pin-order top-image top-early

top: top-place top-image top-early

# PARTITION VIEWS
# The top reads the partition as a LEF abstract and one Liberty view a corner, written from the database
# of the partition stage that BEAM_VIEW_STAGE names: its hand-off (beam-final) unless the top is to start
# early, as CI does on the partition's placement (BEAM_VIEW_STAGE=beam-place). Each view is
# written in a session of its own, since with several corners loaded every view gets the slow corner's
# clock-to-output, and a second session adds the derate to its input constraints (beam_views.tcl).
# The abstract then gets each signal pin's antenna gate and diffusion area from the partition's layout
# (beam_lef_antenna.py), so that the top's antenna repair and sign-off see the gates and diodes behind
# the pins.
BEAM_VIEW_STAGE ?= beam-final
BEAM_VIEW_DB := $(or $(word 2,$(subst :, ,$(filter $(BEAM_VIEW_STAGE):%,\
  beam-final:$(BEAM_ECO_RESULTS)/6_final.odb beam-routed:$(BEAM_RESULTS)/6_final.odb beam-cts:$(BEAM_RESULTS)/4_cts.odb \
  beam-place:$(BEAM_RESULTS)/3_place.odb beam-floorplan:$(BEAM_RESULTS)/2_floorplan.odb))),\
  $(error BEAM_VIEW_STAGE $(BEAM_VIEW_STAGE) is not beam-final, beam-routed, beam-cts, beam-place or beam-floorplan))
# From the routed partition on, the annotation stops on a signal input without a diode on its port's
# net, except the clock input, whose trunk arrives at double width from a buffer at the partition's edge
# (flow/prs_beam/pin_diodes.tcl). Earlier stages have the diodes behind the port buffers.
BEAM_VIEW_DIODES := $(if $(filter beam-final beam-routed,$(BEAM_VIEW_STAGE)),1,0)
TOP_BEAM_VIEWS := $(TOP_WORK)/beam/prs_beam.lef $(foreach corner,slow fast typ,$(TOP_WORK)/beam/prs_beam_$(corner).lib)

top-beam-views: $(BEAM_VIEW_STAGE)
	$(STAGE) $@ --after "$^" --inputs "flow/prs_top/beam_views.tcl flow/prs_top/beam_view_derate.tcl \
	  flow/prs_top/beam_lef_antenna.py flow/prs_beam/prs_beam.sdc" \
	  --settings "$(BEAM_VIEW_STAGE) $(BEAM_VIEW_DIODES)" --outputs "$(TOP_BEAM_VIEWS)" -- sh -c '\
	  db=$(BEAM_VIEW_DB); \
	  spef=$$(case $$db in *6_final.odb) echo $${db%.odb}.spef;; esac); \
	  tree=$$(case $$db in *6_final.odb|*4_cts.odb) echo 1;; *) echo 0;; esac); \
	  mkdir -p $(TOP_WORK)/beam; \
	  for corner in slow fast typ; do \
	    for pass in 0 1; do \
	      VIEW_DERATE=$$pass BEAM_DB=$$db BEAM_SPEF=$$spef BEAM_TREE=$$tree BEAM_SDC=flow/prs_beam/prs_beam.sdc \
	        VIEW_CORNER=$$corner VIEW_DIR=$(TOP_WORK)/beam $(OPENROAD) -no_init -exit flow/prs_top/beam_views.tcl \
	        >$(TOP_WORK)/beam/views_$${corner}_$$pass.log 2>&1 || exit 1; \
	    done; \
	    grep "^derate:" $(TOP_WORK)/beam/views_$${corner}_1.log || exit 1; \
	  done; \
	  ANTENNA_REQUIRE_DIODES=$(BEAM_VIEW_DIODES) ANTENNA_UNPROTECTED_INPUTS=clk \
	  ANTENNA_DB=$$db ANTENNA_LEF_IN=$(TOP_WORK)/beam/prs_beam_abstract.lef ANTENNA_LEF_OUT=$(TOP_WORK)/beam/prs_beam.lef \
	    $(OPENROAD) -python -exit flow/prs_top/beam_lef_antenna.py >$(TOP_WORK)/beam/lef_antenna.log 2>&1 \
	    || { tail -1 $(TOP_WORK)/beam/lef_antenna.log; exit 1; }; \
	  tail -1 $(TOP_WORK)/beam/lef_antenna.log'

# TOP FLOW
top-synth: top-beam-views
	$(STAGE) $@ --after "$^" --inputs "$(TOP_RTL) $(TOP_SDC) flow/prs_top/config.mk" \
	  --outputs $(TOP_RESULTS)/1_synth.odb -- $(TOP_FLOW) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(STAGE) $@ --after "$^" --inputs "$(TOP_FLOORPLAN_HOOKS)" --outputs $(TOP_RESULTS)/2_floorplan.odb -- \
	  $(TOP_FLOW) do-floorplan

top-place: top-floorplan
	$(STAGE) $@ --after "$^" --inputs "$(TOP_PLACE_HOOKS)" --outputs $(TOP_RESULTS)/3_place.odb -- \
	  $(TOP_FLOW) do-place

top-cts: top-place
	$(STAGE) $@ --after "$^" --inputs "$(TOP_CTS_HOOKS)" --outputs $(TOP_RESULTS)/4_cts.odb -- \
	  $(TOP_FLOW) do-cts

top-route: top-cts
	$(STAGE) $@ --after "$^" --inputs "$(TOP_ROUTE_HOOKS)" $(TOP_ROUTE_SETTINGS) --outputs $(TOP_RESULTS)/5_route.odb -- \
	  $(TOP_FLOW) $(TOP_ROUTE_FLOW_ARGS) do-route

# The GDS takes the partition's GDS in, the hand-off's unless a trial names an earlier stage
# (BEAM_GDS_STAGE=beam-routed with BEAM_GDS set to its GDS).
BEAM_GDS_STAGE ?= beam-final

top-routed: top-route $(BEAM_GDS_STAGE)
	$(STAGE) $@ --after "$^" --settings "$(BEAM_GDS)" --outputs "$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds" -- \
	  $(TOP_FLOW) do-finish do-gds

# POST-ROUTE REPAIR
# One round as the partition's second, on the extraction of the routed top. Ahead of the repair the
# clock balance is corrected on that extraction (eco_balance.tcl), and every signal net, the trunk's
# too, is routed again after it. The trunk is routed first and alone, and widened while no signal
# wire stands beside it (trunk_first.tcl), so the other nets are routed clear of its full width.
TOP_ECO := $(ECO_ROUND2) ECO_PRE_REPAIR_TCL=$(CURDIR)/flow/prs_top/eco_balance.tcl \
  ECO_PRE_ROUTE_TCL=$(CURDIR)/flow/prs_top/trunk_first.tcl

top-eco: top-routed
	$(STAGE) $@ --after "$^" --inputs "flow/common/eco_repair.tcl flow/prs_top/eco_balance.tcl \
	  flow/prs_top/clock_balance.tcl flow/prs_top/trunk_rule.tcl flow/prs_top/trunk_first.tcl \
	  flow/prs_top/trunk_widen.tcl" --settings "$(TOP_ECO)" \
	  --outputs "$(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_final.odb" -- \
	  sh -c '$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco ECO_SOURCE_DB=$(abspath $(TOP_RESULTS))/6_final.odb \
	    $(TOP_ECO) $(ECO_RUN) && $(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco do-6_report'

# TARGETED REPAIR
# Loads within 3% of their limits, setup within 0.05 ns and hold within 0.05 ns are repaired, and only
# the nets that change are routed again, so the trunk keeps its wires.
TOP_PATCH := ECO_SETUP_MARGIN_NS=0.05 ECO_HOLD_MARGIN_NS=0.05 ECO_DRIVER_SLEW_NS=0.6 ECO_CAP_MARGIN_PCT=3

top-patch: top-eco
	$(STAGE) $@ --after "$^" --inputs "flow/common/eco_patch.tcl flow/common/route_opens.tcl scripts/spef_opens.py" --settings "$(TOP_PATCH)" \
	  --outputs "$(TOP_PATCH_RESULTS)/6_final.odb" -- \
	  sh -c '$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco2 ECO_SOURCE_DB=$(abspath $(TOP_ECO_RESULTS))/6_final.odb \
	    ECO_SOURCE_SPEF=$(CURDIR)/$(TOP_ECO_OBJECTS)/6_1_fill $(TOP_PATCH) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco_patch.tcl RUN_LOG_NAME_STEM=6_0_eco run \
	  && $(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco2 do-6_report'

# TRUNK AT FULL WIDTH
# The router writes the trunk paths that it kept back at the default width, and tapers any that it
# routes again where they reach a pin. A metal-only stage writes each trunk wire again with the rule on
# every such path whose widened segments keep the spacing to all other shapes (trunk_widen.tcl), and
# routes nothing. Its 6_final is the top's hand-off.
# A notch that widened legs of one trunk net would leave between them is filled with the net's metal
# where the fill keeps its spacing to every other net (run top-13's trial: the 8 notches of clk's pin
# access filled, sign-off's DRC and routing clean). Routing the blocking signal nets again stays off:
# the router then changes trunk nets as well (runs top-8 and top-13, FLW-0989).
TOP_WIDEN := TRUNK_REROUTE_BLOCKERS=0 TRUNK_FILL_NOTCHES=1

top-final: top-patch
	$(STAGE) $@ --after "$^" --inputs flow/prs_top/trunk_widen.tcl --settings "$(TOP_WIDEN)" \
	  --outputs "$(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_FINAL_RESULTS)/6_final.sdc" -- \
	  sh -c '$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco3 ECO_SOURCE_DB=$(abspath $(TOP_PATCH_RESULTS))/6_final.odb \
	    $(TOP_WIDEN) RUN_SCRIPT=$(CURDIR)/flow/prs_top/trunk_widen.tcl RUN_LOG_NAME_STEM=6_0_eco run \
	  && $(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco3 do-6_report do-gds \
	  && cp $(TOP_FINAL_RESULTS)/6_1_fill.sdc $(TOP_FINAL_RESULTS)/6_final.sdc'

top-pin-order:
	$(PYTHON) flow/pin_order/spine_order.py rtl/prs_top.sv flow/pin_order/prs_top.txt

top-image: top-place
	IMAGE_DB=$(TOP_RESULTS)/3_place.odb IMAGE_OUT=$(TOP_WORK)/prs_top_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit -gui flow/common/image.tcl

# EARLY SIGN-OFF
top-early: top-place
	signoff run signoff/prs_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_WORK)/early
