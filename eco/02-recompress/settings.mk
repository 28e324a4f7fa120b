# Settings of ECO 02, which places no spare field of its own

# Reason of the [frozen] exceptions
FROZEN_REASON := The fixes of the record buffer, the window check and the host reset add the two registers of the host reset synchronizer, each a new sink of the core clock tree, move the loads of the old ready of the record buffer to its new one and change the cones of the window check and of the start and abort of the engine, so the gates that the old cones no longer use are removed


# Move the loads of a changed signal to its new version, in place of copying
# the input logic of every register that reads it. The window check holds
# only on a page width of exactly 1440, one random pattern in 2,048, so the
# patterns can't tell its new bound from the old: the three registers that
# read it take new input gates by name.
PATCH_OPTIONS := --cut-points --rebuild u_registers.busy --rebuild u_registers.start_waiting \
	--rebuild u_registers.window_error

# The new ready's logic lies beside its registers, far from the cut that it
# feeds: a new gate whose net spans more than 200 um drives it through a
# strong buffer
BUFFER_SPAN := 200
