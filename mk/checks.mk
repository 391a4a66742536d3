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

# The reset tree stage and the reset tree check share the repeater walk, so a change of its
# content reruns the stage.
$(STAMPS)/repeaters.sum: FORCE
	$(call refresh,sha256sum flow/repeaters.tcl)

$(FLOW_DIR)/6_detail_place.odb: $(STAMPS)/repeaters.sum

PROJECT_CHECKS := check-reserved-tracks check-clock-layers check-padding check-clock-tree check-reset-trees check-scan-shift check-reset-x
.PHONY: $(PROJECT_CHECKS) check-placed check-cases check-reset-tree-stage

$(PROJECT_CHECKS) check-placed check-cases check-reset-tree-stage: PNR_THREADS := 4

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

check-reset-trees:
	$(call layout_check,reset_trees)

check-scan-shift:
	@mkdir -p $(CHECKS_DIR)
	SIM_RUN='$(SIM_RUN)' SIM_GATE_FLAGS='$(SIM_GATE_FLAGS)' SCAN_NETLIST=$(SCAN_NETLIST) SCAN_REPORT=$(SCAN_REPORT) SCAN_OUT=$(CHECKS_DIR)/scan \
		bash scripts/scan_shift.sh | tee $(CHECKS_DIR)/scan_shift.log

check-reset-x:
	@mkdir -p $(CHECKS_DIR)
	SIM_RUN='$(SIM_RUN)' SIM_GATE_FLAGS='$(SIM_GATE_FLAGS)' XCHECK_NETLIST=$(XCHECK_NETLIST) XCHECK_SOURCES='$(XCHECK_SOURCES)' \
		XCHECK_RUNS='$(XCHECK_RUNS)' XCHECK_OUT=$(CHECKS_DIR)/xcheck bash scripts/reset_xcheck.sh | tee $(CHECKS_DIR)/reset_xcheck.log

# The reset tree stage on a case design, which must keep the case's dont_touch cells, and the reset
# tree check on the design that it writes
RESET_STAGE_DEF ?= tests/cases/reset_trees/connected.def
RESET_STAGE_SETTINGS ?= tests/cases/reset_tree_stage/keep_leaf.tcl

check-reset-tree-stage: $(KIT_DIR)/rules.tcl
	@mkdir -p $(CHECKS_DIR)
	RESULTS_DIR=$(CHECKS_DIR) CASE_DEF=$(RESET_STAGE_DEF) CASE_SETTINGS='$(RESET_STAGE_SETTINGS)' $(PNR_RUN) tests/cases/reset_tree_stage/run.tcl 2>&1 \
		| tee $(CHECKS_DIR)/reset_tree_stage.log | grep -vE '^\[INFO|^read |generated-by'
	CHECK_DB=$(CHECKS_DIR)/reset_trees.def SETTINGS='$(SETTINGS)' $(PNR_RUN) scripts/check_reset_trees.tcl 2>&1 \
		| tee $(CHECKS_DIR)/reset_trees.log | grep -vE '^\[INFO|^read |generated-by'

# the placed-design check on PLACED_DEF, under SETTINGS and then CASE_SETTINGS, for its cases
check-placed:
	@mkdir -p $(CHECKS_DIR)
	PLACED_DEF=$(PLACED_DEF) SETTINGS='$(SETTINGS) $(CASE_SETTINGS)' $(PNR_RUN) scripts/check_placed.tcl 2>&1 | tee $(CHECKS_DIR)/placed.log | grep -vE '^\[INFO|^read |generated-by'

# Each line of a case folder's cases.txt names a case, the check's target, the item that must
# fail (or pass, where the check must pass), the reason in double quotes and the variables that
# point the check at the case. The reason is an extended regular expression. A failing case must
# match it in the item's FAIL line, read together with the indented lines under it, and a passing
# case in any line of its log. A case runs the same target as the real check, so a check that no
# longer fails is seen here. A case whose check stops on an error, or ends without its closing
# verdict line, fails whatever its items say.
CHECK_CASES := reserved_tracks clock_layers padding clock_tree reset_trees reset_tree_stage scan_shift reset_x placed_check eco_strips

