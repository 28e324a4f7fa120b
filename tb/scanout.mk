# Scanout smoke testbench

SCANOUT_BUILD := build/scanout/smoke
SCANOUT_CASE ?= tests/cases/first_frame
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCANOUT_SRAM_MODELS := $(addprefix $(SRAM_MODELS)/,RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                       RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                       RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
SCANOUT_SOURCES := rtl/superion_pkg.sv $(filter-out rtl/superion_pkg.sv,$(wildcard rtl/*.sv)) tb/sg13g2_slgcp_1.sv \
                   $(SCANOUT_SRAM_MODELS) tb/scanout_smoke_tb.sv

.PHONY: test-scanout test-scanout-sim

$(SCANOUT_BUILD)/Vscanout_smoke_tb: $(SCANOUT_SOURCES)
	@echo "== building the scanout smoke testbench"
	mkdir -p $(SCANOUT_BUILD)
	verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  +define+FUNCTIONAL --top-module scanout_smoke_tb -Mdir $(SCANOUT_BUILD) $(SCANOUT_SOURCES) > $(SCANOUT_BUILD)/build.log 2>&1 \
	  || { tail -40 $(SCANOUT_BUILD)/build.log; exit 1; }

test-scanout: $(SCANOUT_BUILD)/Vscanout_smoke_tb
	@echo "== scanout smoke run: $(SCANOUT_CASE)"
	set -o pipefail; $(SCANOUT_BUILD)/Vscanout_smoke_tb +case=$(SCANOUT_CASE) | tee $(SCANOUT_BUILD)/run.log
	grep -q "^SMOKE PASS" $(SCANOUT_BUILD)/run.log
	@echo "== scanout smoke run with a GRAM stall past the recovery limit"
	set -o pipefail; $(SCANOUT_BUILD)/Vscanout_smoke_tb +case=$(SCANOUT_CASE) +stall_line=4 +stall_cycles=400 | tee $(SCANOUT_BUILD)/stall.log
	grep -q "^SMOKE PASS" $(SCANOUT_BUILD)/stall.log
	@echo "== scanout smoke run with a frame cut short and strobes past the last active line"
	set -o pipefail; $(SCANOUT_BUILD)/Vscanout_smoke_tb +case=$(SCANOUT_CASE) +cut_line=9 +extra_strobes=2 | tee $(SCANOUT_BUILD)/edges.log
	grep -q "^SMOKE PASS" $(SCANOUT_BUILD)/edges.log

# The same run in the team simulator, which also starts every register unknown
test-scanout-sim:
	@echo "== scanout smoke run in the simulator: $(SCANOUT_CASE)"
	mkdir -p $(SCANOUT_BUILD)
	echo "+define+FUNCTIONAL" > $(SCANOUT_BUILD)/files.f
	for file in $(SCANOUT_SOURCES); do realpath $$file; done >> $(SCANOUT_BUILD)/files.f
	set -o pipefail; $(SIM) -f $(SCANOUT_BUILD)/files.f --top scanout_smoke_tb +case=$(SCANOUT_CASE) | tee $(SCANOUT_BUILD)/sim.log
	grep -q "^SMOKE PASS" $(SCANOUT_BUILD)/sim.log
