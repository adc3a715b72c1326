# GATE-LEVEL SIMULATION
# Reset X-check of the partition and of the full chip, and memory BIST of the full chip, clean, with one
# SRAM bit stuck and with one SRAM's A_BIST_WEN stuck at 1. Icarus Verilog runs both. NETLIST_BIST_SIM=verilator
# runs BIST on two-state cell models written from the kit's Liberty. NETLIST_BEAM and NETLIST_TOP can name the
# netlists of an earlier stage.
NETLIST_BEAM ?= build/flow/results/ihp-sg13g2/prs_beam/$(FLOW_VARIANT)_eco3/6_final.v
NETLIST_TOP ?= build/flow_top/results/ihp-sg13g2/prs_top/$(FLOW_VARIANT)_eco3/6_final.v
NETLIST_SIM_DIR ?= build/netlist_sim
NETLIST_FAULT ?= beam2_mask
NETLIST_WEN_FAULTS ?= beam2_mask plan
NETLIST_BIST_SIM ?= icarus
NETLIST_SIM := $(PYTHON) scripts/netlist_sim.py

.PHONY: netlist-xcheck netlist-bist

netlist-xcheck:
	$(NETLIST_SIM) xcheck --level beam --beam $(NETLIST_BEAM) --out $(NETLIST_SIM_DIR) --timeout 900
	$(NETLIST_SIM) xcheck --level top --beam $(NETLIST_BEAM) --top $(NETLIST_TOP) --out $(NETLIST_SIM_DIR) \
	  --cycles 1500 --timeout 1800

# every write-enable fault runs, and any one not caught fails the target
netlist-bist:
	$(NETLIST_SIM) bist --beam $(NETLIST_BEAM) --top $(NETLIST_TOP) --out $(NETLIST_SIM_DIR) \
	  --simulator $(NETLIST_BIST_SIM) --timeout 1500
	$(NETLIST_SIM) bist --beam $(NETLIST_BEAM) --top $(NETLIST_TOP) --out $(NETLIST_SIM_DIR) \
	  --simulator $(NETLIST_BIST_SIM) --timeout 1500 --fault $(NETLIST_FAULT)
	status=0; for fault in $(NETLIST_WEN_FAULTS); do \
	  $(NETLIST_SIM) bist --beam $(NETLIST_BEAM) --top $(NETLIST_TOP) --out $(NETLIST_SIM_DIR) \
	    --simulator $(NETLIST_BIST_SIM) --timeout 1500 --fault $$fault --fault-kind bist_wen || status=1; \
	done; exit $$status
