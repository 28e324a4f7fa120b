# Superion-FBC build

SHELL := /bin/bash
export PYTHONDONTWRITEBYTECODE := 1

LEVELS := scanout_partition superion_fbc

include tools/tools.mk
-include tools/layout.mk
-include model/model.mk
-include tb/decoder.mk
-include tb/encoder.mk
-include tb/scanout.mk
-include tb/recompress.mk
-include tb/bench.mk
-include flow/flow.mk
-include checks/checks.mk

.PHONY: help ci test signoff

test: model-test test-decoder test-encoder test-scanout test-recompress test-bench

help:
	@echo "make ci       what CI runs on every landing"
	@echo "make test     model tests, unit testbenches and the top-level testbench"
	@echo "make signoff  every level from a clean checkout to GDS, then sign-off"

ci:
	python3 scripts/ci.py

# Every level from the netlist to GDS, then sign-off of both levels and the
# project checks. The partition goes first, since the top's DRC, LVS and
# levels checks read its passed report. A level whose sign-off fails still
# lets the rest run, and the target fails at the end. SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_CONFIGS := scanout_partition superion_fbc

signoff:
	rm -f build/signoff_failures
	$(MAKE) synth-scanout_partition
	$(MAKE) layout-results-scanout_partition layout-abstract-scanout_partition
	$(MAKE) synth-superion_fbc
	$(MAKE) layout-results-superion_fbc
	$(MAKE) --no-print-directory $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
	$(MAKE) -k checks || echo checks >> build/signoff_failures
	@if [ -s build/signoff_failures ]; then echo "signoff: failed: $$(tr '\n' ' ' < build/signoff_failures)"; exit 1; fi
	@echo "signoff: every configuration and the project checks passed"

# One configuration's sign-off, with its log
$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	mkdir -p build/signoff_logs
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_logs/$*.log 2>&1 || echo $* >> build/signoff_failures
	@echo "== sign-off of $*:"; tail -n 12 build/signoff_logs/$*.log

.PHONY: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))

# Hand-off views of the released block, from the last sign-off runs of both levels
HANDOFF := build/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# level:folder of its views:sign-off configuration
HANDOFF_SOURCES := scanout_partition:build/scanout_partition:scanout_partition superion_fbc:build/superion_fbc:superion_fbc
handoff_views = $(addprefix $(HANDOFF)/$(1),.gds .lef .v _slow.lib _typ.lib _fast.lib _func.sdc _shift.sdc \
                $(foreach corner,slow typ fast,_shift_$(corner).lib) $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef))

