# ============================================================================
# eco_route.tcl : whole detailed route of the top ECO after antenna diodes
# ============================================================================

# openroad -exit flow/lerma_fec/eco_route.tcl, run by make lerma_fec-eco
# while eco.tcl or a run of this script leaves ECO_OUT/antenna_route.odb:
# that database has its new diodes, guides for every net and no signal wire.
# The router lays out every net in this new session, as in eco.tcl, and
# eco_finish.tcl checks the antenna rule again.

read_db $::env(ECO_OUT)/antenna_route.odb
file delete $::env(ECO_OUT)/antenna_route.odb
source $::env(PROJECT_DIR)/flow/lib/routing_layers.tcl
source $::env(PROJECT_DIR)/flow/lib/route_layers.tcl
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal5 0.0

set ::all_args [list -output_drc $::env(ECO_OUT)/route_drc_$::env(ECO_ANTENNA_ROUND).rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$::all_args
source $::env(PROJECT_DIR)/flow/lerma_fec/eco_finish.tcl
