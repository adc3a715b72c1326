# FAULT TESTS OF RELEASES 1.2 AND 1.4
# The top's bench is built as sign-off builds it, on rtl/ and on the RTL of each release, and each directed
# test of a release's fault runs alone on that release's build and on rtl/. Every test must fail on its release
# and pass on rtl/. With FAULT_TESTS_OLD_VERDICT=PASS the target must fail.
FAULT_TESTS_RELEASE ?= 94d5e4b
FAULT_TESTS_RELEASE_1_4 ?= 811e3dc
FAULT_TESTS_OLD_VERDICT ?= FAIL
FAULT_TESTS_DIR ?= build/fault_tests

.PHONY: fault-tests

fault-tests:
	$(PYTHON) scripts/fault_tests.py --release $(FAULT_TESTS_RELEASE) --release-1.4 $(FAULT_TESTS_RELEASE_1_4) \
	  --old-verdict $(FAULT_TESTS_OLD_VERDICT) --out $(FAULT_TESTS_DIR) --jobs 4
