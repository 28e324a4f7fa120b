# Reference model targets

PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(PYTHON) -m model.make_cases

model-test:
	$(PYTHON) -m pytest -p no:cacheprovider -v model

# Codec quality on the initial images of the testbench cases
.PHONY: model-quality

model-quality:
	$(PYTHON) -m model.quality --out build/model/quality.rst
