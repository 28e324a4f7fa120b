# Spare field of the R-46 ECO: groups on a grid of columns by rows over the
# logic band between the partitions and the SRAMs (flow/common/eco.tcl places
# them from eco/01-r46/spares.tcl)
SPARE_COLUMNS := 16
SPARE_ROWS := 4

# Reason of the [frozen] exceptions
FROZEN_REASON := The fix of design review row R-46 adds four registers to the host FIFO and changes the cones of its flush, so the gates that the old cone no longer uses are removed, the new registers join the core and host clock trees (through leaf buffers added beside existing leaves where no leaf within reach had room), and the spare field adds reset flops whose clock pins are tied low
