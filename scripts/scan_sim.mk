# SCAN SHIFT SIMULATION
# Both levels run even when the partition fails, and the target fails if either does.
SCAN_SIM_BEAM_NETLIST ?= build/flow/results/ihp-sg13g2/prs_beam/$(FLOW_VARIANT)_eco3/6_final.v
SCAN_SIM_TOP_NETLIST ?= build/flow_top/results/ihp-sg13g2/prs_top/$(FLOW_VARIANT)_eco3/6_final.v
SCAN_SIM_OUT ?= build/scan_sim

.PHONY: scan-sim

scan-sim:
	status=0; \
	$(PYTHON) scripts/scan_shift_sim.py prs_beam $(SCAN_SIM_BEAM_NETLIST) --out $(SCAN_SIM_OUT)/prs_beam || status=1; \
	$(PYTHON) scripts/scan_shift_sim.py prs_top $(SCAN_SIM_TOP_NETLIST) $(SCAN_SIM_BEAM_NETLIST) \
	  --out $(SCAN_SIM_OUT)/prs_top || status=1; \
	exit $$status
