# Place-and-route tool for the layout flow
LAYOUT_PNR ?= $(shell command -v laypnr)
export OPENROAD_EXE ?= $(LAYOUT_PNR)

# Per-net layers for clock trunks, sourced before global routing
export CLOCK_TRUNK_TCL ?= $(CURDIR)/tools/layout/clock_trunks.tcl

# Clock tree options of this router beyond OpenROAD's. Build no skew on
# purpose: given a limit, the builder spends it on timing, and the flat skew
# over the partitions' registers then misses its own limit.
export CTS_SKEW_ARGS ?= -max_skew 0

# Timing repair on extracted wires, sourced after detailed routing
export ROUTED_REPAIR_TCL ?= $(CURDIR)/tools/layout/routed_repair.tcl

# Port buffers kept through every repair, for the levels that ask for it
export PORT_BUFFER_TCL ?= $(CURDIR)/tools/layout/port_buffers.tcl
