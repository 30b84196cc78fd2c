# ============================================================================
# grt.tcl  Top global route layer adjustments
# ============================================================================

# M2 and M3 carry the cells' pin access and keep the platform's 25%. Above
# them only wires and vias use the tracks, and detailed routing finished
# clean where global routing had left M4 and M6 one track over at 25%, so
# those layers keep 15%. Placement still sees the platform's 25%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
