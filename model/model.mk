# Reference model targets

PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(PYTHON) -m model.make_cases

model-test:
	$(PYTHON) -m pytest -p no:cacheprovider -v model
