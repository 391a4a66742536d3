# The drawings and their rule checks on a case design, and the cases of tests/cases/pin_access
# and tests/cases/trunk_access.
CHECKS_DIR ?= build/checks
PIN_ACCESS_DEF ?= tests/cases/pin_access/base.def
PIN_ACCESS_SETTINGS ?=
TRUNK_ACCESS_DEF ?= tests/cases/trunk_access/base.def
TRUNK_ACCESS_SETTINGS ?=

# The kit's track offset and the global route's drawn accesses share the shape procedures, so a
# change of their content reruns both, as a change of the stages' own scripts does.
$(STAMPS)/access_shapes.sum: FORCE
	$(call refresh,sha256sum flow/access_shapes.tcl)

$(KIT_DIR)/rules.tcl $(FLOW_DIR)/8_global_route.odb: $(STAMPS)/access_shapes.sum

.PHONY: check-pin-access check-trunk-access check-pin-access-cases
check-pin-access check-trunk-access check-pin-access-cases: PNR_THREADS := 4

check-pin-access: $(KIT_DIR)/rules.tcl
	@mkdir -p $(CHECKS_DIR)
	RESULTS_DIR=$(CHECKS_DIR) CASE_DEF=$(PIN_ACCESS_DEF) CASE_SETTINGS='$(PIN_ACCESS_SETTINGS)' \
		$(PNR_RUN) tests/cases/pin_access/run.tcl 2>&1 | tee $(CHECKS_DIR)/pin_access.log | grep -vE '^\[INFO|^read |generated-by'

check-trunk-access: $(KIT_DIR)/rules.tcl
	@mkdir -p $(CHECKS_DIR)
	RESULTS_DIR=$(CHECKS_DIR) CASE_DEF=$(TRUNK_ACCESS_DEF) CASE_SETTINGS='$(TRUNK_ACCESS_SETTINGS)' \
		$(PNR_RUN) tests/cases/trunk_access/run.tcl 2>&1 | tee $(CHECKS_DIR)/trunk_access.log | grep -vE '^\[INFO|^read |generated-by'

# both sets of cases run, and either failing fails the target
check-pin-access-cases:
	status=0; \
	CHECKS_DIR=$(CHECKS_DIR) bash tests/cases/run_access_cases.sh pin_access "sram pin access" "SRAM pin access" || status=1; \
	CHECKS_DIR=$(CHECKS_DIR) bash tests/cases/run_access_cases.sh trunk_access "trunk pin access" "trunk pin access" || status=1; \
	exit $$status
