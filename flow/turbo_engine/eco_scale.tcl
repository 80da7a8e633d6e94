# ============================================================================
# eco_scale.tcl : extrinsic-scaling ECO on the frozen routed partition
# ============================================================================

# openroad -exit flow/turbo_engine/eco_scale.tcl with ECO_STEP set, run by
# flow/turbo_engine/eco_scale.sh for make turbo_engine-eco (flow/flow.mk
# gives the environment). The steps are sessions of their own, because the
# extraction writes every wire of the session again in a form that the
# detailed router then reads wrong (shorts and min-area faults over the whole
# die): no session both extracts and routes.
#
#   extract  extracts ECO_ODB with sign-off's rules, writes the SPEF of each
#            corner as ECO_TAG_CORNER.spef and reports slack at both corners
#   round    round ECO_ROUND on ECO_ODB with the SPEF of ECO_SPEF_TAG. Round 1
#            reads the frozen database and puts the cells of the ECO
#            netlist's ext_scale module (ECO_PATCH, from eco_patch.py) in
#            place of the frozen ones on the same boundary nets, sweeps the
#            gates that the change leaves dead and places the new gates in
#            the ext_scale fence with every frozen cell locked. Each round
#            repairs the touched nets (limits, setup, hold, both corners),
#            with every other net and every frozen cell dont_touch, legalizes
#            the repair's cells with the frozen ones locked, routes the
#            touched nets again globally (incremental global route), lays
#            out every signal wire again on the guides, puts diodes where
#            the antenna rule is broken and writes roundN.odb.
#   fill     fills the rows, connects supplies and writes 6_1_fill.odb of the
#            variant to ECO_RESULTS.

source $::env(PROJECT_DIR)/flow/turbo_engine/eco_lib.tcl

set corners {slow fast}
define_corners {*}$corners
foreach lib $::env(ECO_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
set step $::env(ECO_STEP)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# ----------------------------------------------------------------------------
# Extraction and slack, as sign-off reads them
# ----------------------------------------------------------------------------

if {$step eq "extract"} {
    set tag $::env(ECO_TAG)
    eco_extract $out/$tag.raw.spef
    foreach corner $corners {
        eco_corner_spef $out/$tag.raw.spef $corner $out/${tag}_$corner.spef
        eco_read_spef -corner $corner $out/${tag}_$corner.spef
    }
    file delete $out/$tag.raw.spef
    eco_constrain $::env(ECO_SDC)
    # The SDC's set_load reaches the timer's reduced nets only from a fresh SPEF
    foreach corner $corners {
        eco_read_spef -corner $corner $out/${tag}_$corner.spef
    }
    eco_report $tag $corners
    set floor [sta::time_ui_sta $::env(ECO_HOLD_FLOOR)]
    if {[sta::endpoint_violation_count max] == 0 && [sta::endpoint_violation_count min] == 0 &&
        [sta::worst_slack_cmd min] >= $floor} {
        puts "ECO timing $tag: met"
    } else {
        puts "ECO timing $tag: missed"
    }
    exit
}

source $::env(PROJECT_DIR)/flow/lib/routing_layers.tcl
source $::env(PROJECT_DIR)/flow/lib/route_layers.tcl
set fence_margin [expr {round($::env(ECO_FILL_MARGIN) * [$block getDbUnitsPerMicron])}]

# Filler gives way to new cells in a box and a margin around it
proc eco_clear_fillers {box margin} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![eco_is_filler $inst]} {
            continue
        }
        set bbox [$inst getBBox]
        if {[$bbox xMax] > [$box xMin] - $margin && [$bbox xMin] < [$box xMax] + $margin &&
            [$bbox yMax] > [$box yMin] - $margin && [$bbox yMin] < [$box yMax] + $margin} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# Start positions: each new gate at the mean of the cells it connects to,
