# ============================================================================
# route.tcl : the frozen top's route settings, fitted RC, clock layers
# ============================================================================

source $::env(PROJECT_DIR)/flow/lerma_fec/route.tcl

# Clock nets run on Metal4, Metal5 and TopMetal1, so that the clk trunk to
# the die's middle and the branches have the thick layers' resistance.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

# The estimates of the global route take each layer's RC as sign-off's
# extraction gives it on the routed frozen top (fitted_rc.tcl, generated),
# in place of the kit's per-layer values, so that repair at global route
# sees sign-off's loads.
source $::env(PROJECT_DIR)/flow/lerma_fec/lowpower/fitted_rc.tcl

# The repair's whole reroute added up to 3% to the load of a few long nets,
# which then broke the 300 fF limit by 9 fF on the first routed low-power
# top, so the repair at global route keeps 20% of each limit in hand.
set ::env(CAP_MARGIN) 20
set ::env(SLEW_MARGIN) 20
