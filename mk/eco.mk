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
