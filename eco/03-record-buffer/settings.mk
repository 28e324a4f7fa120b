# Settings of ECO 03, which places no spare field of its own

# Reason of the [frozen] exceptions
FROZEN_REASON := The fix of the record buffer changes the cone of the read-out count of the record buffer, so its new gates are added and the gates that the old cone no longer uses are removed

# The start of a write-back waits while the prefetch is in the record's row
# and no spare is free, which the random patterns never set, so a kept net
# stands for a new one only where both read the same registers and ports
PATCH_OPTIONS := --match-support

# A new gate whose net spans more than 200 um drives it through a strong
# buffer
BUFFER_SPAN := 200

# A new pin more than 300 um from its kept net takes it through a buffer, so
# that the kept net, such as the record buffer's sending, keeps its load
TAP_SPAN := 300
