# ============================================================================
# eco.tcl : timing, limits and antenna ECO on the routed top
# ============================================================================

# Repairs what the routed top still misses, on its database extracted as
# sign-off extracts it, then routes the unchanged placement again.

# Corners
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Parasitics as sign-off reads them
# The kit's rules have one corner. Sign-off scales the extracted capacitance
# by 1.12 at the slow corner and by 0.88 at the fast one, through the SPEF's
# capacitance unit, and so does this stage.
dict for {layer ohms} $::env(ECO_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
write_spef $::env(ECO_OUT)/routed.spef
foreach {corner unit} {slow 1.12 fast 0.88} {
    set source [open $::env(ECO_OUT)/routed.spef]
    set target [open $::env(ECO_OUT)/routed_$corner.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
            set line "*C_UNIT $unit PF"
            incr scaled
        }
        puts $target $line
    }
    close $source
    close $target
    if {$scaled != 1} {
        utl::error FLW 942 "ECO: no capacitance unit of 1 PF found in the extracted SPEF"
    }
    read_spef -corner $corner $::env(ECO_OUT)/routed_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(PROJECT_DIR)/flow/lib/signoff_rc.tcl

proc report_slack {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%-8s %-4s setup %8.3f ns  hold %8.3f ns" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    puts "$label setup endpoints below 0: [sta::endpoint_violation_count max], hold: [sta::endpoint_violation_count min]"
}
report_slack before

# Routing layers as in the route stages
source $::env(PROJECT_DIR)/flow/lib/routing_layers.tcl
source $::env(PROJECT_DIR)/flow/lib/route_layers.tcl
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal5 0.0

remove_fillers
# The global route follows every change from here on, and gives new guides
# only to the nets that change; the others keep the route stage's.
global_route -start_incremental
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

# Register clock pins on a net of the tree's upper levels
# The tree builder left a few registers on a net that otherwise feeds clock
# buffers, so that their clock comes over the whole span of that net: one
# such pin had 303 ps of slew at the typical corner, against the limit of
# 150 (sign-off of the route stage's database). Each moves to the output of
# the nearest buffer on the same net whose own net has fewer than eight
# loads, which is a leaf of the same branch. Only registers move (clock
# gates stay where the tree put them), and only to the tree builder's own
# buffers (clkbuf_*), not to the delay chains of its latency balancing, and
# only where that leaf is within 200 um and nearer than the net's driver,
# so that no leaf gets a long wire instead (18 registers of the route
# stage's database are on such nets).
set moved_sinks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match clkbuf_* [$inst getName]]} {
            lappend buffers $inst
        } elseif {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
            lappend sinks $iterm
        }
    }
    if {![llength $buffers] || ![llength $sinks]} {
        continue
    }
    foreach sink $sinks {
        lassign [$sink getAvgXY] - x y
        set best ""
        foreach buffer $buffers {
            set leaf [[$buffer findITerm X] getNet]
            if {$leaf eq "NULL" || [llength [$leaf getITerms]] > 8} {
                continue
            }
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $leaf $buffer]
            }
        }
        if {$best eq ""} {
            utl::warn FLW 943 "ECO: no leaf with room for [[$sink getInst] getName] on [$net getName]"
            continue
        }
        lassign $best distance leaf buffer
        lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
        set reach [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance >= $reach || $distance > 200000} {
            puts [format "ECO: clock pin of %s left on %s, its nearest leaf is %.1f um away and its driver %.1f um" \
                [[$sink getInst] getName] [$net getName] [expr {$distance / 1000.0}] [expr {$reach / 1000.0}]]
            continue
        }
        $sink disconnect
        $sink connect $leaf
        incr moved_sinks
        puts [format "ECO: clock pin of %s moved from %s to %s, %.1f um away" [[$sink getInst] getName] \
            [$net getName] [$leaf getName] [expr {$distance / 1000.0}]]
    }
}
puts "ECO: $moved_sinks register clock pins moved to a leaf"

# Limits, setup and hold
foreach cell $::env(ECO_DONT_USE) {
    set_dont_use [get_lib_cells $cell]
}
# Hold delay cells on setup-critical paths
# The worst setup path of the route stage's database (u_ingest's
# second_pending_q at -0.881 ns before this stage, -0.127 ns after a repair
# that kept them) carries two hold delay cells of 1.43 ns. Every delay cell
# whose output has less than 0.1 ns of setup slack is removed, and hold
# repair puts back what hold needs with setup margin kept.
set delay_cells {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [get_pins -quiet [$inst getName]/X]
    if {$pin eq ""} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < 0.1} {
        lappend delay_cells [$inst getName]
    }
}
puts "ECO: [llength $delay_cells] hold delay cells on paths with less than 0.1 ns of setup slack"
# Each is bypassed by hand: its loads go to its input net, and the cell and
# its output net are deleted. remove_buffers stops here on the routed
# database (GRT-0703 under the incremental global route, EST-0104 with the
# extraction read over an estimate). A bypassed net keeps its extraction,
# which does not hold the wires to its new loads until the route.
set bypassed 0
foreach name $delay_cells {
    set inst [$block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
        continue
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            $iterm disconnect
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr bypassed
}
puts "ECO: $bypassed hold delay cells bypassed"
report_slack "delay cells bypassed"

# Nets that the repair makes have no extraction. Without an estimate the
# repair timed them without wires (EST-0027), so every net gets the
# placement estimate at sign-off's RC first, and every routed net its
# extraction again over it.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_OUT)/routed_$corner.spef
}
report_slack "re-read"

repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.05
report_slack repaired

# Diodes beside the violating pins of the routed wires
source $::env(PROJECT_DIR)/flow/lib/antenna_diodes.tcl
set violations [check_antennas -report_file $::env(ECO_OUT)/antennas_before.log]
puts "antenna violations before: $violations"
set nets [antenna_add_diodes [antenna_violating_pins $::env(ECO_OUT)/antennas_before.log] antenna_eco_diode]
puts "diodes added on [dict size $nets] nets"
macro_diodes macro_eco_diode all

# Only new and resized cells move: every other cell is locked for the
# placer and set free again after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_cells $name] &&
        [dict get $old_cells $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {2000 1200}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/congestion.rpt

# Every signal wire is removed and the placement routed again. With only the
# touched nets' wires removed, the detailed route read guides for every net
# from the new global route (373,750 against 367,512 in the full route) and
# routed each net again beside its old wires, which left 434,347 shorts and
# spacing faults after two passes (record 2026-12-22-lerma_fec-closure).
# The router lays out every net again on its guides: the route stage's for
# the unchanged nets, the incremental global route's for the others.
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "wires removed on $removed nets"
set ::all_args [list -output_drc $::env(ECO_OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$::all_args

# Antenna check after the route, and filler or another route
# A detailed route run a second time in the same session, on the nets that
# the post-route diodes changed, stalled on one thread for over 20 minutes
# (31 nets, 95 violations left). Post-route diodes are therefore routed by a
# whole new detailed route in a session of its own (eco_route.tcl).
set ::env(ECO_ANTENNA_ROUND) 0
source $::env(PROJECT_DIR)/flow/lerma_fec/eco_finish.tcl
