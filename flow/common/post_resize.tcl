# After resizing: setup repair at placement

# Repair setup on placement parasitics here already, so that the placed
# timing report shows logic rather than unbuffered long wires.
estimate_parasitics -placement
repair_timing_helper -setup
