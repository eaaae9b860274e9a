# LAYER ADJUSTMENTS
# Metal2 and Metal3 carry most pin access and are kept lighter than the upper
# layers, so that the detailed router is not slowed by crowding there. Set
# here rather than at the floorplan, because the placer would read them as
# congestion too. Metal2 at 0.65 overflowed the first routes in the column
# east of the SRAMs, where only Metal2 and Metal4 run upright.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
