# Top global routing layers

# The platform keeps a quarter of every layer in reserve. At the top a
# quarter left most of the spine's overflow on tracks that detailed routing
# then used cleanly (top 11 routed from 5,576 tracks of overflow), so M2 and
# M3, which carry the cells' pin access, keep a fifth, and M4 to M7, which
# hold no pins, a tenth.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
