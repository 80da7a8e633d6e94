# ============================================================================
# antenna_diodes.tcl : diodes beside gate pins that break the rule
# ============================================================================

# The flow's antenna repair legalizes its diodes with the placer's default
# reach (500 sites, 100 rows), and one of 289 diodes of the top found no site
# there (DPL-0036). Legalizing the diodes alone, every other cell locked,
# then moved some of them up to 562 um from their pins, where a diode no
# longer guards the gate and its own wire is long. These procs put one diode
# on the free site nearest to each violating gate pin instead: no other cell
# moves, and no legalization follows.

# Violating gate pins of a check_antennas report, pin -> net name
proc antenna_violating_pins {report} {
    set pins [dict create]
    set net ""
    set pin ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
            continue
        }
        regexp {^\s+Pin:\s+(\S+)} $line -> pin
        if {[string match *VIOLATED* $line] && $pin ne ""} {
            dict set pins $pin $net
        }
    }
    close $file
    return $pins
}

# One diode beside each violating pin; returns the nets that got one
proc antenna_add_diodes {pins prefix} {
    set block [ord::get_db_block]
    free_site_init
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set nets [dict create]
    set count 0
    dict for {pin net_name} $pins {
        set separator [string last / $pin]
        set inst_name [string range $pin 0 [expr {$separator - 1}]]
        set term_name [string range $pin [expr {$separator + 1}] end]
        # The report escapes brackets in names, as the database may or may not
        set owner [$block findInst $inst_name]
        if {$owner eq "NULL"} {
            set owner [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$owner eq "NULL" || [$owner findITerm $term_name] eq "NULL"} {
            utl::error FLW 940 "Antenna: pin $pin of the checker's report not found"
        }
        set iterm [$owner findITerm $term_name]
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        while {[$block findInst "${prefix}_$count"] ne "NULL"} {
            incr count
        }
        set inst [odb::dbInst_create $block $diode "${prefix}_$count"]
        free_site_place $inst $x $y
        [$inst findITerm A] connect $net
        dict set nets [$net getName] $net
        incr count
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Occupied spans of each row, from every placed cell, macro, placement
# blockage and exclusive region. free_site_init reads the database once;
# free_site_place then keeps the spans up to date as it places.
proc free_site_init {} {
    set block [ord::get_db_block]
    # Rows by level: a level is every row at one height, cut by the macros
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] \
            [[$row getSite] getWidth] [$row getOrient]]
    }
    set rows [lsort -integer -index 0 $rows]
    set ::free_row_y0 [lindex $rows 0 0]
    set ::free_row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
    set ::free_levels [dict create]
    set ::free_level_count 0
    set ::free_spans [dict create]
    foreach row $rows {
        lassign $row y1 y2 x1 x2 site orient
        set index [expr {($y1 - $::free_row_y0) / $::free_row_height}]
        set ::free_level_count [expr {max($::free_level_count, $index + 1)}]
        if {[dict exists $::free_levels $index]} {
            lassign [dict get $::free_levels $index] - - lx1 lx2 - - segments
            lappend segments [list $x1 $x2]
            dict set ::free_levels $index [list $y1 $y2 [expr {min($lx1, $x1)}] [expr {max($lx2, $x2)}] $site $orient $segments]
        } else {
            dict set ::free_levels $index [list $y1 $y2 $x1 $x2 $site $orient [list [list $x1 $x2]]]
        }
    }
    # The gaps between a level's rows are occupied
    dict for {index level} $::free_levels {
        lassign $level y1 y2 lx1 lx2 site orient segments
        set start $lx1
        foreach segment [lsort -integer -index 0 $segments] {
            lassign $segment x1 x2
            if {$x1 > $start} {
                dict lappend ::free_spans $index [list $start $x1]
            }
            set start [expr {max($start, $x2)}]
        }
    }
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        lappend boxes [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [$blockage getBBox]
        }
    }
    foreach region [$block getRegions] {
        if {[$region getRegionType] eq "EXCLUSIVE"} {
            foreach box [$region getBoundaries] {
                lappend boxes $box
            }
        }
    }
    foreach box $boxes {
        free_site_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    dict for {index spans} $::free_spans {
        dict set ::free_spans $index [lsort -integer -index 0 $spans]
    }
    set ::free_site_moves {}
}

# Mark a box as occupied in every level that it overlaps
proc free_site_occupy {x1 y1 x2 y2} {
    set first [expr {max(0, ($y1 - $::free_row_y0) / $::free_row_height)}]
    set last [expr {min($::free_level_count - 1, ($y2 - 1 - $::free_row_y0) / $::free_row_height)}]
    for {set index $first} {$index <= $last} {incr index} {
        if {[dict exists $::free_levels $index]} {
            dict lappend ::free_spans $index [list $x1 $x2]
        }
    }
}

