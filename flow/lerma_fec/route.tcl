# ============================================================================
# route.tcl : macro pin diodes and layer adjustment
# ============================================================================

source $::env(PROJECT_DIR)/flow/lib/route_layers.tcl

# TopMetal1 is the only vertical layer over a bank row, and its tracks are at
# the layer's own pitch (flow/lerma_fec/tracks.tcl), so it keeps no reserve.
# With the reserve of 0.15, a 7.2 um gcell over a bank offered one track, and
# the engines' fetch wires overflowed there.
set_global_routing_layer_adjustment TopMetal1 0.0

# Metal3 and Metal5 are the horizontal layers. With the partition's reserves
# (0.50 and 0.15) the global route stalled at about 110 to 230 overflow, one
# or two wires an edge, in three places: the cut through the middle band at
# the channel, where the crossbar's wires cross between the die's halves
# (Metal3 and Metal5), the north strip beside the fetch pins of u_engine_1,
# and the west end of the north bank row, where only Metal5 runs over the
# bank and the register file's wires cross it to the strip. At 0.40 and 0.05
# about 25 such edges were left, most at that west end (record
# 2026-12-21-lerma_fec-spread-pins). Metal5 has no cell pins and Metal3 few
# at the top's density, so both give the global router nearly all their
# tracks.
# At 0.30 the global route of the tree without non-default rules ended with
# 14 overflowing edges (Metal3 and Metal5, one wire each) at the south edge
# of the north engines, where the banks' fetch_data wires reach the engines'
# pins, and the stage failed (GRT-0116). Metal3 then gives 0.20.
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal5 0.0

# Repair after the global route
# The flow's repair of limits, setup and hold runs on the global route's
# parasitics, at sign-off's RC. Without it the routed top missed setup by
# 1.6 ns on long, weakly driven wires (record 2026-12-22-lerma_fec-routing,
# section 5).
set ::env(SKIP_INCREMENTAL_REPAIR) 0
set ::env(SETUP_SLACK_MARGIN) 0.1
set ::env(HOLD_SLACK_MARGIN) 0.1
set ::env(CAP_MARGIN) 10
set ::env(SLEW_MARGIN) 10
source $::env(PROJECT_DIR)/flow/lib/signoff_rc.tcl

# Antenna repair runs after the repair, in POST_GLOBAL_ROUTE_TCL
# (flow/lerma_fec/antennas.tcl), with diodes of its own.
set ::env(SKIP_ANTENNA_REPAIR) 1

# Neither the engine's abstract nor check_antennas shows a long top wire on
# a gate that a macro drives, or on a macro's clock pin. Each gets a diode on
# the free site nearest to it, placed here before the first global route. The
# macros' other inputs got theirs before placement
# (flow/lerma_fec/macro_diodes.tcl).
source $::env(PROJECT_DIR)/flow/lib/antenna_diodes.tcl
macro_diodes macro_load_diode all
antenna_finish "macro loads"

# The flow's repair at global route legalizes its new cells with the
# placer's default reach (500 sites, 100 rows). repair_design puts repeaters
# on long wires where the wire runs, and over an engine or in the channel
# that is further from any row: 22 repeaters failed so (DPL-0036, record
# 2026-12-21-lerma_fec-spread-pins). Within this stage, detailed_placement
# without arguments therefore gets the reach of the top's placement stage.
if {[info commands ::orfs_detailed_placement] eq ""} {
    rename ::detailed_placement ::orfs_detailed_placement
    proc ::detailed_placement {args} {
        if {[llength $args] == 0} {
            set args {-max_displacement {2000 1200}}
        }
        return [::orfs_detailed_placement {*}$args]
    }
}
