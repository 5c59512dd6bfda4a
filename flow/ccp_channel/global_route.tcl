# Metal4 and Metal5 carry few signals under the grid, so they keep more of
# their tracks at global route than the placer's uniform 0.3 allows
set_global_routing_layer_adjustment Metal2-Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.15
