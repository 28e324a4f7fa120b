# After the first global placement: stitch the scan chains

source $::env(FLOW_COMMON)/scan.tcl
scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_FIRST_STAGE)
