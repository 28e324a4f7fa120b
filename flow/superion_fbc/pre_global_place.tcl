# Top before global placement

source $::env(FLOW_COMMON)/pre_place.tcl

# Remove the synthesis buffers, as the partition's timing-driven placement
# does, so that the repair buffers those nets by place. The top's placement is
# not timing-driven, and without this about 2,000 buffers chosen before the
# cells had places stayed in its final layout.
remove_buffers
