# Partition power grid

source $::env(FLOW_COMMON)/macros.tcl
source $::env(FLOW_COMMON)/grid.tcl

connect_supplies

# TopMetal1 straps become the partition's supply pins. The top lines its own
# straps up with them, so keep the offset in step with flow/superion_fbc.
build_core_grid 10.08
build_sram_grids
