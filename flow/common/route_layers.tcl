# Routing layers and global-route capacity

# Signals stay on Metal1 to Metal5. Clock nets that drive buffers, inverters
# or clock gates (no register or macro clock pin) go on Metal4 and Metal5
# only, lower layers just for pin access.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Keep Metal2 free for pin access
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
