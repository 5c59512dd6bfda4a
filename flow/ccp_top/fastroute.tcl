# the strip is the top's only routing space, so Metal2 and Metal3 keep more
# of their tracks than in the channel
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5
