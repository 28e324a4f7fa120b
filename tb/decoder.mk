# Decoder lane unit testbench

DECODER_BUILD := build/decoder/bench
DECODER_CASES := tests/cases/decoder_lane
DECODER_SLICES ?= 1 2 4
DECODER_SEEDS ?= 1 2
DECODER_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,\
                       RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
DECODER_RTL := rtl/superion_pkg.sv rtl/clock_gate.sv rtl/sram_1p_256x64.sv rtl/decoder_unpacker.sv rtl/decoder_group_parser.sv \
               rtl/decoder_residuals.sv rtl/decoder_reconstruct.sv rtl/decoder_line_store.sv rtl/decoder_lane.sv
DECODER_SOURCES := $(DECODER_RTL) $(DECODER_SRAM_MODELS) tb/sg13g2_slgcp_1.sv tb/decoder_lane_tb.sv

.PHONY: test-decoder decoder-vectors test-decoder-sim

decoder-vectors:
	python3 tb/make_decoder_vectors.py --out $(DECODER_CASES)

$(DECODER_BUILD)/slices%/Vdecoder_lane_tb: $(DECODER_SOURCES)
	@echo "== building the decoder lane testbench, SLICES = $*"
	mkdir -p $(DECODER_BUILD)/slices$*
	verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	  -GSLICES=$* --top-module decoder_lane_tb -Mdir $(DECODER_BUILD)/slices$* $(DECODER_SOURCES) \
	  > $(DECODER_BUILD)/slices$*/build.log 2>&1 || { tail -40 $(DECODER_BUILD)/slices$*/build.log; exit 1; }

test-decoder: $(foreach slices,$(DECODER_SLICES),$(DECODER_BUILD)/slices$(slices)/Vdecoder_lane_tb)
	@for slices in $(DECODER_SLICES); do \
	  for seed in $(DECODER_SEEDS); do \
	    echo "== decoder lane run, SLICES = $$slices, seed $$seed"; \
	    log=$(DECODER_BUILD)/slices$$slices/run_$$seed.log; \
	    set -o pipefail; $(DECODER_BUILD)/slices$$slices/Vdecoder_lane_tb +cases=$(DECODER_CASES) +seed=$$seed | tee $$log || exit 1; \
	    grep -q "^BENCH PASS" $$log || exit 1; \
	  done; \
	done

# Same bench in the team simulator
test-decoder-sim:
	@echo "== decoder lane run in the simulator"
	mkdir -p $(DECODER_BUILD)
	set -o pipefail; $(SIM) +define+FUNCTIONAL --top decoder_lane_tb --seed 1 $(DECODER_SOURCES) \
	  +cases=$(DECODER_CASES) +seed=1 | tee $(DECODER_BUILD)/sim.log
	grep -q "^BENCH PASS" $(DECODER_BUILD)/sim.log
