# RESET DOMAIN CROSSINGS
# Functional mode only: test_mode and scan_en are tied low. Each crossing found must be listed in
# scripts/reset_crossings.toml with its reason, and each listed one must still be found.
RESET_CROSSINGS_DIR ?= build/reset_crossings
RESET_CROSSINGS_RELEASE ?= 862cce0

.PHONY: reset-crossings reset-crossings-release

reset-crossings:
	$(PYTHON) scripts/reset_crossings.py --out $(RESET_CROSSINGS_DIR)

# Release 1.3's APB slave took clk_side_ready into request, apb_slverr and the response gate as well as
# apb_ready, which the listing does not allow: the check must end there with 1, its verdict, not with 0 or
# with 2, a fault.
reset-crossings-release:
	rm -rf $(RESET_CROSSINGS_DIR)/release
	mkdir -p $(RESET_CROSSINGS_DIR)/release/tree
	git archive $(RESET_CROSSINGS_RELEASE) rtl designs | tar -x -C $(RESET_CROSSINGS_DIR)/release/tree
	$(PYTHON) scripts/reset_crossings.py --root $(RESET_CROSSINGS_DIR)/release/tree --out $(RESET_CROSSINGS_DIR)/release; \
	  test $$? -eq 1
