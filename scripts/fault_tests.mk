# FAULT TESTS
# The top's bench is built as sign-off builds it, on rtl/, on the RTL of releases 1.2 and 1.4 and on copies of
# rtl/ with one line changed (LINE_FAULTS in scripts/fault_tests.py). Each fault's directed test runs alone on
# the build that holds the fault and on rtl/: it must fail there and pass on rtl/. With
# FAULT_TESTS_OLD_VERDICT=PASS the target must fail.
FAULT_TESTS_RELEASE ?= 94d5e4b
FAULT_TESTS_RELEASE_1_4 ?= 811e3dc
FAULT_TESTS_OLD_VERDICT ?= FAIL
FAULT_TESTS_DIR ?= build/fault_tests

.PHONY: fault-tests

fault-tests:
	$(PYTHON) scripts/fault_tests.py --release $(FAULT_TESTS_RELEASE) --release-1.4 $(FAULT_TESTS_RELEASE_1_4) \
	  --old-verdict $(FAULT_TESTS_OLD_VERDICT) --out $(FAULT_TESTS_DIR) --jobs 4
