# POWER CHECKS
# Static drop of both levels added at 1.25 x peak, electromigration on every supply wire and via, and
# the kit's wide TopMetal2 spacing (TM2.bR). They read what sign-off and the flow left, so a missing
# file fails the check. ir-em needs `signoff run` of both levels with the power and ir checks.
POWER_BEAM_SIGNOFF ?= build/signoff/prs_beam
POWER_TOP_SIGNOFF ?= build/signoff/prs_top
POWER_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
TM2_GDS ?= build/flow_top/results/ihp-sg13g2/prs_top/$(FLOW_VARIANT)_eco3/6_final.gds
TM2_TOP ?= prs_top

.PHONY: ir-em tm2-spacing

ir-em:
	OPENROAD=$(OPENROAD) $${PYTHON_EXE:-python3} scripts/ir_em.py $(POWER_BEAM_SIGNOFF) $(POWER_TOP_SIGNOFF) \
	  $(POWER_TECH_LEF)

tm2-spacing:
	$${PYTHON_EXE:-python3} scripts/tm2_spacing.py $(TM2_GDS) $(TM2_TOP)
