include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := topsail_ulc
TAPS ?= 6
CONFIG := signoff/$(TOP).toml
ECO_CONFIG := signoff/$(TOP)_eco1.toml
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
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
PLACE_DEF := $(FLOW_DIR)/6_detail_place.def
PLACE_NETLIST := $(FLOW_DIR)/6_detail_place.v
STAMPS := build/stamps

# every stage reads these from the environment
export TOP TAPS SLOW_LIB SRAM_LIB SRAM_LEF SYNTH_DIR FLOW_DIR KIT_DIR
export RTL_FILES
export NETLIST
export RESULTS_DIR := $(FLOW_DIR)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
export SDC_FILE := $(FUNC_SDC)
export SHIFT_SDC_FILE := $(SHIFT_SDC)
export PNR_HOOKS

.PHONY: all kit synth floorplan place cts route final handoff place-checks placed-check equivalence early bench pytest test signoff picture clean FORCE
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

# the slow corner's extraction rules, from which the kit's setRC.tcl is derived
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

$(STAMPS)/kit.sum: FORCE
	$(call refresh,sha256sum flow/rules.tcl flow/npc_edges.py flow/trunk_tracks.tcl flow/settings.tcl $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(SRAM).lef $(RC_RULES); echo TRUNK_TRACK_OFFSET=$(TRUNK_TRACK_OFFSET); $(PNR_VERSION))

$(KIT_DIR)/rules.tcl: $(STAMPS)/kit.sum
	rm -rf $(KIT_DIR) && mkdir -p $(KIT_DIR)
	$(PNR_RUN) -log $(STAMPS)/kit.log flow/rules.tcl
	$(or $(PYTHON_EXE),python3) flow/npc_edges.py $(CELL_GDS) $(KIT_DIR)/npc_masters.tcl
	$(PNR_RUN) -log $(STAMPS)/trunk_tracks.log flow/trunk_tracks.tcl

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

