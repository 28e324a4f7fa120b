# Superion-FBC top level, built by make from rtl/ and signed off with its own bench
include = ["signoff/superion_fbc.limits.toml", "signoff/superion_fbc_common.toml"]
design = "design.json"

[files]
synth = "build/superion_fbc/synth.v"
def = "build/superion_fbc/final.def"
gds = "build/superion_fbc/final.gds"

# The close of the host FIFO's write side for an APB reset
[[crossing]]
scheme = "synchroniser"
from = ["u_recompress.u_host_fifo.write_closed"]
reason = "the write side's close for an APB reset, a level through its own sync_cell; the core takes the write pointer's Gray copy, which steps one host cycle before the close rises, as the flush's target"

# The host reset into the host FIFO's read side, caught and then synchronized
[[crossing]]
scheme = "reset"
from = ["u_host_reset.second_stage"]
to = ["u_recompress.u_host_fifo.u_host_reset_catch.first_stage", "u_recompress.u_host_fifo.u_host_reset_catch.q"]
modes = ["func"]
reason = "the sync_cell that catches the host reset for the host FIFO's read side: the host reset clears it asynchronously, so that a host reset of any length is caught, and u_host_reset_sync, which the core reset clears, takes its output to core_clk, so that the read side and the engine see the reset start and end on core_clk edges"
