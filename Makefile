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
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
handoff_views = $(addprefix $(HANDOFF)/$(1),.gds .lef .v _slow.lib _typ.lib _fast.lib _func.sdc _shift.sdc \
                $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef))

# Write the top's views again only when its final layout is newer than them.
# The partition's rule in the flow does the same. Views written on every call
# would date the partition's LEF after the top's first database, and the top's
# flow would then start again from synthesis.
handoff-views-superion_fbc: layout-final-superion_fbc
	if [ ! -e build/superion_fbc/superion_fbc.lef ] || [ $(call layout_results,superion_fbc)/6_final.odb -nt build/superion_fbc/superion_fbc.lef ]; then \
		$(MAKE) --no-print-directory -o layout-final-superion_fbc layout-abstract-superion_fbc; \
	fi

handoff: layout-results-scanout_partition build/scanout_partition/scanout_partition.lef layout-results-superion_fbc handoff-views-superion_fbc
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
	@missing=0; for view in $(foreach level,$(LEVELS),$(call handoff_views,$(level))); do \
	  test -s $$view || { echo "handoff: missing $$view"; missing=1; }; \
	done; test $$missing -eq 0
	@echo "handoff: every view of both levels is in $(HANDOFF)"

.PHONY: handoff handoff-views-superion_fbc
