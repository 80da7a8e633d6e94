# ============================================================================
# engine_diodes.tcl : diodes at the engines' input pins before placement
# ============================================================================

# The engine's abstract carries no antenna figures, so check_antennas cannot
# see a long top wire on an engine input. Each input gets a diode of its own
# on the free site nearest its pin, held (FIRM) before the first global placement.
# Placed after the route's repair, the diodes found the 20 um strips beside
# the engines' pin edges packed and landed 88 um from their pins on average
# (record 2026-12-22-lerma_fec-closure, section 4).
source $::env(PROJECT_DIR)/flow/lib/antenna_diodes.tcl

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
free_site_init

set count 0
foreach engine [$block getInsts] {
    if {[[$engine getMaster] getName] ne "turbo_engine"} {
        continue
    }
    foreach iterm [$engine getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} {
            continue
        }

        # A diode on the clock net stops the tree's latency balancing
        # (signal 11 in LatencyBalancer::buildGraph), so the clk pins get
        # theirs after the tree, at the global route.
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set inst [odb::dbInst_create $block $diode "engine_diode_$count"]
        free_site_place $inst $x $y
        $inst setPlacementStatus FIRM
        [$inst findITerm A] connect $net
        incr count
    }
}
utl::report "Antenna: $count diodes at engine input pins"
free_site_report "engine input pins"
global_connect
