# Place-and-route tool for the layout flow
LAYOUT_PNR ?= $(shell command -v laypnr)
export OPENROAD_EXE ?= $(LAYOUT_PNR)

# Per-net layers for clock trunks, sourced before global routing
export CLOCK_TRUNK_TCL ?= $(CURDIR)/tools/layout/clock_trunks.tcl
