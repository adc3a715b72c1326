# HAND-OFF VIEWS
# Each level's views for chip integration, gathered into HANDOFF from the final databases and sign-off's
# outputs. Like the layout checks it never rebuilds them and names no flow result as a prerequisite, so a
# missing or empty file fails it. The sign-off run of each level must have read the database handed off.
HANDOFF ?= build/handoff
HANDOFF_BEAM_SIGNOFF ?= build/signoff/prs_beam
HANDOFF_TOP_SIGNOFF ?= build/signoff/prs_top

.PHONY: handoff

# The IR and EM tables are judged against the same technology LEF as ir-em.
handoff:
	OPENROAD=$(OPENROAD) $${PYTHON_EXE:-python3} scripts/handoff.py --out $(HANDOFF) \
	  --beam-results $(BEAM_ECO_RESULTS) --top-results $(TOP_FINAL_RESULTS) --beam-views $(TOP_WORK)/beam \
	  --beam-signoff $(HANDOFF_BEAM_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) --tech-lef $(POWER_TECH_LEF)
