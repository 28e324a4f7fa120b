# Recompress path smoke testbenches

RECOMPRESS_BUILD := build/recompress/bench
RECOMPRESS_CASES := tests/cases/recompress_engine
RECOMPRESS_RUNS ?= 2:1:18 1:2:18 0:3:18 2:4:3260
RECOMPRESS_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,\
                          RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                          RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                          RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
RECOMPRESS_RTL := rtl/superion_pkg.sv rtl/sync_cell.sv rtl/clock_gate.sv rtl/flop_fifo.sv \
                  rtl/sram_1p_256x64.sv rtl/sram_1p_256x32.sv rtl/sram_2p_256x32.sv \
                  rtl/host_fifo.sv rtl/window_walker.sv rtl/merge_reader.sv rtl/merge_buffer.sv \
                  rtl/record_buffer.sv rtl/reset_stage.sv rtl/recompress_engine.sv \
                  $(filter-out rtl/decoder_lane.sv,$(wildcard rtl/decoder_*.sv)) rtl/decoder_lane.sv \
                  $(filter-out rtl/encoder_lane.sv,$(wildcard rtl/encoder_*.sv)) rtl/encoder_lane.sv
RECOMPRESS_SOURCES := $(RECOMPRESS_RTL) $(RECOMPRESS_SRAM_MODELS) tb/sg13g2_slgcp_1.sv tb/recompress_smoke_tb.sv
REGISTERS_SOURCES := rtl/superion_pkg.sv rtl/sync_cell.sv rtl/clock_gate.sv tb/sg13g2_slgcp_1.sv rtl/pulse_sync.sv \
                     rtl/config_handshake.sv rtl/apb_registers.sv tb/apb_registers_smoke_tb.sv
RECOMPRESS_VERILATOR := verilator --binary --timing -j 3 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL

.PHONY: test-recompress recompress-vectors test-recompress-sim

recompress-vectors:
	python3 tb/make_recompress_vectors.py

$(RECOMPRESS_BUILD)/engine/Vrecompress_smoke_tb: $(RECOMPRESS_SOURCES)
	@echo "== building the recompress engine smoke testbench"
	mkdir -p $(@D)
	$(RECOMPRESS_VERILATOR) --top-module recompress_smoke_tb -Mdir $(@D) $(RECOMPRESS_SOURCES) \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

$(RECOMPRESS_BUILD)/registers/Vapb_registers_smoke_tb: $(REGISTERS_SOURCES)
	@echo "== building the APB register smoke testbench"
	mkdir -p $(@D)
	$(RECOMPRESS_VERILATOR) --top-module apb_registers_smoke_tb -Mdir $(@D) $(REGISTERS_SOURCES) \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

# Each run is grant mode:seed:frame lines. Grant mode 0 grants every cycle, 1 at random, and 2 one
# cycle in three plus the idle tail of each line. The short frame keeps the prefetch near the
# window's rows, the full frame gives the throughput figure.
test-recompress: $(RECOMPRESS_BUILD)/engine/Vrecompress_smoke_tb $(RECOMPRESS_BUILD)/registers/Vapb_registers_smoke_tb
	@echo "== APB register smoke run"
	@set -o pipefail; $(RECOMPRESS_BUILD)/registers/Vapb_registers_smoke_tb | tee $(RECOMPRESS_BUILD)/registers.log
	@grep -q "^BENCH PASS" $(RECOMPRESS_BUILD)/registers.log
	@for run in $(RECOMPRESS_RUNS); do \
	  IFS=: read mode seed lines <<< "$$run"; \
	  echo "== recompress engine smoke run, grant mode $$mode, seed $$seed, frame of $$lines lines"; \
	  log=$(RECOMPRESS_BUILD)/engine_$${mode}_$${seed}_$${lines}.log; \
	  set -o pipefail; $(RECOMPRESS_BUILD)/engine/Vrecompress_smoke_tb +cases=$(RECOMPRESS_CASES) \
	    +grant=$$mode +seed=$$seed +frame_lines=$$lines | tee $$log || exit 1; \
	  grep -q "^BENCH PASS" $$log || exit 1; \
	done

# Same engine bench in the team simulator
test-recompress-sim:
	@echo "== recompress engine smoke run in the simulator"
	mkdir -p $(RECOMPRESS_BUILD)
	set -o pipefail; $(SIM) +define+FUNCTIONAL --top recompress_smoke_tb --seed 1 $(RECOMPRESS_SOURCES) \
	  +cases=$(RECOMPRESS_CASES) +grant=2 +seed=1 | tee $(RECOMPRESS_BUILD)/sim.log
	grep -q "^BENCH PASS" $(RECOMPRESS_BUILD)/sim.log
