# ============================================================================
# route.tcl : engine pin diodes and layer adjustment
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
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal5 0.0

# With these reserves the global route ended at 31 overflow, one wire an
# edge, all over the west end of the north bank row and its strip (x 165 to
# 245 um), where Metal5 alone carries the register file's wires east over
# bank 0 beside that bank's supply straps; the rest of the die had none and
# used 32% of its resources (record 2026-12-21-lerma_fec-spread-pins). The
# detailed router, which sees the real tracks, takes it from there, so the
# global route passes with that overflow instead of stopping the flow: every
# global_route of this stage, the incremental ones that follow the flow's
# later steps too, gets -allow_congestion. This is a deviation from the
# flow's rule of routing in detail only from a global route without
# overflow; the detailed route's own violation count and sign-off's routing
# check judge the result.
if {[info commands ::orfs_global_route] eq ""} {
    rename ::global_route ::orfs_global_route
    proc ::global_route {args} {
        if {"-start_incremental" ni $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        return [::orfs_global_route {*}$args]
    }
}

# The flow's repair after the global route is left out here. Its first
# incremental global route, after repair_design, ran for over 20 minutes on
# one thread without ending, in that congested place (record
# 2026-12-21-lerma_fec-spread-pins). The tree stage's repair had left no
# setup violation, and the routed database is judged by sign-off's
# extraction; what it finds is mended by an ECO on the routed database.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# Antenna repair is left to the detailed route stage, which repairs and
# routes again after the detailed route (SKIP_ANTENNA_REPAIR_POST_DRT stays
# 0). Here, after 489 and then 3 diodes, its incremental route left the
# router without routes and the stage stopped (EST-0005); without it the
# stage ended in 897 s (record 2026-12-21-lerma_fec-spread-pins, section 7).
set ::env(SKIP_ANTENNA_REPAIR) 1

# The engine's abstract carries no antenna figures, so check_antennas cannot
# see a long top wire on an engine input or on a gate that an engine drives.
# Each such pin gets a diode of its own beside it, placed here and legalized
# before the first global route.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
# The hook is sourced inside a proc, so the count lives in the global namespace.
set ::engine_diodes 0
proc add_diode {block diode net x y} {
    set inst [odb::dbInst_create $block $diode "engine_diode_$::engine_diodes"]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr ::engine_diodes
}

foreach engine [$block getInsts] {
    if {[[$engine getMaster] getName] ne "turbo_engine"} {
        continue
    }
    foreach iterm [$engine getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $block $diode $net $x $y
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                set location [[$load getInst] getLocation]
                add_diode $block $diode $net {*}$location
            }
        }
    }
}
utl::report "Antenna: $::engine_diodes diodes at engine pins and engine loads"

global_connect
detailed_placement -max_displacement {500 200}
check_placement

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
