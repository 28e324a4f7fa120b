# Encoder lane unit testbench

ENCODER_BUILD := build/encoder/bench
ENCODER_CASES := tests/cases/encoder_lane
ENCODER_SEEDS ?= 1 2 3
ENCODER_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,\
                       RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
ENCODER_SOURCES := rtl/superion_pkg.sv rtl/clock_gate.sv tb/sg13g2_slgcp_1.sv rtl/encoder_cost.sv rtl/encoder_line.sv rtl/encoder_packer.sv \
                   rtl/encoder_lane.sv rtl/sram_1p_256x64.sv $(ENCODER_SRAM_MODELS) tb/encoder_history_check.sv tb/encoder_lane_tb.sv

.PHONY: test-encoder encoder-vectors test-encoder-sim

encoder-vectors:
	python3 tb/make_encoder_vectors.py

$(ENCODER_BUILD)/Vencoder_lane_tb: $(ENCODER_SOURCES)
	@echo "== building the encoder lane testbench"
	mkdir -p $(ENCODER_BUILD)
	verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  +define+FUNCTIONAL --top-module encoder_lane_tb -Mdir $(ENCODER_BUILD) $(ENCODER_SOURCES) > $(ENCODER_BUILD)/build.log 2>&1 \
	  || { tail -40 $(ENCODER_BUILD)/build.log; exit 1; }

test-encoder: $(ENCODER_BUILD)/Vencoder_lane_tb
	@for seed in $(ENCODER_SEEDS); do \
	  echo "== encoder lane run, seed $$seed"; \
	  set -o pipefail; $(ENCODER_BUILD)/Vencoder_lane_tb +cases=$(ENCODER_CASES) +seed=$$seed | tee $(ENCODER_BUILD)/run_$$seed.log || exit 1; \
	  grep -q "^BENCH PASS" $(ENCODER_BUILD)/run_$$seed.log || exit 1; \
	done

# Same bench in the team simulator
test-encoder-sim:
	@echo "== encoder lane run in the simulator"
	mkdir -p $(ENCODER_BUILD)
	set -o pipefail; $(SIM) +define+FUNCTIONAL --timescale 1ns/1ps --threads 4 --top encoder_lane_tb --seed 1 $(ENCODER_SOURCES) \
	  +cases=$(ENCODER_CASES) +seed=1 | tee $(ENCODER_BUILD)/sim.log
	grep -q "^BENCH PASS" $(ENCODER_BUILD)/sim.log
