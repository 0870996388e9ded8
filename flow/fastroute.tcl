# ==============================================================================
# fastroute.tcl  Global routing layers and resource reserve
# ==============================================================================

# The platform reserves 25% of every layer. With the grid's own blockages
# already taking 25 to 33%, that left run p5 with 78 overflowed tiles, while
# 12% routed the same database with none.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.12
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