# a few rounds, inside its fence; the placer then legalizes them.
proc eco_spread {fences rounds} {
    set block [ord::get_db_block]
    foreach fence $fences {
        lassign $fence name group box
        set new {}
        foreach inst [$group getInsts] {
            if {[string first "$name/eco" [$inst getName]] == 0} {
                lappend new $inst
            }
        }
        for {set round 0} {$round < $rounds} {incr round} {
            foreach inst $new {
                set sx 0.0
                set sy 0.0
                set count 0
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial]} {
                        continue
                    }
                    foreach other [$net getITerms] {
                        if {[$other getInst] eq $inst} {
                            continue
                        }
                        set loc [[$other getInst] getLocation]
                        set sx [expr {$sx + [lindex $loc 0]}]
                        set sy [expr {$sy + [lindex $loc 1]}]
                        incr count
                    }
                }
                if {$count} {
                    set x [expr {min(max(round($sx / $count), [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
                    set y [expr {min(max(round($sy / $count), [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
                    $inst setLocation $x $y
                }
            }
        }
    }
}

# Legalize the new cells only: every frozen cell is locked around the placer
proc eco_legalize {frozen_insts} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $frozen_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return [llength $locked]
}

# Only the touched nets and the cells that the ECO added may change: every
# other net and every frozen cell is dont_touch while the repair runs.
proc eco_hold_frozen {frozen_insts touched} {
    set block [ord::get_db_block]
    set free [dict create]
    foreach name $touched {
        dict set free $name 1
    }
    set held 0
    foreach inst [$block getInsts] {
        if {[dict exists $frozen_insts [$inst getName]]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $free [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    return $held
}
proc eco_release {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
}

# Cells that the repair added: filler around them gives way, and the placer
# legalizes them with every other cell locked.
proc eco_place_added {known margin} {
    set block [ord::get_db_block]
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $known [$inst getName]]} {
            lappend added $inst
        }
    }
    if {![llength $added]} {
        return 0
    }
    set cleared 0
    foreach inst $added {
        incr cleared [eco_clear_fillers [$inst getBBox] $margin]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $known [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "ECO: [llength $added] repair cells legalized, $cleared filler cells gave way"
    return [llength $added]
}

# Nets named by a stopped detailed route: those whose wires it read as
# diagonal (DRT-1010) and those whose pin it found no access point for
# (DRT-1231). Their wires are removed and the route runs again.
proc eco_nets_of_log {log} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    foreach {- name} [regexp -all -inline {DRT-1010\] Unsupported non-orthogonal wire [^\n]* on net (\S+)} $log] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set nets $name $net
        }
    }
    return $nets
}

proc eco_destroy_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# The guides that a routed net had, for a net whose wires go later
set ::eco_guides [dict create]
proc eco_restore_guides {net} {
    if {[llength [$net getGuides]] || ![dict exists $::eco_guides [$net getName]]} {
        return
    }
    foreach entry [dict get $::eco_guides [$net getName]] {
        lassign $entry layer via x1 y1 x2 y2 congested term
        set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
        $guide setIsConnectedToTerm $term
    }
}

set route_args [list -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1]
# Every signal wire is removed and the router lays out the whole partition
# again on its guides: those of the frozen global route for the unchanged
# nets and the incremental global route's for the changed ones. Routing only
# the changed nets, with the guides of the kept nets dropped so that the
# router would not route them twice, left 53 to 58 violations that the
# router could not clear, since it may not move a net that has no guide. The
# partition's hold ECO routes its placement again the same way. No cell moves.
proc eco_detailed_route {args} {
    set signal {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            lappend signal $net
        }
    }
    puts "ECO: wires removed on [eco_destroy_wires $signal] nets ahead of the route"
    foreach net $signal {
        eco_restore_guides $net
    }
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set nets [eco_nets_of_log $log]
        if {![dict size $nets]} {
            error $message
        }
        puts "ECO: detailed route stopped ($message); wires removed on [dict size $nets] nets: [dict keys $nets]"
        eco_destroy_wires [dict values $nets]
    }
    utl::error FLW 937 "ECO: detailed route stopped again after four attempts"
}

# Rerouted long nets can break the antenna rule. Each gate pin over the rule
# gets a diode on the free site nearest to it, where filler gives way beside
# its cell (flow/lib/antenna_diodes.tcl), an incremental global route gives
# the changed nets guides that reach the diodes, and the router, in the same
# session, routes only the nets that changed. The flow's own repair
# legalizes its diodes and stopped here on the filled rows (DPL-0036).
source $::env(PROJECT_DIR)/flow/lib/antenna_diodes.tcl
proc eco_antennas {route_args margin} {
    global out round
    for {set pass 1} {$pass <= 3} {incr pass} {
        set report $out/antennas_${round}_$pass.log
        set violations [check_antennas -report_file $report]
        puts "ECO: antenna pass $pass, $violations nets over the rule"
        if {$violations == 0} {
            return
        }
        set pins [antenna_violating_pins $report]
        set cleared 0
        set block [ord::get_db_block]
        dict for {pin net_name} $pins {
            set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst ne "NULL"} {
                incr cleared [eco_clear_fillers [$inst getBBox] $margin]
            }
        }
        # The changed nets get guides that reach their new diodes: without
        # them the router left the diodes unjoined (an open net).
        global_route -start_incremental
        set nets [antenna_add_diodes $pins eco_antenna_${round}_$pass]
        antenna_finish "ECO antenna pass $pass"
        global_route -end_incremental
        puts "ECO: antenna pass $pass, diodes on [dict size $nets] nets, $cleared filler cells gave way"
        detailed_route {*}$route_args
    }
    set violations [check_antennas -report_file $out/antennas_${round}_end.log]
    puts "ECO: antenna passes done, $violations nets over the rule"
}


# ----------------------------------------------------------------------------
# Filler, supplies, result
# ----------------------------------------------------------------------------

if {$step eq "fill"} {
    source $out/frozen_state.tcl
    filler_placement -prefix ECOFILL_ $::env(ECO_FILL_CELLS)
    check_placement
    global_connect
    check_antennas -report_file $out/antennas.log
    set removed 0
    set moved 0
    set resized 0
    dict for {name entry} $frozen_insts {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr removed
            continue
        }
        lassign $entry master location orient
        if {[[$inst getMaster] getName] ne $master} {
            incr resized
        }
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            incr moved
        }
    }
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $frozen_insts [$inst getName]]} {
            incr added
        }
    }
    puts "ECO: frozen instances [dict size $frozen_insts], removed $removed, moved $moved, resized $resized; instances added $added (filler included)"
    # The filled database goes to the stock final report of the variant, which
    # writes 6_final.odb, its DEF, netlist and SPEF, and then to the GDS merge.
    write_db $::env(ECO_RESULTS)/6_1_fill.odb
    exit
}

