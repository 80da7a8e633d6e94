# ============================================================================
# route_layers.tcl : per-layer global route adjustment
# ============================================================================

# Metal2 carries most cell pins and crowds first, which slows detailed
# routing, so it keeps the largest reserve. The upper layers give the global
# router nearly all their tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
foreach layer {Metal4 Metal5 TopMetal1} {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= \
        [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
        set_global_routing_layer_adjustment $layer 0.15
    }
}
