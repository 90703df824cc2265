# ROUTING LAYERS
# M2 keeps half its tracks for the cells' own pins, M3 a third, the upper layers a fifth.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.2
