# The views are made from whatever the flow last wrote into FLOW_DIR, and nothing here changes
# the layout. Each view is read back once by the tool that consumes it.

HANDOFF_DIR ?= $(FLOW_DIR)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
# the models are compared with flat timing at every corner, so that hold at the boundary is covered
HANDOFF_CHECK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_READBACK := $(HANDOFF_DIR)/readback

HANDOFF_DB := $(FLOW_DIR)/10_final.odb
HANDOFF_STEP = HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_RUN)

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef \
	$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).lvs.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc) \
	$(HANDOFF_DIR)/$(TOP).pins $(HANDOFF_DIR)/rules.tcl
HANDOFF_CHECKS := $(HANDOFF_DIR)/reserved_tracks.txt \
	$(foreach name,gds abstract model netlists,$(HANDOFF_READBACK)/$(name).log)

.PHONY: handoff handoff-cases

# make handoff writes and reads back the views of ECO 1's layout too (mk/eco.mk), unless it is
# that layout's own call
HANDOFF_ECO ?= 1

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@grep -hE '^(PASS|FAIL)' $(HANDOFF_CHECKS:%.txt=%.log) | sort | uniq -c
ifeq ($(HANDOFF_ECO),1)
	@echo "== hand-off views of the ECO 1 layout"
	$(MAKE) --no-print-directory handoff-eco
endif

# every step runs on four threads, one session at a time
$(HANDOFF_DIR)/%: PNR_THREADS := 4

# layout, as the flow merged it with the cells' and the SRAM's own layouts
$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp -f $< $@

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DB) flow/handoff.tcl
	@mkdir -p $(@D)
	HANDOFF_STEP=abstract $(HANDOFF_STEP) -log $(HANDOFF_DIR)/abstract.log flow/handoff.tcl

# both netlists come from one session
$(HANDOFF_DIR)/$(TOP).lvs.v: $(HANDOFF_DIR)/$(TOP).v
	@test -f $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_DB) flow/handoff.tcl
	@mkdir -p $(@D)
	HANDOFF_STEP=netlist $(HANDOFF_STEP) -log $(HANDOFF_DIR)/netlist.log flow/handoff.tcl

$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DB) flow/handoff.tcl flow/extraction.tcl flow/extract_rc.tcl
	@mkdir -p $(@D)
	HANDOFF_STEP=parasitics HANDOFF_CORNER=$* $(HANDOFF_STEP) -log $(HANDOFF_DIR)/parasitics_$*.log flow/handoff.tcl

# one corner a session, functional mode, from the corner's own parasitics
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DB) $(FUNC_SDC) flow/handoff.tcl
	HANDOFF_STEP=model HANDOFF_CORNER=$* $(HANDOFF_STEP) -log $(HANDOFF_DIR)/model_$*.log flow/handoff.tcl

$(HANDOFF_DIR)/$(TOP)_func.sdc: $(FUNC_SDC)
$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(SHIFT_SDC)
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_DIR)/$(TOP)_ss_100C_1v60.spef $(HANDOFF_DB) flow/handoff.tcl
	HANDOFF_STEP=constraints HANDOFF_MODE=$* SDC_FILE=constraints/$*.sdc $(HANDOFF_STEP) -log $(HANDOFF_DIR)/constraints_$*.log flow/handoff.tcl

$(HANDOFF_DIR)/$(TOP).pins: $(FLOW_DIR)/final.def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $< $@

$(HANDOFF_DIR)/rules.tcl: flow/rules.tcl
	@mkdir -p $(@D)
	cp -f $< $@

# the free reserved tracks of the GDS, each open in the abstract
$(HANDOFF_DIR)/reserved_tracks.txt: $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef scripts/handoff_tracks.py
	$(PYTHON_EXE) scripts/handoff_tracks.py $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $@ > $(@:.txt=.log) || { cat $(@:.txt=.log); rm -f $@; exit 1; }
	@grep -v '^  ' $(@:.txt=.log)

# read-backs; a log is kept only when its read-back passes
$(HANDOFF_READBACK)/gds.log: $(HANDOFF_DIR)/$(TOP).gds scripts/handoff_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff_gds.py $< $(TOP) > $@.new || { cat $@.new; exit 1; }
	@mv -f $@.new $@ && cat $@

