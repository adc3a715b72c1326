# FAULT TESTS OF RELEASE 1.2
# The top's bench is built as sign-off builds it, on rtl/ and on the RTL of FAULT_TESTS_RELEASE, and each
# directed test of a release 1.2 fault runs alone on both builds. Every test must fail on the release and pass
# on rtl/. With FAULT_TESTS_OLD_VERDICT=PASS the target must fail.
FAULT_TESTS_RELEASE ?= 94d5e4b
FAULT_TESTS_OLD_VERDICT ?= FAIL
FAULT_TESTS_DIR ?= build/fault_tests

.PHONY: fault-tests

fault-tests:
	$(PYTHON) scripts/fault_tests.py --release $(FAULT_TESTS_RELEASE) --old-verdict $(FAULT_TESTS_OLD_VERDICT) \
	  --out $(FAULT_TESTS_DIR) --jobs 4
