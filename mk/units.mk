# Unit testbenches, run by the simulator on the kit's functional cell models. COUNTER_SOURCE
# and UNIT_ARGS point a run at another copy of the counter or another expected value.

UNITS_DIR ?= build/units
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
COUNTER_SOURCE ?= rtl/ulc_apb_counter.sv
UNIT_ARGS ?=

.PHONY: units

units:
	@mkdir -p $(UNITS_DIR)
	printf '%s\n' $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v rtl/ulc_clock_gate.sv \
		$(COUNTER_SOURCE) tb/ulc_apb_counter_tb.sv > $(UNITS_DIR)/counter.f
	$(SIM_RUN) $(SIM_GATE_FLAGS) -f $(UNITS_DIR)/counter.f --top ulc_apb_counter_tb $(UNIT_ARGS) > $(UNITS_DIR)/counter.log 2>&1 \
		|| { tail -20 $(UNITS_DIR)/counter.log; exit 1; }
	grep "^counter unit" $(UNITS_DIR)/counter.log
	grep -q "^counter unit: PASS" $(UNITS_DIR)/counter.log
