# Port buffers through the repairs

# Keep a buffer of its own at every port. The router's logic rebuilding
# otherwise folds a late input's buffer into the gate behind it, as it did
# with gram_ready, and sign-off wants a buffer at every digital port.
set_opt_config -keep_port_buffers 1
