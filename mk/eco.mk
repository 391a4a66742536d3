# ECO 1 on the routed release 1.2 database: the patched sources, their synthesis and the ECO stages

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
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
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
