# MEMORY BIST WITH A STUCK WRITE ENABLE
# The top's bench is built as sign-off builds it, with tb/bist_fault.sv added, and the bist_wen test runs once
# for each SRAM in BIST_FAULT_SRAMS. Every run must end with that SRAM flagged alone. BIST_FAULT_RTL can name
# an export of older RTL.
BIST_FAULT_RTL ?= rtl
BIST_FAULT_SRAMS ?= beam2_mask plan
BIST_FAULT_DIR ?= build/bist_fault

.PHONY: bist-fault

bist-fault:
	$(PYTHON) scripts/bist_fault.py --rtl $(BIST_FAULT_RTL) --out $(BIST_FAULT_DIR) --faults $(BIST_FAULT_SRAMS) --jobs 3
