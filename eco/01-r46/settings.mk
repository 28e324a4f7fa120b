# Spare field of the R-46 ECO: groups on a grid of columns by rows over the
# logic band between the partitions and the SRAMs (flow/common/eco.tcl places
# them from eco/01-r46/spares.tcl)
SPARE_COLUMNS := 16
SPARE_ROWS := 4
