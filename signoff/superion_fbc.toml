# Superion-FBC top level as released in 1.2: the frozen design that the ECOs
# in eco/ start from, built by make from rtl/ and signed off with its own bench
include = ["signoff/superion_fbc.limits.toml", "signoff/superion_fbc_common.toml"]
design = "design.json"

[files]
synth = "build/superion_fbc/synth.v"
def = "build/superion_fbc/final.def"
gds = "build/superion_fbc/final.gds"

# The host reset into the host FIFO's read side
[[crossing]]
scheme = "reset"
from = ["u_host_reset.second_stage"]
to = ["u_recompress.u_host_fifo.u_host_reset_sync.first_stage", "u_recompress.u_host_fifo.u_host_reset_sync.q"]
modes = ["func"]
reason = "the reset sync_cell of the host FIFO's read side: the host reset clears it asynchronously, so that a host reset of any length is caught, and its release is synchronized to core_clk"
