# The testbench on a netlist of the ECO 1 build, one run for each test of a design file: the release
# 1.2 testbench unchanged (table in build/eco/base_bench/results.tsv) and the ECO's patched
# testbench (table in build/eco/patched_bench/results.tsv)

ECO_BENCH_NETLIST ?= build/eco/synth/topsail_ulc.v
ECO_BENCH_DIR ?= build/eco/base_bench
ECO_PATCHED_BENCH_DIR ?= build/eco/patched_bench
ECO_BENCH_SECONDS ?= 900
ECO_BENCH_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: eco-base-bench eco-patched-bench

# The release 1.2 registers test takes 0x050 and 0x054 as unmapped. Its run passes when its only
# errors are the reads of those two words completing without apb_pslverr and, following from them,
# the shortfall of refused transfers. The transfer trace gives the count of refused transfers, which
# must fall short of the test's minimum by no more than those two reads.
define ECO_BENCH_REGISTERS
expected=$$(printf '%s\n' 'read of 050 completed without apb_pslverr' 'read of 054 completed without apb_pslverr'); \
minimum=$$(sed -nE 's/.*apb_errors_seen >= ([0-9]+), "refused transfers".*/\1/p' tb/ulc_tb_tests.svh); \
refused=$$(grep -E '^apb (read|write) ' $$log | grep ' pslverr' | grep -vc 'cut by presetn' || true); \
if [ -n "$$minimum" ] && [ $$refused -lt $$minimum ]; then \
	expected=$$(printf '%s\n' "$$expected" 'the run did not reach its case: refused transfers'); \
fi; \
errors=$$(sed -nE 's/^ERROR test=registers cycle=[0-9]+ //p' $$log); \
count=$$(printf '%s\n' "$$expected" | wc -l); \
if [ $$status -eq 0 ] && [ -n "$$minimum" ] && [ $$((refused + 2)) -ge $$minimum ] \
		&& [ "$$(printf '%s\n' "$$errors" | sort)" = "$$(printf '%s\n' "$$expected" | sort)" ] \
		&& [ "$$verdict" = "BENCH FAIL registers: $$count errors" ]; then \
	result=PASS; first="only the reads of 050 and 054, $$refused transfers refused"; \
else \
	first=$$(printf '%s\n' "$$errors" | grep -vxF "$$expected" | head -1); \
	[ -z "$$first" ] || first="ERROR $$first"; \
fi
endef

# $(call eco_bench_runs,DIR,DESIGN_FILE,TESTBENCH,EXTRA_JUDGE)
# A run passes only when its log closes with BENCH PASS, or when EXTRA_JUDGE accepts it. A run that
# cannot start, stops on an error or reaches the time limit is a failure, and every run is listed
# whatever the others did.
define eco_bench_runs
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(ECO_BENCH_MODELS)/primitives.v $(ECO_BENCH_MODELS)/sky130_fd_sc_hd.v \
		sim/sky130_sram_1kbyte_1rw1r_32x256_8.v $(ECO_BENCH_NETLIST) $(3) > $(1)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("$(2)"))["bench"]["plusargs"]))' > $(1)/runs.txt
	printf 'test\tresult\tdetail\n' > $(1)/results.tsv
	failed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed -E 's/^\+test=//; s/^\+//; s/ \+/,/g'); \
		log=$(1)/$$name.log; \
		start=$$SECONDS; \
		status=0; \
		if [ ! -f $(ECO_BENCH_NETLIST) ]; then \
			echo "netlist $(ECO_BENCH_NETLIST) is missing" > $$log; status=1; \
		else \
			timeout $(ECO_BENCH_SECONDS) $(call SIM_NETLIST_RUN,$(1)/files.f,topsail_ulc_tb) $$plusargs +apb_trace \
				> $$log 2>&1 < /dev/null || status=$$?; \
		fi; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
		result=FAIL; first=; \
		if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
			result=PASS; \
		fi; \
		$(if $(4),[ $$result = PASS ] || { $(4); };) \
		if [ $$result = FAIL ]; then \
			failed=$$((failed + 1)); \
			[ -n "$$first" ] || first=$$(grep -m1 '^ERROR ' $$log || grep -m1 -i 'error' $$log || true); \
			[ $$status -eq 124 ] && first="no verdict within $(ECO_BENCH_SECONDS) s"; \
			[ -n "$$first" ] || first="exit $$status, no verdict: $$(tail -1 $$log)"; \
		fi; \
		printf '%s\t%s\t%s\n' "$$name" "$$result" "$$first" >> $(1)/results.tsv; \
		echo "$$name: $$result in $$((SECONDS - start)) s"; \
	done < $(1)/runs.txt; \
	column -t -s "$$(printf '\t')" $(1)/results.tsv; \
	echo "netlist $(ECO_BENCH_NETLIST): $$failed of $$(wc -l < $(1)/runs.txt) runs failed"; \
	[ $$failed -eq 0 ]
endef

eco-base-bench:
	$(call eco_bench_runs,$(ECO_BENCH_DIR),design.json,tb/topsail_ulc_tb.sv,[ "$$name" != registers ] || { $(ECO_BENCH_REGISTERS); })

eco-patched-bench: $(ECO_SRC)/applied
	$(call eco_bench_runs,$(ECO_PATCHED_BENCH_DIR),eco/design.json,$(ECO_SRC)/tb/topsail_ulc_tb.sv)
