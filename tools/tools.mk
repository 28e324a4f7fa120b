# Team tool commands
SIM          ?= poppy sim
SIM_VERILATE ?= poppy verilate
SYNTH        ?= gatesyn
PNR          ?= laypnr
EQUIV        ?= eqcheck
