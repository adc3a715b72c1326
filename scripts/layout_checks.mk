# FINAL LAYOUT CHECKS
# These read what the flow and sign-off left and never rebuild it, so they name no flow result as a
# prerequisite: a missing file fails the check instead.
.PHONY: flat-sta trunk-width check-layout antenna-strict

# Flat timing across both levels. Sign-off writes each level's netlist and parasitics under its output
# folder (layout/final.v, parasitics/CORNER.spef). FLAT_ARGS takes explicit files instead, for
# example --top-netlist, --beam-spef slow=FILE or --no-parasitics.
FLAT_TOP ?= build/signoff/prs_top
FLAT_BEAM ?= build/signoff/prs_beam
FLAT_ARGS ?=

flat-sta:
	$(PYTHON) scripts/flat_sta.py --top $(FLAT_TOP) --beam $(FLAT_BEAM) $(FLAT_ARGS)

TRUNK_ODB ?= $(TOP_FINAL_RESULTS)/6_final.odb

trunk-width:
	CHECK_ODB=$(TRUNK_ODB) $(OPENROAD) -no_init -exit scripts/trunk_width.tcl

LAYOUT_BEAM_ODB ?= $(BEAM_ECO_RESULTS)/6_final.odb
LAYOUT_TOP_ODB ?= $(TOP_FINAL_RESULTS)/6_final.odb

check-layout:
	status=0; \
	CHECK_ODB=$(LAYOUT_BEAM_ODB) CHECK_PIN_ORDER=flow/prs_beam/pin_order.txt \
	  $(OPENROAD) -no_init -exit scripts/check_layout.tcl || status=1; \
	CHECK_ODB=$(LAYOUT_TOP_ODB) CHECK_PIN_ORDER=flow/pin_order/prs_top.txt \
	  $(OPENROAD) -no_init -exit scripts/check_layout.tcl || status=1; \
	exit $$status

# Antennas of the final GDS of each level, with the kit's deck read layer by layer
# (scripts/antenna_strict.py). The top's GDS holds the partitions, so the nets that cross a
# partition's edge are judged whole there. The top takes about half an hour.
ANTENNA_BEAM_GDS ?= $(BEAM_ECO_RESULTS)/6_final.gds
ANTENNA_TOP_GDS ?= $(TOP_FINAL_RESULTS)/6_final.gds
ANTENNA_THREADS ?= 4

antenna-strict:
	status=0; \
	$${PYTHON_EXE:-python3} scripts/antenna_strict.py $(ANTENNA_BEAM_GDS) prs_beam build/antenna/prs_beam \
	  --threads $(ANTENNA_THREADS) || status=1; \
	$${PYTHON_EXE:-python3} scripts/antenna_strict.py $(ANTENNA_TOP_GDS) prs_top build/antenna/prs_top \
	  --threads $(ANTENNA_THREADS) || status=1; \
	exit $$status
