# Superion-FBC top level after its ECOs, the released top. Each ECO in eco/
# starts from the routed layout of the one before it (the first from the
# top's own), and this configuration signs off the last: its patched copy
# of the RTL and bench, its netlist, its final layout and its [frozen] table,
# written by flow/frozen_except.py from the ECO stage's list of changes
# (make eco-frozen-03-record-buffer). A new ECO changes the paths below, the
# table that the include names and the goals at the end.
include = ["signoff/superion_fbc_eco.limits.toml", "signoff/superion_fbc_common.toml", "eco/03-record-buffer/frozen.toml"]
design = "eco/03-record-buffer/design.json"

[files]
synth = "build/eco/03-record-buffer/synth.v"
def = "build/eco/03-record-buffer/final.def"
gds = "build/eco/03-record-buffer/final.gds"

# The close of the host FIFO's write side, added by the fix of design review row R-46
[[crossing]]
scheme = "synchroniser"
from = ["u_recompress.u_host_fifo.write_closed"]
reason = "the write side's close for an APB reset, a level through its own sync_cell; the core takes the write pointer's Gray copy, which steps one host cycle before the close rises, as the flush's target"

# The host reset into the host FIFO's read side, caught and then synchronized
# by the fix of the recompress path (eco/02-recompress)
[[crossing]]
scheme = "reset"
from = ["u_host_reset.second_stage"]
to = ["u_recompress.u_host_fifo.u_host_reset_catch.first_stage", "u_recompress.u_host_fifo.u_host_reset_catch.q"]
modes = ["func"]
reason = "the sync_cell that catches the host reset for the host FIFO's read side: the host reset clears it asynchronously, so that a host reset of any length is caught, and u_host_reset_sync, which the core reset clears, takes its output to core_clk, so that the read side and the engine see the reset start and end on core_clk edges"

# Goals on the frozen figures of the last ECO (eco/03-record-buffer, the
# record buffer's read-out after a write-back), against ECO 02's routed layout
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 34 gates of the patch for the new input cones of the seven read-out
# registers, 6 buffers that drive the new gates' longest nets, 5 buffers that
# take new pins more than 300 um from their kept nets, and one copy of a gate
# whose net is full
[[goal]]
figure = "cells_added"
max = 46

# The 32 gates of the old read-out cones that the patch leaves without loads
[[goal]]
figure = "cells_removed"
max = 32

# The 88 nets that the ECO stage routes and the 41 neighbours whose wires
# the detailed router moved while routing them
[[goal]]
figure = "nets_rerouted"
max = 129