$(HANDOFF_READBACK)/abstract.log: $(HANDOFF_DIR)/$(TOP).lef scripts/handoff_abstract.tcl
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_RUN) scripts/handoff_abstract.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv -f $@.new $@ && grep -E '^(PASS|FAIL|abstract:)' $@

$(HANDOFF_READBACK)/model.log: $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
		$(HANDOFF_DIR)/$(TOP).v scripts/handoff_model.tcl
	@mkdir -p $(@D)
	@rm -f $@.new
	for corner in $(HANDOFF_CHECK_CORNERS); do \
		HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner HANDOFF_VIEW=flat $(PNR_RUN) scripts/handoff_model.tcl >> $@.new 2>&1 || { tail -20 $@.new; exit 1; }; \
		HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner HANDOFF_VIEW=model $(PNR_RUN) scripts/handoff_model.tcl >> $@.new 2>&1 || { tail -30 $@.new; exit 1; }; \
	done
	@mv -f $@.new $@ && grep -vE '^(read |generated-by|\[)' $@

$(HANDOFF_READBACK)/netlists.log: $(HANDOFF_DIR)/$(TOP).lvs.v $(HANDOFF_DIR)/$(TOP)_func.sdc \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef) scripts/handoff_readback.tcl
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' $(PNR_RUN) scripts/handoff_readback.tcl > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@mv -f $@.new $@ && grep -E '^(PASS|FAIL|netlist|timing|readback)' $@

# The free-track check must fail on an abstract that obstructs a free track, and on one that
# leaves a crossed track open; each case is made from the real abstract. The model check must fail
# on the ss model against the flat figures of ff.
HANDOFF_CASES := $(HANDOFF_READBACK)/cases

handoff-cases: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_READBACK)/model.log
	@mkdir -p $(HANDOFF_CASES)
	@awk '/^  OBS/ {obs = 1} obs && /LAYER met4/ {print; print "     RECT  0 0 5 10 ;"; next} {print}' \
		$(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_CASES)/covered.lef
	@awk '/^  OBS/ {obs = 1} obs && /LAYER/ {layer = $$2} obs && layer == "met4" && /RECT/ && $$4 - $$2 > 100 {next} {print}' \
		$(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_CASES)/opened.lef
	@passed=0; failed=0; \
	for case in covered:'FAIL free tracks under' opened:'FAIL crossed tracks left open'; do \
		name=$${case%%:*}; expected=$${case#*:}; \
		if $(PYTHON_EXE) scripts/handoff_tracks.py $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_CASES)/$$name.lef $(HANDOFF_CASES)/$$name.txt > $(HANDOFF_CASES)/$$name.log 2>&1; then \
			echo "FAIL case $$name: the check passed"; failed=$$((failed + 1)); \
		elif grep -q "^$$expected" $(HANDOFF_CASES)/$$name.log; then \
			echo "pass case $$name: $$(grep -m1 "^$$expected" $(HANDOFF_CASES)/$$name.log)"; passed=$$((passed + 1)); \
		else \
			echo "FAIL case $$name: the check failed otherwise"; tail -3 $(HANDOFF_CASES)/$$name.log; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [[ $$failed -eq 0 ]]
	@mkdir -p $(HANDOFF_CASES)/swapped
	@cp -f $(HANDOFF_READBACK)/model_flat_ff_n40C_1v95.txt $(HANDOFF_CASES)/swapped/model_flat_ss_100C_1v60.txt
	@if HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_CASES)/swapped HANDOFF_CORNER=ss_100C_1v60 HANDOFF_VIEW=model \
			$(PNR_RUN) scripts/handoff_model.tcl > $(HANDOFF_CASES)/swapped.log 2>&1; then \
		echo "FAIL case swapped: the ss model passed against ff flat timing"; exit 1; \
	elif grep -q '^FAIL model: ss_100C_1v60 model against flat timing' $(HANDOFF_CASES)/swapped.log; then \
		echo "pass case swapped: $$(grep -m1 '^FAIL model' $(HANDOFF_CASES)/swapped.log)"; \
	else \
		echo "FAIL case swapped: the check failed otherwise"; tail -3 $(HANDOFF_CASES)/swapped.log; exit 1; \
	fi
