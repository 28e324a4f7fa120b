# Place-and-route tool for the layout flow
LAYOUT_PNR ?= $(shell command -v laypnr)
export OPENROAD_EXE ?= $(LAYOUT_PNR)
