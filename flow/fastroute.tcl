# ==============================================================================
# fastroute.tcl  Global routing layers and resource reserve
# ==============================================================================

# The floorplan stage sources this file and the database keeps the setting,
# which global placement's routability passes read. Run p6 reserved 12% of
# every layer: global routing ended with no overflow, but the detailed
# router left 72,445 violations after two passes, and 84% of the 40,606
# markers of its report lay in one 100 x 40 um area, most of them on M2 to
# M4. There the two event queues' crossbars and the buffer trees of their
# lane inputs sat at 65 to 80% cell density. The placer gets a larger
# reserve on those layers. On run p7 that raised the placer's congestion
# figure from 1.017 to 1.033 and inflated only 0.1% of the cell area, so
# the queue area also gets a density limit (pre_place.tcl). Global
# routing sets its own reserve (pre_grt.tcl).
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.12
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
