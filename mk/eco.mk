# ECO 1 on the block's routed database: the patched sources, their synthesis and the ECO stages

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/*.patch)

.PHONY: eco-src

# copies of rtl/, tb/ and model/ with the ECO's patches applied
eco-src: $(ECO_SRC)/applied

$(STAMPS)/eco_src.sum: FORCE
	$(call refresh,sha256sum $(ECO_PATCHES) $$(find rtl tb model -type f -not -name '*.pyc' | sort))

$(ECO_SRC)/applied: $(STAMPS)/eco_src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	sha256sum $(ECO_PATCHES) > $@

# synthesis of the patched RTL, by the block's own script
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(STAMPS)/eco_synth.sum: FORCE $(ECO_SRC)/applied $(SRAM_LIB) $(SRAM_LEF)
	$(call refresh,sha256sum $(ECO_SRC)/applied $(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(SRAM_LIB) $(SRAM_LEF) tools/tools.mk; echo TAPS=$(TAPS); $(SYNTH_VERSION))

$(ECO_NETLIST): $(STAMPS)/eco_synth.sum
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/unit_cells.tsv

# The ECO's layout stages, on the routed base database; each reads the last one's database.
ECO_FLOW := build/eco/flow
ECO_PATCH := $(ECO_FLOW)/patch.tcl
ECO_START_DB := $(FLOW_DIR)/10_final.odb
ECO_ENV = RESULTS_DIR=$(ECO_FLOW) ECO_PATCH=$(ECO_PATCH) ECO_START_DB=$(ECO_START_DB)

.PHONY: eco-patch eco-route eco-final
eco-patch: $(ECO_PATCH)
eco-route: $(ECO_FLOW)/e3_route.odb
eco-final: $(ECO_FLOW)/final.gds

# nets of the base layout that the patch may not load
$(STAMPS)/eco_held.sum: FORCE $(ECO_START_DB)
	$(call refresh,sha256sum $(ECO_START_DB) flow/eco_held_nets.tcl $(FLOW_COMMON); $(PNR_VERSION))

$(ECO_FLOW)/held_nets.txt: $(STAMPS)/eco_held.sum
	@mkdir -p $(ECO_FLOW)/reports
	$(ECO_ENV) ECO_HELD_NETS=$@ $(PNR_RUN) -log $(ECO_FLOW)/held_nets.log flow/eco_held_nets.tcl

# the functional patch: changed registers found by simulating both syntheses, and the new
# synthesis's cones of them, cut where the base layout has a net of the same function
$(STAMPS)/eco_patch.sum: FORCE $(NETLIST) $(ECO_NETLIST) $(FLOW_DIR)/final.v $(ECO_FLOW)/held_nets.txt
	$(call refresh,sha256sum flow/eco_patch.py $(SLOW_LIB) $(SRAM_LIB) $(NETLIST) $(ECO_NETLIST) $(FLOW_DIR)/final.v $(ECO_FLOW)/held_nets.txt)

$(ECO_PATCH): $(STAMPS)/eco_patch.sum
	$(or $(PYTHON_EXE),python3) flow/eco_patch.py $(SLOW_LIB) $(SRAM_LIB) $(NETLIST) $(ECO_NETLIST) \
		$(FLOW_DIR)/final.v $(ECO_FLOW)/held_nets.txt $@ $(ECO_FLOW)/patch_report.txt
	head -4 $(ECO_FLOW)/patch_report.txt

# $(call eco_stage,NAME,SCRIPT,INPUTS,ENVIRONMENT)
define eco_stage
$(STAMPS)/eco_$(1).sum: FORCE $(3)
	$$(call refresh,sha256sum $(3) $(2) $(FLOW_COMMON) $$(KIT_FILES); echo $(4); $$(PNR_VERSION))

$(ECO_FLOW)/$(1).odb: $(STAMPS)/eco_$(1).sum
	@mkdir -p $(ECO_FLOW)/reports
	cp $(FLOW_DIR)/modules.tcl $(FLOW_DIR)/trunk_nets.tcl $(ECO_FLOW)/
	$(ECO_ENV) SCAN_FREE=1 $(4) $$(PNR_RUN) -log $(ECO_FLOW)/$(1).log $(2)
	@test -f $$@ || { echo "$(2) wrote no $$@"; exit 1; }
endef

EXTRACTION := flow/extraction.tcl flow/extract_rc.tcl
# The ECO starts from the block's layout named in eco/base_def.sha256, which a clean build of this
# checkout must write again byte for byte.
$(ECO_FLOW)/base.ok: $(FLOW_DIR)/final.def eco/base_def.sha256
	@mkdir -p $(@D)
	@expected=$$(cut -d' ' -f1 eco/base_def.sha256); actual=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$expected" != "$$actual" ]; then echo "base layout: FAIL, $< is not the final DEF that eco/base_def.sha256 names ($$actual)"; exit 1; fi
	echo "base layout: PASS, $< is the final DEF that eco/base_def.sha256 names" | tee $@

$(eval $(call eco_stage,e1_netlist,flow/eco_netlist.tcl,$(ECO_START_DB) $(ECO_PATCH) $(ECO_FLOW)/base.ok))
$(eval $(call eco_stage,e2_place,flow/eco_place.tcl,$(ECO_FLOW)/e1_netlist.odb $(ECO_PATCH)))
$(eval $(call eco_stage,e3_route,flow/eco_route.tcl,$(ECO_FLOW)/e2_place.odb flow/held_wiring.tcl))
$(eval $(call eco_stage,e4_route_eco,flow/route_eco.tcl,$(ECO_FLOW)/e3_route.odb $(EXTRACTION) flow/held_wiring.tcl flow/power_sizing.tcl,ROUTE_ECO_START=e3_route ROUTE_ECO_STAGE=e4_route_eco ROUTE_ECO_CORNER_RC=1 ROUTE_ECO_MARKERS=$(ECO_FLOW)/reports/eco_route_markers.rpt ROUTE_ECO_CHANGEABLE=$(ECO_FLOW)/e2_cells.txt))
# the final stage keeps the block's stage name, under which the hand-off steps read it
$(eval $(call eco_stage,10_final,flow/final.tcl,$(ECO_FLOW)/e4_route_eco.odb $(EXTRACTION) flow/metal_holes.py,FINAL_START=e4_route_eco))

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef: $(ECO_FLOW)/10_final.odb
	@test -f $@

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/gds.py $(CELL_GDS) $(SRAM_GDS)
	$(PYTHON_EXE) flow/gds.py $< $@

# the ECO's hand-off views, by the block's own steps on the ECO's final database
.PHONY: handoff-eco
handoff-eco: $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.def
	$(MAKE) --no-print-directory handoff FLOW_DIR=$(ECO_FLOW) HANDOFF_ECO=0 \
		-o $(ECO_FLOW)/final.gds -o $(ECO_FLOW)/final.def -o $(ECO_FLOW)/10_final.odb

# the project's own checks pointed at the ECO's layout, netlists and sign-off parasitics
ECO_CHECKS = CHECKS_DIR=build/checks-eco CHECK_DB=$(ECO_FLOW)/10_final.odb SCAN_NETLIST=$(ECO_FLOW)/final.v \
	SCAN_REPORT=$(ECO_FLOW)/reports/scan_chains.rpt XCHECK_NETLIST=$(ECO_NETLIST) XCHECK_SOURCES='$(ECO_RTL_FILES)' \
	CHECK_SPEF=build/signoff/$(TOP)_eco1/parasitics/ss_100C_1v60.spef

# no new shape on the reserved strips from the ECO, by the reserved tracks check on both layouts
STRIP_BASE_LOG ?= build/checks/reserved_tracks.log
STRIP_ECO_LOG ?= build/checks-eco/reserved_tracks.log

.PHONY: check-eco-strips
check-eco-strips:
	bash scripts/compare_strips.sh $(STRIP_BASE_LOG) $(STRIP_ECO_LOG)
