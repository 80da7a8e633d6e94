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
# bank and the register file's wires cross it to the strip (record
# 2026-12-21-lerma_fec-spread-pins). Metal5 has no cell pins and Metal3 few
# at the top's density, so both give the global router more of their tracks.
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal5 0.05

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
