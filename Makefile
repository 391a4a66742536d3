include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := topsail_ulc
TAPS ?= 6
CONFIG := signoff/$(TOP).toml
FUNC_SDC := constraints/func.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB := $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_DIR := build/kit
SRAM_LIB := $(KIT_DIR)/lib/macro.lib
SRAM_LEF := $(KIT_DIR)/macro.lef

SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_DIR := build/flow
FLOORPLAN_DEF := $(FLOW_DIR)/1_floorplan.def
PLACE_DEF := $(FLOW_DIR)/3_place.def
PLACE_NETLIST := $(FLOW_DIR)/3_place.v
STAMPS := build/stamps

# every stage reads these from the environment
export TOP TAPS SLOW_LIB SRAM_LIB SRAM_LEF SYNTH_DIR FLOW_DIR KIT_DIR
export RTL_FILES
export NETLIST
export RESULTS_DIR := $(FLOW_DIR)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
export SDC_FILE := $(FUNC_SDC)
# the flow leaves scan_en and test_mode free, so that shift paths get hold repair
export SCAN_FREE := 1

.PHONY: all kit synth floorplan place place-checks placed-check eqcheck early bench pytest test signoff clean FORCE
all: place

# A stage's stamp holds the sums of its inputs, the settings and the tools' versions. It is
# rewritten only when that content changes, so its date moves only then and make reruns the
# stage on a change of content, not of dates.
define refresh
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# run-time copy of the kit, with the block's rules applied and the SRAM's views mended: its
# Liberty without the 0.04 ns slew limit on address and mask pins, its LEF with antenna gate area
kit: $(KIT_DIR)/rules.tcl

$(STAMPS)/kit.sum: FORCE
	$(call refresh,sha256sum flow/rules.tcl flow/settings.tcl $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(SRAM).lef; $(PNR_VERSION))

$(KIT_DIR)/rules.tcl: $(STAMPS)/kit.sum
	rm -rf $(KIT_DIR) && mkdir -p $(KIT_DIR)
	$(PNR_RUN) -log $(STAMPS)/kit.log flow/rules.tcl

$(SRAM_LIB) $(SRAM_LEF): $(KIT_DIR)/rules.tcl
	@test -f $@

# synthesis
synth: $(NETLIST)

$(STAMPS)/synth.sum: FORCE $(SRAM_LIB) $(SRAM_LEF)
	$(call refresh,sha256sum $(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(SRAM_LIB) $(SRAM_LEF) tools/tools.mk; echo TAPS=$(TAPS); $(SYNTH_VERSION))

$(NETLIST): $(STAMPS)/synth.sum
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/unit_cells.tsv

# floorplan and placement, by the flow's scripts
floorplan: $(FLOORPLAN_DEF)
place: $(PLACE_DEF)

FLOW_SCRIPTS = $(sort $(wildcard flow/*.tcl))

$(STAMPS)/floorplan.sum: FORCE $(NETLIST)
	$(call refresh,sha256sum $(NETLIST) $(FLOW_SCRIPTS) $(FUNC_SDC) $(KIT_DIR)/*.lef $(KIT_DIR)/*.tcl $(KIT_DIR)/lib/*.lib; $(PNR_VERSION))

$(FLOORPLAN_DEF): $(STAMPS)/floorplan.sum
	@test -f flow/floorplan.tcl || { echo "make floorplan: flow/floorplan.tcl does not exist yet"; exit 1; }
	@mkdir -p $(FLOW_DIR)
	$(PNR_RUN) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl
	@test -f $@ || { echo "make floorplan: flow/floorplan.tcl wrote no $@"; exit 1; }

$(STAMPS)/place.sum: FORCE $(FLOORPLAN_DEF)
	$(call refresh,sha256sum $(FLOORPLAN_DEF) $(FLOW_SCRIPTS) $(FUNC_SDC); $(PNR_VERSION))

$(PLACE_DEF): $(STAMPS)/place.sum
	@test -f flow/place.tcl || { echo "make place: flow/place.tcl does not exist yet"; exit 1; }
	$(PNR_RUN) -log $(FLOW_DIR)/place.log flow/place.tcl
	@test -f $@ || { echo "make place: flow/place.tcl wrote no $@"; exit 1; }

# the placed design's constraints, macros and supplies, and the layout's own checks
PLACED_CHECK ?= flow/check_placed.tcl

place-checks: $(PLACE_DEF)
	PNR_RUN='$(PNR_RUN)' PNR_LOG_FAULTS='$(PNR_LOG_FAULTS)' PLACE_DEF=$(PLACE_DEF) bash scripts/ci_place_checks.sh

placed-check: $(PLACE_DEF)
	@test -f $(PLACED_CHECK) || { echo "make placed-check: $(PLACED_CHECK) does not exist yet"; exit 1; }
	@mkdir -p build/ci
	$(PNR_RUN) -log build/ci/placed_check.log $(PLACED_CHECK)

# equivalence of the flow's last netlist with the RTL
EQ_NETLIST ?= $(PLACE_NETLIST)
EQ_DIR := build/eqcheck

eqcheck: $(EQ_DIR)/passed

$(STAMPS)/eqcheck.sum: FORCE $(EQ_NETLIST) $(NETLIST)
	$(call refresh,sha256sum $(EQ_NETLIST) $(RTL_FILES) tools/eqcheck.sh; echo TAPS=$(TAPS); $(EQCHECK_VERSION))

$(EQ_DIR)/passed: $(STAMPS)/eqcheck.sum
	rm -f $@
	$(EQCHECK_RUN) $(EQ_NETLIST) $(EQ_DIR)
	touch $@

# sign-off: each partial run keeps its own folder, since a run empties the one it writes
EARLY_DEF ?= $(PLACE_DEF)

early: $(EARLY_DEF)
	signoff run $(CONFIG) --early $(EARLY_DEF) --out build/signoff-early

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench

pytest:
	bash scripts/ci_pytest.sh

test:
	bash scripts/ci_test.sh

signoff:
	signoff run $(CONFIG)

clean:
	rm -rf build/*
