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

# Every level from the netlist to GDS, then sign-off and the project checks.
# A level whose sign-off fails still lets the rest run, and the target fails
# at the end.
signoff:
	rm -f build/signoff_failures
	$(MAKE) synth-scanout_partition
	$(MAKE) layout-results-scanout_partition layout-abstract-scanout_partition
	signoff run signoff/scanout_partition.toml -j 8 || echo scanout_partition >> build/signoff_failures
	$(MAKE) synth-superion_fbc
	$(MAKE) layout-results-superion_fbc
	signoff run signoff/superion_fbc.toml -j 8 || echo superion_fbc >> build/signoff_failures
	$(MAKE) checks || echo checks >> build/signoff_failures
	@if [ -s build/signoff_failures ]; then echo "signoff: failed: $$(tr '\n' ' ' < build/signoff_failures)"; exit 1; fi
	@echo "signoff: every level passed"

# Hand-off views of both levels, from the last sign-off runs
HANDOFF := build/handoff

handoff: layout-results-scanout_partition layout-abstract-scanout_partition layout-results-superion_fbc layout-abstract-superion_fbc
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  cp build/$$level/final.gds $(HANDOFF)/$$level.gds && \
	  cp build/$$level/final.v $(HANDOFF)/$$level.v && \
	  cp build/$$level/$$level.lef $(HANDOFF)/$$level.lef && \
	  for corner in slow typ fast; do cp build/$$level/$${level}_$$corner.lib $(HANDOFF)/; done && \
	  for mode in func shift; do cp flow/$$level/$$mode.sdc $(HANDOFF)/$${level}_$$mode.sdc; done && \
	  for spef in build/signoff/$$level/parasitics/*.spef; do \
	    test -f "$$spef" || { echo "handoff: no parasitics for $$level, run its sign-off first"; exit 1; }; \
	    cp $$spef $(HANDOFF)/$${level}_$$(basename $$spef); \
	  done || exit 1; \
	done
	@ls -l $(HANDOFF)

.PHONY: handoff
