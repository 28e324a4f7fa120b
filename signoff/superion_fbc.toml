# Superion-FBC top level as released in 1.2: the frozen design that the ECOs
# in eco/ start from, built by make from rtl/ and signed off with its own bench
include = ["signoff/superion_fbc.limits.toml", "signoff/superion_fbc_common.toml"]
design = "design.json"

[files]
synth = "build/superion_fbc/synth.v"
def = "build/superion_fbc/final.def"
gds = "build/superion_fbc/final.gds"
