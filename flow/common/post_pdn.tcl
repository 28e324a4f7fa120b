# After the grid: reserved Metal5 tracks

# The blockages go in after the grid, because the grid generator drops macro
# straps next to them. The grid keeps clear of the reserved tracks by its own
# offsets.
source $::env(FLOW_COMMON)/reserve.tcl
reserve_metal5_tracks
