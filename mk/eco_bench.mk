# The release 1.2 testbench, unchanged, on a netlist of the ECO 1 build: one run for each test of
# design.json, the table in build/eco/base_bench/results.tsv

ECO_BENCH_NETLIST ?= build/eco/synth/topsail_ulc.v
ECO_BENCH_DIR ?= build/eco/base_bench
ECO_BENCH_SECONDS ?= 900
ECO_BENCH_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: eco-base-bench

# A run passes only when its log closes with BENCH PASS. A run that cannot start, stops on an
# error or reaches the time limit is a failure, and every run is listed whatever the others did.
eco-base-bench:
	rm -rf $(ECO_BENCH_DIR) && mkdir -p $(ECO_BENCH_DIR)
	printf '%s\n' $(ECO_BENCH_MODELS)/primitives.v $(ECO_BENCH_MODELS)/sky130_fd_sc_hd.v \
		sim/sky130_sram_1kbyte_1rw1r_32x256_8.v $(ECO_BENCH_NETLIST) tb/topsail_ulc_tb.sv > $(ECO_BENCH_DIR)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(ECO_BENCH_DIR)/runs.txt
	printf 'test\tresult\tfirst error\n' > $(ECO_BENCH_DIR)/results.tsv
	failed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed -E 's/^\+test=//; s/^\+//; s/ \+/,/g'); \
		log=$(ECO_BENCH_DIR)/$$name.log; \
		start=$$SECONDS; \
		status=0; \
		if [ ! -f $(ECO_BENCH_NETLIST) ]; then \
			echo "netlist $(ECO_BENCH_NETLIST) is missing" > $$log; status=1; \
		else \
			timeout $(ECO_BENCH_SECONDS) $(call SIM_NETLIST_RUN,$(ECO_BENCH_DIR)/files.f,topsail_ulc_tb) $$plusargs \
				> $$log 2>&1 < /dev/null || status=$$?; \
		fi; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
		if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
			result=PASS; first=; \
		else \
			result=FAIL; failed=$$((failed + 1)); \
			first=$$(grep -m1 '^ERROR ' $$log || grep -m1 -i 'error' $$log || true); \
			[ $$status -eq 124 ] && first="no verdict within $(ECO_BENCH_SECONDS) s"; \
			[ -n "$$first" ] || first="exit $$status, no verdict: $$(tail -1 $$log)"; \
		fi; \
		printf '%s\t%s\t%s\n' "$$name" "$$result" "$$first" >> $(ECO_BENCH_DIR)/results.tsv; \
		echo "$$name: $$result in $$((SECONDS - start)) s"; \
	done < $(ECO_BENCH_DIR)/runs.txt; \
	column -t -s "$$(printf '\t')" $(ECO_BENCH_DIR)/results.tsv; \
	echo "netlist $(ECO_BENCH_NETLIST): $$failed of $$(wc -l < $(ECO_BENCH_DIR)/runs.txt) runs failed"; \
	[ $$failed -eq 0 ]
