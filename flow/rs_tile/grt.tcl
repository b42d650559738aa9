# GLOBAL ROUTE LAYERS
# With the stock adjustment of 0.25 on every layer, R5's global route put 95%
# of the demand on M2 to M4 (M5 9%, M6 2%), and the detailed router needed
# 27 minutes for its first pass and left 714 violations after 73 minutes, most
# of them on M2 and M3 among the cells' pins. Less capacity on M2 and M3
# sends the longer wires up to M4 to M6. The placer keeps the stock setting.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M6 0.10
