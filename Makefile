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
