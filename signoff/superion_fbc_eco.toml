# Superion-FBC top level after its ECOs, the released top. Each ECO in eco/
# starts from the routed layout of the one before it (the first from the
# top's own), and this configuration signs off the last: its patched copy
# of the RTL and bench, its netlist, its final layout and its [frozen] table,
# written by flow/frozen_except.py from the ECO stage's list of changes
# (make eco-frozen-01-r46). A new ECO changes the paths below and the table
# that the include names.
include = ["signoff/superion_fbc_eco.limits.toml", "signoff/superion_fbc_common.toml", "eco/01-r46/frozen.toml"]
design = "eco/01-r46/design.json"

[files]
synth = "build/eco/01-r46/synth.v"
def = "build/eco/01-r46/final.def"
gds = "build/eco/01-r46/final.gds"

# The close of the host FIFO's write side, added by the fix of design review row R-46
[[crossing]]
scheme = "synchroniser"
from = ["u_recompress.u_host_fifo.write_closed"]
reason = "the write side's close for an APB reset, a level through its own sync_cell; the core takes the write pointer's Gray copy, which steps one host cycle before the close rises, as the flush's target"

# Goals on the frozen figures of the last ECO (R-46): what its fix and its
# spare field need, as laid out in release 1.3
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 55 cells of the fix (4 registers, 49 gates, 2 clock leaf buffers) and the
# spare field's 784 (576 gates, 16 flops, 192 ties)
[[goal]]
figure = "cells_added"
max = 839

# The 45 gates of the old flush cone that the patch leaves without loads
[[goal]]
figure = "cells_removed"
max = 45

# The 312 nets that the ECO stage routes (the fix's and the spare field's tie
# nets) and the 198 neighbours whose wires the detailed router moved while
# routing them
[[goal]]
figure = "nets_rerouted"
max = 510