check-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@passed=0; failed=0; \
	layout='^([^ ]+) +([^ ]+) +([^ ]+) +([^ ]+) +"(.+)" *(.*)$$'; \
	while IFS= read -r line; do \
		if [[ ! $$line =~ $$layout ]]; then \
			failed=$$((failed + 1)); \
			echo "FAIL unreadable case: $$line"; \
			continue; \
		fi; \
		folder=$${BASH_REMATCH[1]}; name=$${BASH_REMATCH[2]}; target=$${BASH_REMATCH[3]}; \
		item=$${BASH_REMATCH[4]}; reason=$${BASH_REMATCH[5]}; variables=$${BASH_REMATCH[6]}; \
		out=$(CHECKS_DIR)/cases/$$folder.$$name; \
		log=$$out.log; \
		status=0; \
		$(MAKE) -s --no-print-directory -f Makefile -f mk/checks.mk $$target CHECKS_DIR=$$out $$variables > $$log 2>&1 || status=$$?; \
		errors=$$(grep -E '^(Error|ERROR)|\[ERROR' $$log | head -3 || true); \
		closing=$$(grep -E '^[a-z][a-z0-9 -]*: (PASS|FAIL|[0-9]+ failed)$$' $$log | tail -1 || true); \
		block=$$(awk -v item="FAIL $$item: " 'index($$0, item) == 1 { if (found) print found; found = $$0; next } found && /^  / { found = found " | " substr($$0, 3); next } found { print found; found = "" } END { if (found) print found }' $$log); \
		shown=""; \
		if [[ -n $$errors ]]; then \
			verdict="FAIL $$folder $$name: the check stopped on an error"; \
		elif [[ -z $$closing ]]; then \
			verdict="FAIL $$folder $$name: the check ended without its closing verdict"; \
		elif [[ $$item == pass ]]; then \
			shown=$$(grep -m1 -E -- "$$reason" $$log || true); \
			if [[ $$status -ne 0 || $$closing != *PASS && $$closing != *" 0 failed" ]]; then \
				verdict="FAIL $$folder $$name: the check failed where it must pass"; \
			elif [[ -z $$shown ]]; then \
				verdict="FAIL $$folder $$name: the check passed, but no line matches \"$$reason\""; \
			else \
				verdict=pass; \
			fi; \
		elif [[ $$status -eq 0 || $$closing == *PASS || $$closing == *" 0 failed" ]]; then \
			verdict="FAIL $$folder $$name: the check passed"; \
		elif [[ -z $$block ]]; then \
			verdict="FAIL $$folder $$name: the check failed, but not on $$item"; \
		elif ! grep -qE -- "$$reason" <<< "$$block"; then \
			verdict="FAIL $$folder $$name: the check failed on $$item, but not for \"$$reason\""; \
		else \
			verdict=pass; \
			shown=$$(grep -m1 -E "^FAIL $$item: " $$log || true); \
		fi; \
		if [[ $$verdict == pass ]]; then \
			passed=$$((passed + 1)); \
			echo "pass $$folder $$name: $$shown"; \
		else \
			failed=$$((failed + 1)); \
			echo "$$verdict"; \
			grep -E '^(FAIL|Error|ERROR)|\[ERROR' $$log | head -5 | sed 's/^/  /' || true; \
		fi; \
	done < <(for folder in $(CHECK_CASES); do \
		if [[ -f tests/cases/$$folder/cases.txt ]]; then \
			grep -vE '^\s*(#|$$)' tests/cases/$$folder/cases.txt | sed "s|^|$$folder |"; \
		else \
			echo "tests/cases/$$folder/cases.txt is missing"; \
		fi; \
	done); \
	echo "$$passed passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]


# The final stage's hole finder on two cases: a ring of one net, whose hole it fills, and a ring
# that a second net closes, which stops the stage.
.PHONY: check-metal-holes-cases
check-metal-holes-cases: $(KIT_DIR)/rules.tcl
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) flow/metal_holes.py tests/cases/metal_holes/one_net.def met4 0.2 2>&1 | tee $(CHECKS_DIR)/metal_holes_one_net.log \
		| grep -q '^fill a met4 1150 1150 1450 1550 ' || { echo "metal holes: FAIL, the ring of one net is not filled"; exit 1; }
	$(PYTHON_EXE) flow/metal_holes.py tests/cases/metal_holes/two_nets.def met4 0.2 2>&1 | tee $(CHECKS_DIR)/metal_holes_two_nets.log \
		| grep -q '^between {a b} met4 ' || { echo "metal holes: FAIL, the ring of two nets is not found"; exit 1; }
	@echo "metal holes cases: PASS"

endif