# floorplan and placement, by the flow's scripts; each stage reads the last one's database
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/macro_sites.tcl $(FUNC_SDC) $(SHIFT_SDC) $(PNR_HOOKS)
KIT_FILES = $(wildcard $(KIT_DIR)/*.lef $(KIT_DIR)/*.tcl $(KIT_DIR)/lib/*.lib)
export HIER_NETLIST := $(SYNTH_DIR)/$(TOP).hier.v

# $(call stage,NAME,SCRIPT,INPUT); the flow leaves scan_en and test_mode free, so that shift
# paths get hold repair, where sign-off holds them by case analysis
define stage
$(STAMPS)/$(1).sum: FORCE $(3)
	$$(call refresh,sha256sum $(3) $(2) $(FLOW_COMMON) $$(KIT_FILES); $$(PNR_VERSION))

$(FLOW_DIR)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(FLOW_DIR)
	SCAN_FREE=1 $$(PNR_RUN) -log $(FLOW_DIR)/$(1).log $(2)
	@test -f $$@ || { echo "$(2) wrote no $$@"; exit 1; }
endef

$(eval $(call stage,1_floorplan,flow/floorplan.tcl,$(NETLIST) $(HIER_NETLIST)))
$(eval $(call stage,2_pdn,flow/pdn.tcl,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,3_scan_swap,flow/scan_swap.tcl,$(FLOW_DIR)/2_pdn.odb))
$(eval $(call stage,4_global_place,flow/global_place.tcl,$(FLOW_DIR)/3_scan_swap.odb flow/sram_interface.tcl flow/register_sites.tcl))
$(eval $(call stage,5_scan_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/4_global_place.odb))
$(eval $(call stage,6_detail_place,flow/detail_place.tcl,$(FLOW_DIR)/5_scan_stitch.odb flow/reset_trees.tcl))

$(HIER_NETLIST): $(NETLIST)
	@test -f $@

floorplan: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/6_detail_place.odb

# the placed design's constraints, macros and supplies, and the layout's own checks

$(PLACE_DEF) $(PLACE_NETLIST): $(FLOW_DIR)/6_detail_place.odb
	@test -f $@

place-checks: $(PLACE_DEF)
	SCAN_FREE=1 PNR_RUN='$(PNR_RUN)' PNR_LOG_FAULTS='$(PNR_LOG_FAULTS)' PLACE_DEF=$(PLACE_DEF) bash scripts/ci_place_checks.sh

placed-check: $(PLACE_DEF)
	@mkdir -p build/ci
	PLACED_DEF=$(PLACE_DEF) SCAN_DEF=$(FLOW_DIR)/3_scan_swap.def $(PNR_RUN) -log build/ci/placed_check.log scripts/check_placed.tcl

# equivalence of the flow's last netlist with the RTL
EQ_NETLIST ?= $(PLACE_NETLIST)
EQ_DIR := build/equivalence

equivalence: $(EQ_DIR)/passed

$(STAMPS)/equivalence.sum: FORCE $(EQ_NETLIST) $(NETLIST)
	$(call refresh,sha256sum $(EQ_NETLIST) $(RTL_FILES) $(EQUIV_FILES); echo TAPS=$(TAPS); $(EQUIV_VERSION))

$(EQ_DIR)/passed: $(STAMPS)/equivalence.sum
	rm -f $@
	$(EQUIV_RUN) $(EQ_NETLIST) $(EQ_DIR)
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

# clock tree, routing and the final database
$(eval $(call stage,7_cts,flow/cts.tcl,$(FLOW_DIR)/6_detail_place.odb))
$(eval $(call stage,8_global_route,flow/global_route.tcl,$(FLOW_DIR)/7_cts.odb flow/channel_mouths.tcl flow/sram_pin_access.tcl flow/trunk_pin_access.tcl))
$(eval $(call stage,9_detail_route,flow/detail_route.tcl,$(FLOW_DIR)/8_global_route.odb flow/trunk_jogs.tcl))
$(eval $(call stage,9_route_eco,flow/route_eco.tcl,$(FLOW_DIR)/9_detail_route.odb flow/extraction.tcl flow/extract_rc.tcl flow/held_wiring.tcl flow/power_sizing.tcl))
$(eval $(call stage,10_final,flow/final.tcl,$(FLOW_DIR)/9_route_eco.odb flow/extraction.tcl flow/extract_rc.tcl flow/metal_holes.py))

cts: $(FLOW_DIR)/7_cts.odb
route: $(FLOW_DIR)/9_detail_route.odb
final: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/10_final.odb
	@test -f $@

# GDS: the routed DEF with the kit's cell layouts and the SRAM's, merged by KLayout
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_KIT)/gds/$(SRAM).gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py $(CELL_GDS) $(SRAM_GDS)
	$(PYTHON_EXE) flow/gds.py $< $@

# hand-off views and unit runs
-include mk/handoff.mk mk/units.mk mk/eco.mk mk/eco_bench.mk

# The whole sign-off, then the project's own checks; a missing set of checks fails.
-include mk/checks.mk
-include mk/pin_access.mk

# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv, to be committed
SIGNOFF_FLAGS ?=

# The block's layout and ECO 1's are each signed off under their own configuration, and the
# project's own checks run on both.
signoff: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(NETLIST) $(ECO_FLOW)/final.def $(ECO_FLOW)/final.gds $(ECO_NETLIST)
	status=0; signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=$$?; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) || status=$$?; \
	if [ -z "$(strip $(PROJECT_CHECKS))" ]; then echo "make: no project checks (mk/checks.mk)"; status=1; \
	else \
		echo "== project checks on the block's layout"; \
		$(MAKE) -k --no-print-directory $(PROJECT_CHECKS) || status=1; \
		echo "== project checks on the ECO 1 layout"; \
		$(MAKE) -k --no-print-directory $(PROJECT_CHECKS) $(ECO_CHECKS) || status=1; \
		$(MAKE) --no-print-directory check-eco-strips || status=1; \
	fi; \
	exit $$status

clean:
	rm -rf build/*

# layout picture for the README, drawn by OpenROAD from the routed DEF
picture: $(FLOW_DIR)/final.def flow/picture.tcl
	KIT_DIR=$(KIT_DIR) PICTURE_DEF=$< PICTURE_WIDTH=1200 PICTURE_PNG=doc/layout/$(TOP).png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl
