# The project's own checks of the rules and the clock targets, on the flow's last database and
# netlist as they stand. Nothing is rebuilt first.

ifndef checks_included
checks_included := 1

CHECKS_DIR ?= build/checks

# the final database or netlist once it exists, else the latest numbered stage's
last_stage = $(firstword $(wildcard $(FLOW_DIR)/final.$(1)) $(shell ls $(FLOW_DIR)/[0-9]*_*.$(1) 2>/dev/null | grep -v trial | sort -V | tail -1))
CHECK_DB ?= $(call last_stage,odb)
SCAN_NETLIST ?= $(call last_stage,v)
SCAN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.rpt
# the clock tree check reads the sign-off run's slow-corner parasitics where they exist
CHECK_SPEF ?= $(wildcard build/signoff/topsail_ulc/parasitics/ss_100C_1v60.spef)
XCHECK_NETLIST ?= $(NETLIST)
SETTINGS ?=

PROJECT_CHECKS := check-reserved-tracks check-clock-layers check-padding check-clock-tree check-scan-shift check-reset-x
.PHONY: $(PROJECT_CHECKS) check-cases

$(PROJECT_CHECKS) check-cases: PNR_THREADS := 4

# $(call layout_check,NAME): scripts/check_NAME.tcl on CHECK_DB, its log in CHECKS_DIR
define layout_check
	@mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_SPEF='$(CHECK_SPEF)' SETTINGS='$(SETTINGS)' $(PNR_RUN) scripts/check_$(1).tcl 2>&1 | tee $(CHECKS_DIR)/$(1).log | grep -vE '^\[INFO|^read |generated-by'
endef

check-reserved-tracks:
	$(call layout_check,reserved_tracks)

check-clock-layers:
	$(call layout_check,clock_layers)

check-padding:
	$(call layout_check,padding)

check-clock-tree:
	$(call layout_check,clock_tree)

check-scan-shift:
	@mkdir -p $(CHECKS_DIR)
	SIM_RUN='$(SIM_RUN)' SIM_GATE_FLAGS='$(SIM_GATE_FLAGS)' SCAN_NETLIST=$(SCAN_NETLIST) SCAN_REPORT=$(SCAN_REPORT) SCAN_OUT=$(CHECKS_DIR)/scan \
		bash scripts/scan_shift.sh | tee $(CHECKS_DIR)/scan_shift.log

check-reset-x:
	@mkdir -p $(CHECKS_DIR)
	SIM_RUN='$(SIM_RUN)' SIM_GATE_FLAGS='$(SIM_GATE_FLAGS)' XCHECK_NETLIST=$(XCHECK_NETLIST) XCHECK_SOURCES='$(XCHECK_SOURCES)' \
		XCHECK_RUNS='$(XCHECK_RUNS)' XCHECK_OUT=$(CHECKS_DIR)/xcheck bash scripts/reset_xcheck.sh | tee $(CHECKS_DIR)/reset_xcheck.log

# Each line of a case folder's cases.txt names a case, the check's target, the item that must fail
# (or pass, where the check must pass) and the variables that point the check at the case. A
# case runs the same target as the real check, so a check that no longer fails is seen here.
CHECK_CASES := reserved_tracks clock_layers padding clock_tree scan_shift reset_x

check-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@passed=0; failed=0; \
	while read -r folder name target item variables; do \
		out=$(CHECKS_DIR)/cases/$$folder.$$name; \
		log=$$out.log; \
		if $(MAKE) -s --no-print-directory -f Makefile -f mk/checks.mk $$target CHECKS_DIR=$$out $$variables > $$log 2>&1; then \
			verdict=$$([[ $$item == pass ]] && echo pass || echo "FAIL $$folder $$name: the check passed"); \
		elif [[ $$item == pass ]]; then \
			verdict="FAIL $$folder $$name: the check failed where it must pass"; \
		elif grep -qE "^FAIL $$item\b" $$log; then \
			verdict="pass"; \
		else \
			verdict="FAIL $$folder $$name: the check failed, but not on $$item"; \
		fi; \
		if [[ $$verdict == pass ]]; then \
			passed=$$((passed + 1)); \
			echo "pass $$folder $$name: $$(grep -m1 -E "^FAIL $$item\b" $$log || echo 'the check passes')"; \
		else \
			failed=$$((failed + 1)); \
			echo "$$verdict"; \
			grep -E "^(FAIL|Error|ERROR)" $$log | head -5 | sed 's/^/  /'; \
		fi; \
	done < <(for folder in $(CHECK_CASES); do grep -vE '^\s*(#|$$)' tests/cases/$$folder/cases.txt | sed "s|^|$$folder |"; done); \
	echo "$$passed passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]

endif
