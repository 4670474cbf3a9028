# LAYER CAPACITY
# M2 and M3 carry the cells' pin access. In run clean-1 they were half used while M6 and M7 were
# under a tenth, and the router's first pass left 37,715 violations. Less room on the low layers
# sends long nets up, where wires have less resistance and keep their slew near the estimate.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