# ----------------------------------------------------------------------------
# A round
# ----------------------------------------------------------------------------

set round $::env(ECO_ROUND)
set routed_nets [eco_net_snapshot]
global_route -start_incremental
if {$round == 1} {
    # The frozen state, which later rounds and the fill step compare with
    set frozen_insts [eco_inst_snapshot]
    set frozen_nets $routed_nets
    set frozen_dead [dict create]
    foreach inst [$block getInsts] {
        if {[eco_is_dead $inst]} {
            dict set frozen_dead [$inst getName] 1
        }
    }
    puts "ECO: cells without a load in the frozen database, left alone: [dict size $frozen_dead]"
    set file [open $out/frozen_state.tcl w]
    puts $file [list set frozen_insts $frozen_insts]
    puts $file [list set frozen_nets $frozen_nets]
    close $file

    # ------------------------------------------------------------------------
    # The patch
    # ------------------------------------------------------------------------

    set patch_instances {}
    set patch_cells [dict create]
    set patch_inputs [dict create]
    set patch_outputs [dict create]
    set patch_through {}
    proc eco_instance {name} { lappend ::patch_instances $name }
    proc eco_input {name bit net} { dict lappend ::patch_inputs $name [list $bit $net] }
    proc eco_output {name bit net} { dict lappend ::patch_outputs $name [list $bit $net] }
    proc eco_cell {name cell master pins} { dict lappend ::patch_cells $name [list $cell $master $pins] }
    proc eco_through {name out_net in_net master} { lappend ::patch_through [list $name $out_net $in_net $master] }
    source $::env(ECO_PATCH)

    set removed_cells 0
    set added_cells 0
    set fences {}
    foreach name $patch_instances {
        set prefix "$name/"
        # The fence that place.tcl made around this instance's cells
        set group NULL
        foreach candidate [$block getGroups] {
            foreach inst [$candidate getInsts] {
                if {[string first $prefix [$inst getName]] == 0} {
                    set group $candidate
                    break
                }
            }
            if {$group ne "NULL"} {
                break
            }
        }
        if {$group eq "NULL"} {
            utl::error FLW 931 "ECO: no fence holds the cells of $name"
        }
        set region [$group getRegion]
        set box [lindex [$region getBoundaries] 0]
        lappend fences [list $name $group $box]
        puts "ECO: $name in fence [$group getName],\
            [format "%.2f %.2f %.2f %.2f" {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / 1000.0}}]] um"

        # Boundary nets: the ECO netlist's connections of the instance, which
        # the flat database keeps by name
        foreach entry [concat [dict get $patch_inputs $name] [dict get $patch_outputs $name]] {
            lassign $entry bit netname
            if {[eco_find_net $netname] eq "NULL" && [lsearch -exact -index 1 $patch_through $netname] < 0} {
                utl::error FLW 932 "ECO: boundary net $netname of $name/$bit is not in the database"
            }
        }
        # An output that the ECO netlist gives as a buffer of an input is a wire
        # in the frozen database as well (REMOVE_ABC_BUFFERS); it is kept.
        foreach entry $patch_through {
            lassign $entry owner out_net in_net master
            if {$owner ne $name} {
                continue
            }
            if {[eco_find_net $out_net] ne "NULL"} {
                set driver [[eco_find_net $out_net] getFirstOutput]
                if {$driver ne "NULL" && [string first $prefix [[$driver getInst] getName]] == 0} {
                    utl::error FLW 933 "ECO: $out_net is driven inside $name in the frozen database and a wire in the ECO netlist"
                }
            }
            puts "ECO: $name output $out_net is a buffer of $in_net in the ECO netlist; the frozen wiring of it is kept"
        }

        puts "ECO: filler removed in and around the fence: [eco_clear_fillers $box $fence_margin]"

        # The frozen cells of the module, and the nets only they used
        set old_nets [dict create]
        foreach inst [$block getInsts] {
            if {[string first $prefix [$inst getName]] != 0} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set old_nets [$net getName] 1
                }
            }
            odb::dbInst_destroy $inst
            incr removed_cells
        }
        foreach netname [dict keys $old_nets] {
            set net [$block findNet $netname]
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }

        # The ECO netlist's cells of the module
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach entry [dict get $patch_cells $name] {
            lassign $entry cellname mastername pins
            set master [[ord::get_db] findMaster $mastername]
            if {$master eq "NULL"} {
                utl::error FLW 934 "ECO: no master $mastername for $cellname"
            }
            set inst [odb::dbInst_create $block $master $cellname]
            if {$inst eq "NULL"} {
                utl::error FLW 935 "ECO: cannot create $cellname"
            }
            foreach {pin netname} $pins {
                set net [eco_find_net $netname]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $netname]
                }
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    utl::error FLW 936 "ECO: $mastername has no pin $pin"
                }
                $iterm connect $net
            }
            $inst setLocation $cx $cy
            $inst setPlacementStatus PLACED
            $group addInst $inst
            incr added_cells
        }
    }
    puts "ECO: frozen cells of the module(s) removed: $removed_cells"
    puts "ECO: cells of the ECO netlist added: $added_cells"

    # Dead gates: those that the change left without a load, again until none
    set swept 0
    set sweeping 1
    while {$sweeping} {
        set sweeping 0
        foreach inst [$block getInsts] {
            if {![dict exists $frozen_dead [$inst getName]] && [eco_is_dead $inst]} {
                puts "ECO: dead gate [$inst getName] ([[$inst getMaster] getName]) removed"
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    $iterm disconnect
                    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                        odb::dbNet_destroy $net
                    }
                }
                odb::dbInst_destroy $inst
                incr swept
                set sweeping 1
            }
        }
    }
    puts "ECO: dead gates swept: $swept"
    global_connect

    eco_spread $fences 8
    puts "ECO: frozen cells locked for the placer: [eco_legalize $frozen_insts]"
    check_placement -verbose
} else {
    source $out/frozen_state.tcl
}

