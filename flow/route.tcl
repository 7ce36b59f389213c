# Anguilla-OCC routing

# Reserve room on the lower layers
# Crowded Metal2 slows detailed routing more than any other layer. With 0.65
# on Metal2 and 0.5 on Metal3 the incremental route after the hold repair
# overflowed (GRT-0116), so the reserve is smaller.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
