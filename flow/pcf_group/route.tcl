# GLOBAL ROUTE CAPACITY
# M2 and M3 also carry the pin access of dense rows and the SRAM pin strips,
# so the global router plans less on them than on the upper layers.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.2
