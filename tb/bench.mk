# Top-level testbench

BENCH_BUILD := build/bench
BENCH_RUNS := workload reset_core reset_host reset_apb gram_stall straddle back_to_back worst_case first_frame random_record last_slice narrow_window
BENCH_PERIOD := 6.4549
BENCH_RUN ?= workload
BENCH_BINARY := $(BENCH_BUILD)/verilator/Vsuperion_fbc_tb
BENCH_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                     RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                     RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                     RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
BENCH_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: test-bench sim-bench

# Take the file list from design.json, so that the bench builds what sign-off builds.
$(BENCH_BUILD)/files.f: design.json tb/bench.mk
	@mkdir -p $(BENCH_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(BENCH_SRAM_MODELS) tb/sg13g2_slgcp_1.sv $(BENCH_SOURCES) > $@

$(BENCH_BINARY): $(BENCH_BUILD)/files.f $(BENCH_SOURCES)
	@echo "== building the top-level testbench"
	verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal --timescale 1ns/1ps \
	  -f $(BENCH_BUILD)/files.f --top-module superion_fbc_tb -Mdir $(BENCH_BUILD)/verilator -o Vsuperion_fbc_tb \
	  > $(BENCH_BUILD)/build.log 2>&1 || { grep -m 20 '%Error' $(BENCH_BUILD)/build.log; exit 1; }

test-bench: $(BENCH_BINARY)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  echo "== bench run $$run"; \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$$run.log 2>&1; \
	  grep '^FIGURE' $(BENCH_BUILD)/$$run.log; \
	  grep 'ERROR' $(BENCH_BUILD)/$$run.log | head -12; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if grep -q '^BENCH PASS$$' $(BENCH_BUILD)/$$run.log && ! grep -q '^BENCH FAIL$$' $(BENCH_BUILD)/$$run.log; then \
	    echo "$$run: pass ($$milliseconds ms)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$run: FAIL ($$milliseconds ms), see $(BENCH_BUILD)/$$run.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# One run in the team simulator, four-state.
sim-bench: $(BENCH_BUILD)/files.f
	@echo "== bench run $(BENCH_RUN) in the simulator"
	$(SIM) -f $(BENCH_BUILD)/files.f --timescale 1ns/1ps --top superion_fbc_tb +test=$(BENCH_RUN) +period_ns=$(BENCH_PERIOD) \
	  | tee $(BENCH_BUILD)/$(BENCH_RUN).sim.log
	grep -q '^BENCH PASS$$' $(BENCH_BUILD)/$(BENCH_RUN).sim.log