handoff: layout-results-scanout_partition build/scanout_partition/scanout_partition.lef layout-results-superion_fbc layout-abstract-superion_fbc
	mkdir -p $(HANDOFF)
	for source in $(HANDOFF_SOURCES); do \
	  level=$${source%%:*} && rest=$${source#*:} && folder=$${rest%%:*} && config=$${rest#*:} && \
	  cp $$folder/final.gds $(HANDOFF)/$$level.gds && \
	  cp $$folder/final.v $(HANDOFF)/$$level.v && \
	  cp $$folder/$$level.lef $(HANDOFF)/$$level.lef && \
	  for corner in slow typ fast; do \
	    cp $$folder/$${level}_$$corner.lib $$folder/$${level}_shift_$$corner.lib $(HANDOFF)/ || exit 1; \
	  done && \
	  for mode in func shift; do cp flow/$$level/$$mode.sdc $(HANDOFF)/$${level}_$$mode.sdc; done && \
	  for spef in build/signoff/$$config/parasitics/*.spef; do \
	    test -f "$$spef" || { echo "handoff: no parasitics for $$config, run its sign-off first"; exit 1; }; \
	    cp $$spef $(HANDOFF)/$${level}_$$(basename $$spef); \
	  done || exit 1; \
	done
	@ls -l $(HANDOFF)
	@missing=0; for view in $(foreach level,$(LEVELS),$(call handoff_views,$(level))); do \
	  test -s $$view || { echo "handoff: missing $$view"; missing=1; }; \
	done; test $$missing -eq 0
	@echo "handoff: every view of both levels is in $(HANDOFF)"

.PHONY: handoff

# Readback of the hand-off views with the open tools, as an integrator would
# load them. It reads the views and checks none of sign-off's results.
READBACK := $(HANDOFF)/readback
READBACK_PYTHON ?= $(or $(PYTHON_EXE),python3)
READBACK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
READBACK_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
READBACK_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
READBACK_CLOCKS := core_clk host_clk apb_clk
READBACK_CORNER_slow := slow_1p08V_125C
READBACK_CORNER_fast := fast_1p32V_m40C
READBACK_SIGNOFF := build/signoff/superion_fbc/timing/func
readback_sta = sta -no_init -no_splash -exit
readback_libs = $(READBACK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(wildcard $(READBACK_KIT)/sg13g2_sram/lib/RM_IHPSG13_*_$(1).lib)

.PHONY: handoff-readback handoff-readback-shift handoff-readback-selftest handoff-readback-shift-selftest

handoff-readback:
	@echo "== readback of the views in $(HANDOFF)"
	@missing=0; for view in $(foreach level,$(LEVELS),$(call handoff_views,$(level))); do \
	  test -s $$view || { echo "FAIL: $$view is missing, run make handoff"; missing=1; }; \
	done; test $$missing -eq 0
	rm -rf $(READBACK)
	mkdir -p $(READBACK)

	@echo "== pins of the top's LEF against its GDS"
	$(READBACK_PYTHON) scripts/handoff_readback.py pins --lef $(HANDOFF)/superion_fbc.lef --gds $(HANDOFF)/superion_fbc.gds --map $(READBACK_MAP) \
	  --edges $(READBACK)/pin_edges.tsv

	@echo "== reserved Metal5 tracks over the top's GDS"
	$(READBACK_PYTHON) scripts/handoff_readback.py reserve --gds $(HANDOFF)/superion_fbc.gds --map $(READBACK_MAP) --tech-lef $(READBACK_TECH_LEF)

	@echo "== port slacks of the top from its Liberty views, in a chip netlist"
	python3 scripts/handoff_readback.py wrapper --lef $(HANDOFF)/superion_fbc.lef --out $(READBACK)/chip.v
	set -o pipefail; for pair in slow:$(READBACK_CORNER_slow) fast:$(READBACK_CORNER_fast); do \
	  corner=$${pair%%:*} && cells=$${pair#*:} && \
	  python3 scripts/handoff_readback.py insertion --lib $(HANDOFF)/superion_fbc_$$corner.lib --out $(READBACK)/$${corner}_latency.sdc $(READBACK_CLOCKS) && \
	  READBACK_CORNER=$$corner READBACK_WRAPPER=$(READBACK)/chip.v READBACK_SDC=scripts/handoff_chip.sdc \
	    READBACK_LATENCY=$(READBACK)/$${corner}_latency.sdc READBACK_OUT=$(READBACK)/$${corner}_ports.tsv \
	    READBACK_LIBS="$(READBACK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$$cells.lib $(HANDOFF)/superion_fbc_$$corner.lib" \
	    $(readback_sta) scripts/handoff_timing.tcl 2>&1 | tee $(READBACK)/$${corner}_timing.log | grep '^readback:' || exit 1; \
	done
	python3 scripts/handoff_readback.py table --slow $(READBACK)/slow_ports.tsv --fast $(READBACK)/fast_ports.tsv \
	  --signoff $(READBACK_SIGNOFF)/$(READBACK_CORNER_slow)/sta.tsv $(READBACK_SIGNOFF)/$(READBACK_CORNER_fast)/sta.tsv \
	  --out $(READBACK)/ports.rst

	@echo "== routed netlists and slow parasitics of both levels"
	set -o pipefail; READBACK_TOP=scanout_partition READBACK_NETLIST=$(HANDOFF)/scanout_partition.v \
	  READBACK_SPEF=$(HANDOFF)/scanout_partition_$(READBACK_CORNER_slow).spef READBACK_LIBS="$(call readback_libs,$(READBACK_CORNER_slow))" \
	  $(readback_sta) scripts/handoff_parasitics.tcl 2>&1 | tee $(READBACK)/scanout_partition_parasitics.log | grep '^readback:'
	python3 scripts/handoff_readback.py parasitics --log $(READBACK)/scanout_partition_parasitics.log
	set -o pipefail; READBACK_TOP=superion_fbc READBACK_NETLIST=$(HANDOFF)/superion_fbc.v \
	  READBACK_SPEF=$(HANDOFF)/superion_fbc_$(READBACK_CORNER_slow).spef \
	  READBACK_LIBS="$(call readback_libs,$(READBACK_CORNER_slow)) $(HANDOFF)/scanout_partition_slow.lib" \
	  $(readback_sta) scripts/handoff_parasitics.tcl 2>&1 | tee $(READBACK)/superion_fbc_parasitics.log | grep '^readback:'
	python3 scripts/handoff_readback.py parasitics --log $(READBACK)/superion_fbc_parasitics.log
	$(MAKE) --no-print-directory handoff-readback-shift
	@echo "== readback done, port slacks in $(READBACK)/ports.rst and $(READBACK)/shift/ports.rst"

# The shift views alone, timed in the same chip netlist with the chip's shift
# constraints. It needs no parasitics, so it also runs before a sign-off.
READBACK_SHIFT := $(READBACK)/shift
READBACK_SHIFT_BUDGET := 10.0
READBACK_SHIFT_SDC ?= scripts/handoff_chip_shift.sdc

handoff-readback-shift:
	@echo "== shift views in $(HANDOFF)"
	@missing=0; for view in $(HANDOFF)/superion_fbc.lef $(foreach level,$(LEVELS),$(foreach corner,slow typ fast,$(HANDOFF)/$(level)_shift_$(corner).lib)); do \
	  test -s $$view || { echo "FAIL: $$view is missing, run make handoff"; missing=1; }; \
	done; test $$missing -eq 0
	rm -rf $(READBACK_SHIFT)
	mkdir -p $(READBACK_SHIFT)

	@echo "== shift-mode port slacks of the top from its shift views, in a chip netlist"
	python3 scripts/handoff_readback.py wrapper --lef $(HANDOFF)/superion_fbc.lef --out $(READBACK_SHIFT)/chip.v
	set -o pipefail; for pair in slow:$(READBACK_CORNER_slow) fast:$(READBACK_CORNER_fast); do \
	  corner=$${pair%%:*} && cells=$${pair#*:} && \
	  python3 scripts/handoff_readback.py insertion --lib $(HANDOFF)/superion_fbc_shift_$$corner.lib \
	    --out $(READBACK_SHIFT)/$${corner}_latency.sdc $(READBACK_CLOCKS) && \
	  READBACK_CORNER=$$corner READBACK_WRAPPER=$(READBACK_SHIFT)/chip.v READBACK_SDC=$(READBACK_SHIFT_SDC) \
	    READBACK_LATENCY=$(READBACK_SHIFT)/$${corner}_latency.sdc READBACK_OUT=$(READBACK_SHIFT)/$${corner}_ports.tsv \
	    READBACK_BUDGET=$(READBACK_SHIFT_BUDGET) \
	    READBACK_LIBS="$(READBACK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$$cells.lib $(HANDOFF)/superion_fbc_shift_$$corner.lib" \
	    $(readback_sta) scripts/handoff_timing.tcl 2>&1 | tee $(READBACK_SHIFT)/$${corner}_timing.log | grep '^readback:' || exit 1; \
	done
	python3 scripts/handoff_readback.py shift-table --slow $(READBACK_SHIFT)/slow_ports.tsv --fast $(READBACK_SHIFT)/fast_ports.tsv \
	  --log $(READBACK_SHIFT)/slow_timing.log $(READBACK_SHIFT)/fast_timing.log --out $(READBACK_SHIFT)/ports.rst
	@echo "== shift readback done, port slacks in $(READBACK_SHIFT)/ports.rst"

# Rename one pin label, move another to a wrong layer and draw a Metal5 box
# on a reserved track in a copy of the top's GDS, and expect the pin
# comparison and the reserve readback to refuse it
handoff-readback-selftest:
	@echo "== pin comparison on a doctored copy of $(HANDOFF)/superion_fbc.gds"
	mkdir -p $(READBACK)/selftest
	$(READBACK_PYTHON) scripts/handoff_readback.py doctor --gds $(HANDOFF)/superion_fbc.gds \
	  --rename gram_req --move line_strobe --layer 30 25 --shape 67 0 100 168.0 110 168.3 --out $(READBACK)/selftest/superion_fbc.gds
	if $(READBACK_PYTHON) scripts/handoff_readback.py pins --lef $(HANDOFF)/superion_fbc.lef \
	  --gds $(READBACK)/selftest/superion_fbc.gds --map $(READBACK_MAP) > $(READBACK)/selftest/pins.log 2>&1; then \
	  cat $(READBACK)/selftest/pins.log; echo "FAIL: the pin comparison passed a doctored GDS"; exit 1; \
	fi
	cat $(READBACK)/selftest/pins.log
	grep -q 'MISS gram_req: in the LEF, no label in the GDS' $(READBACK)/selftest/pins.log
	grep -q "MISS line_strobe: LEF layers \['Metal2'\], GDS label layers \['Metal3'\]" $(READBACK)/selftest/pins.log
	@echo "== the pin comparison refused the doctored GDS, as it should"
	! $(READBACK_PYTHON) scripts/handoff_readback.py reserve --gds $(READBACK)/selftest/superion_fbc.gds \
	  --map $(READBACK_MAP) --tech-lef $(READBACK_TECH_LEF)
	rm -f $(READBACK)/selftest/superion_fbc.gds
	@echo "== the reserve readback refused the box on a reserved track, as it should"

	@echo "== port table with one slack made negative, and a parasitics log with a foreign warning"
	sed '0,/^output\tgram_addr\[0\]\t2.9\t[0-9.]*/s//output\tgram_addr[0]\t2.9\t-0.0100/' $(READBACK)/slow_ports.tsv > $(READBACK)/selftest/slow_ports.tsv
	test "$$(diff $(READBACK)/slow_ports.tsv $(READBACK)/selftest/slow_ports.tsv | grep -c '^>')" -eq 1
	! python3 scripts/handoff_readback.py table --slow $(READBACK)/selftest/slow_ports.tsv --fast $(READBACK)/fast_ports.tsv \
	  --signoff $(READBACK_SIGNOFF)/$(READBACK_CORNER_slow)/sta.tsv $(READBACK_SIGNOFF)/$(READBACK_CORNER_fast)/sta.tsv \
	  --out $(READBACK)/selftest/ports.rst
	sed '2i Warning 1650: superion_fbc.spef line 7, net u_gram_port.addr_next not found.' \
	  $(READBACK)/superion_fbc_parasitics.log > $(READBACK)/selftest/parasitics.log
	! python3 scripts/handoff_readback.py parasitics --log $(READBACK)/selftest/parasitics.log
	@echo "== the table and the log reader refused both, as they should"

# Take one shift view away, leave the scan outputs without output delays, and
# make one port's slack unreadable and another's negative, and expect the
# shift readback to refuse each. Needs a passing handoff-readback-shift.
SHIFT_SELFTEST := $(READBACK)/shift_selftest

handoff-readback-shift-selftest:
	@echo "== shift readback with a shift view missing"
	rm -rf $(SHIFT_SELFTEST)
	mkdir -p $(SHIFT_SELFTEST)/handoff
	cp $(HANDOFF)/superion_fbc.lef $(HANDOFF)/*_shift_*.lib $(SHIFT_SELFTEST)/handoff/
	rm $(SHIFT_SELFTEST)/handoff/superion_fbc_shift_fast.lib
	if $(MAKE) --no-print-directory handoff-readback-shift HANDOFF=$(SHIFT_SELFTEST)/handoff > $(SHIFT_SELFTEST)/missing.log 2>&1; then \
	  cat $(SHIFT_SELFTEST)/missing.log; echo "FAIL: the shift readback passed without superion_fbc_shift_fast.lib"; exit 1; \
	fi
	cat $(SHIFT_SELFTEST)/missing.log
	grep -q 'FAIL: $(SHIFT_SELFTEST)/handoff/superion_fbc_shift_fast.lib is missing' $(SHIFT_SELFTEST)/missing.log
	@echo "== the shift readback refused the missing view, as it should"

	@echo "== shift readback with the scan outputs unconstrained"
	cp $(HANDOFF)/superion_fbc_shift_fast.lib $(SHIFT_SELFTEST)/handoff/
	grep -v 'set_output_delay.*scan_out' scripts/handoff_chip_shift.sdc > $(SHIFT_SELFTEST)/chip_shift.sdc
	test "$$(diff scripts/handoff_chip_shift.sdc $(SHIFT_SELFTEST)/chip_shift.sdc | grep -c '^<')" -eq 6
	if $(MAKE) --no-print-directory handoff-readback-shift HANDOFF=$(SHIFT_SELFTEST)/handoff \
	  READBACK_SHIFT_SDC=$(SHIFT_SELFTEST)/chip_shift.sdc > $(SHIFT_SELFTEST)/unconstrained.log 2>&1; then \
	  cat $(SHIFT_SELFTEST)/unconstrained.log; echo "FAIL: the shift readback passed with the scan outputs unconstrained"; exit 1; \
	fi
	grep 'readback: FAIL' $(SHIFT_SELFTEST)/unconstrained.log
	grep -q 'readback: FAIL: .*_timing.log: .*output ports\? missing set_output_delay' $(SHIFT_SELFTEST)/unconstrained.log
	@echo "== the shift readback refused the unconstrained outputs, as it should"

	@echo "== shift port tables with no scan output slack, and with one negative slack"
	awk -F'\t' -v OFS='\t' '$$2 ~ /^scan_out/ {$$4 = "none"} {print}' $(READBACK_SHIFT)/slow_ports.tsv > $(SHIFT_SELFTEST)/slow_none.tsv
	test "$$(diff $(READBACK_SHIFT)/slow_ports.tsv $(SHIFT_SELFTEST)/slow_none.tsv | grep -c '^>')" -eq 19
	! python3 scripts/handoff_readback.py shift-table --slow $(SHIFT_SELFTEST)/slow_none.tsv --fast $(READBACK_SHIFT)/fast_ports.tsv \
	  --log $(READBACK_SHIFT)/slow_timing.log $(READBACK_SHIFT)/fast_timing.log --out $(SHIFT_SELFTEST)/ports.rst
	awk -F'\t' -v OFS='\t' '$$2 == "scan_in[3]" {$$5 = "-0.0100"} {print}' $(READBACK_SHIFT)/fast_ports.tsv > $(SHIFT_SELFTEST)/fast_negative.tsv
	test "$$(diff $(READBACK_SHIFT)/fast_ports.tsv $(SHIFT_SELFTEST)/fast_negative.tsv | grep -c '^>')" -eq 1
	! python3 scripts/handoff_readback.py shift-table --slow $(READBACK_SHIFT)/slow_ports.tsv --fast $(SHIFT_SELFTEST)/fast_negative.tsv \
	  --log $(READBACK_SHIFT)/slow_timing.log $(READBACK_SHIFT)/fast_timing.log --out $(SHIFT_SELFTEST)/ports.rst
	@echo "== the shift table refused both, as it should"