foreach cell $::env(ECO_DONT_USE) {
    set_dont_use [get_lib_cells $cell]
}
set known [eco_inst_snapshot]

# Parasitics for the repair: the last extraction for every net that it
# fits, the placement estimate for the nets changed since
set touched [eco_touched_nets $frozen_nets [eco_net_snapshot]]
puts "ECO round $round: [llength $touched] touched nets open to repair,\
    [eco_hold_frozen $frozen_insts $touched] frozen cells held"
set stale [eco_touched_nets $routed_nets [eco_net_snapshot]]
dict for {name pins} $routed_nets {
    if {[eco_find_net $name] eq "NULL"} {
        lappend stale $name
    }
}
set spef_tag $::env(ECO_SPEF_TAG)
estimate_parasitics -placement
# The extraction's coupling to nets that the ECO removed is dropped
suppress_message STA 1650
foreach corner $corners {
    lassign [eco_filter_spef $out/${spef_tag}_$corner.spef $out/repair${round}_$corner.spef $stale] kept skipped
    eco_read_spef -corner $corner $out/repair${round}_$corner.spef
}
eco_constrain $::env(ECO_SDC)
foreach corner $corners {
    eco_read_spef -corner $corner $out/repair${round}_$corner.spef
}
unsuppress_message STA 1650
puts "ECO round $round: extracted parasitics ($spef_tag) on $kept nets, placement estimate on [llength $stale] changed nets"
eco_report "repair$round" $corners

repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -verbose
# Hold repair puts its delay cells in front of a net's loads, and it stops
# (RSZ-3009) where every load is dont_touch. The frozen cells on the
# touched nets are set free for it; it adds buffers and sizes no cell.
set freed 0
foreach name $touched {
    set net [eco_find_net $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} {
            [$iterm getInst] setDoNotTouch 0
            incr freed
        }
    }
}
puts "ECO round $round: $freed frozen cells on touched nets freed for hold repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
eco_release
set placed [eco_place_added $known $fence_margin]
puts "ECO round $round: repair added $placed cells"
global_connect

set reroute [eco_touched_nets $routed_nets [eco_net_snapshot]]
set destroyed 0
foreach name $reroute {
    set net [eco_find_net $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO round $round: [llength $reroute] nets routed again, $destroyed old wires removed"
global_route -end_incremental -congestion_report_file $out/congestion_$round.rpt
set unguided 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
        incr unguided
    }
}
if {$unguided} {
    utl::error FLW 938 "ECO round $round: $unguided nets with pins have no route guide after the global route"
}
foreach name $reroute {
    set net [eco_find_net $name]
    if {$net ne "NULL"} {
        eco_restore_guides $net
    }
}
eco_detailed_route {*}$route_args
eco_antennas $route_args [expr {$fence_margin / 2}]
write_db $out/round$round.odb
