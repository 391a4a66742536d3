# The drawing and its rule check on a case design, and the cases of tests/cases/pin_access.
CHECKS_DIR ?= build/checks
PIN_ACCESS_DEF ?= tests/cases/pin_access/base.def
PIN_ACCESS_SETTINGS ?=

.PHONY: check-pin-access check-pin-access-cases
check-pin-access check-pin-access-cases: PNR_THREADS := 4

check-pin-access: $(KIT_DIR)/rules.tcl
	@mkdir -p $(CHECKS_DIR)
	RESULTS_DIR=$(CHECKS_DIR) CASE_DEF=$(PIN_ACCESS_DEF) CASE_SETTINGS='$(PIN_ACCESS_SETTINGS)' \
		$(PNR_RUN) tests/cases/pin_access/run.tcl 2>&1 | tee $(CHECKS_DIR)/pin_access.log | grep -vE '^\[INFO|^read |generated-by'

check-pin-access-cases:
	CHECKS_DIR=$(CHECKS_DIR) bash tests/cases/pin_access/run_cases.sh
