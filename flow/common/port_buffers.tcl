# Port buffers

# Keep each port's buffer through the repairs at the levels that ask for it,
# where the tool has a setting for it
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)
    && [info exists ::env(PORT_BUFFER_TCL)] && [file exists $::env(PORT_BUFFER_TCL)]} {
  source $::env(PORT_BUFFER_TCL)
}
