# Anguilla-OCC routing

# Reserve room on the lower layers
# Crowded Metal2 slowed detailed routing more than any other layer.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
