# ============================================================================
# route.tcl : the low-power top's route settings, Metal3 reserve
# ============================================================================

source $::env(PROJECT_DIR)/flow/lerma_fec/lowpower/route.tcl

# Metal3 keeps 0.10 of its tracks in reserve, not 0.20. With the frozen
# partition's views the global route of the top's first frozen build with
# these stages had one overflowing edge after five extra iterations, and each
# later iteration made more (88 overflow on 14 edges after thirty, GRT-0116),
# one wire each on Metal3 and Metal5 in the strips beside the bank rows, near
# their west end. At 0.10 the same database routed with no overflow after
# five extra iterations, with 4.28 m of wire against 5.46 m.
set_global_routing_layer_adjustment Metal3 0.10