# Place inst on the free site nearest to (x, y), in rows up to 60 rows away,
# and mark it occupied. Fails if no site is found.
proc free_site_place {inst x y} {
    set width [[$inst getMaster] getWidth]
    set target_x [expr {int($x)}]
    set target_y [expr {int($y)}]
    set center [expr {max(0, min($::free_level_count - 1, ($target_y - $::free_row_y0) / $::free_row_height))}]
    set best {}
    set best_cost inf
    for {set offset 0} {$offset <= 60} {incr offset} {
        if {$offset * $::free_row_height - $::free_row_height > $best_cost} {
            break
        }
        foreach index [lsort -unique [list [expr {$center - $offset}] [expr {$center + $offset}]]] {
            if {![dict exists $::free_levels $index]} {
                continue
            }
            lassign [dict get $::free_levels $index] row_y1 row_y2 row_x1 row_x2 site orient
            set dy [expr {abs($row_y1 - $target_y)}]
            set spans {}
            if {[dict exists $::free_spans $index]} {
                set spans [dict get $::free_spans $index]
            }
            set gap_start $row_x1
            foreach span [concat $spans [list [list $row_x2 $row_x2]]] {
                lassign $span span_x1 span_x2
                set gap_end [expr {min($span_x1, $row_x2)}]
                # Whole sites inside the gap
                set first [expr {$row_x1 + (($gap_start - $row_x1 + $site - 1) / $site) * $site}]
                set last [expr {$row_x1 + (($gap_end - $width - $row_x1) / $site) * $site}]
                if {$gap_end - $width >= $row_x1 && $last >= $first} {
                    set snapped [expr {$row_x1 + (($target_x - $row_x1) / $site) * $site}]
                    set cx [expr {max($first, min($last, $snapped))}]
                    set cost [expr {abs($cx - $target_x) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $cx $row_y1 $orient $index]
                    }
                }
                set gap_start [expr {max($gap_start, $span_x2)}]
            }
        }
    }
    if {$best eq {}} {
        utl::error FLW 941 "Free site: no site for [$inst getName] within 60 rows of ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
    }
    lassign $best cx cy orient index
    $inst setOrient $orient
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    set spans [dict get [dict merge [dict create $index {}] $::free_spans] $index]
    lappend spans [list $cx [expr {$cx + $width}]]
    dict set ::free_spans $index [lsort -integer -index 0 $spans]
    lappend ::free_site_moves [expr {$best_cost / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Distance of the placed cells from their targets, in um
proc free_site_report {label} {
    if {![info exists ::free_site_moves] || [llength $::free_site_moves] == 0} {
        utl::report "Free site: $label, no cells placed"
        return
    }
    set total 0.0
    foreach move $::free_site_moves {
        set total [expr {$total + $move}]
    }
    utl::report [format "Free site: %s, %d cells, mean %.2f um and at most %.2f um from their pins" \
        $label [llength $::free_site_moves] [expr {$total / [llength $::free_site_moves]}] \
        [tcl::mathfunc::max {*}$::free_site_moves]]
    set ::free_site_moves {}
}

# Diodes placed so need no legalization: check the placement and connect
# their supplies
proc antenna_finish {label} {
    free_site_report $label
    check_placement
    global_connect
}

# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------

# The kit's rule deck on the GDS counts a driver or a diode only from the
# metal that joins it to the gate, and sees the gates and wires inside the
# SRAMs and engines, which check_antennas does not. Every signal input of a
# macro, and every cell input that a macro output drives, therefore gets a
# diode of its own on the nearest free site, unless a diode on its net
# already stands within 100 um of it (a dense partition put one in five of its
# diodes beyond 30 um, at most 65 um). Mode "inputs" is for a database before
# placement and the clock tree: it takes the macros' inputs alone, without
# their clock pins, since a diode on a clock net stops the tree's latency
# balancing (signal 11 in LatencyBalancer::buildGraph). Mode "all" takes
# every pin. The diodes are held (FIRM). Returns the nets that got one.
proc macro_diodes {prefix mode} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set reach [expr {100 * [$block getDbUnitsPerMicron]}]

    # Macro inputs and the cells that macro outputs drive
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ||
                                     [string match -nocase *clk [[$iterm getMTerm] getName]]}]
                if {$mode eq "all" || !$clock_pin} {
                    lappend pins $iterm
                }
            } elseif {$mode eq "all" && [$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$load isInputSignal] && ![$master isBlock] && $master ne $diode} {
                        lappend pins $load
                    }
                }
            }
        }
    }

    # One diode beside each pin without one
    free_site_init
    set nets [dict create]
    set count 0
    set added 0
    foreach iterm $pins {
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] - x y
        set guarded 0
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[$inst getMaster] eq $diode && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
                lassign [$inst getLocation] diode_x diode_y
                if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
                    set guarded 1
                    break
                }
            }
        }
        if {$guarded} {
            continue
        }
        while {[$block findInst "${prefix}_$count"] ne "NULL"} {
            incr count
        }
        set inst [odb::dbInst_create $block $diode "${prefix}_$count"]
        free_site_place $inst $x $y
        $inst setPlacementStatus FIRM
        [$inst findITerm A] connect $net
        dict set nets [$net getName] $net
        incr count
        incr added
    }
    utl::report "Antenna: $prefix, $added diodes for [llength $pins] macro pins and loads, on [dict size $nets] nets"
    return $nets
}
