# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# Scan twins of the kit's flops, with the pins that carry over
set ::scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc scan_is_excluded {name excluded} {
    foreach pattern $excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Replace one instance by another master with the same signal pins. The kit's
# scan flops have two pins more than their plain twins, so dbInst swapMaster
# refuses them (ODB-0045) and the instance is rebuilt under its own name.
proc scan_rebuild_instance {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set new [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$new findITerm $pin] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $new setLocation {*}$location
        $new setOrient $orient
        $new setPlacementStatus $status
    }
    return $new
}

# Swap every flop except those whose names match an excluded pattern. Returns
# the count of swapped flops.
proc scan_swap_flops {excluded} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master_name]} {
            continue
        }
        if {[scan_is_excluded [$inst getName] $excluded]} {
            lappend kept [$inst getName]
            continue
        }
        scan_rebuild_instance $inst [$db findMaster [dict get $::scan_twins $master_name]]
        incr swapped
    }
    utl::report "Scan: $swapped flops swapped, [llength $kept] kept out of scan"
    foreach name $kept {
        utl::report "Scan: kept out $name"
    }
    if {$swapped == 0} {
        utl::error FLW 901 "Scan: no flop was swapped"
    }
    return $swapped
}

# Scan flops of the block, optionally only those clocked by one clock
proc scan_flops {{clock ""}} {
    set block [ord::get_db_block]
    set scan_masters [dict values $::scan_twins]
    set flops {}
    if {$clock eq ""} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] in $scan_masters} {
                lappend flops $inst
            }
        }
        return $flops
    }
    foreach cell [all_registers -edge_triggered -clock $clock] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] in $scan_masters} {
            lappend flops $inst
        }
    }
    return $flops
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 902 "Scan: port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Free a scan output port that the RTL ties low: the tie cell is removed when
# the port is its only load.
proc scan_free_output {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set loads [expr {[llength [$net getITerms]] - 1}]
        $iterm disconnect
        if {[string match *tie* [[$inst getMaster] getName]] && $loads == 0} {
            odb::dbInst_destroy $inst
        }
    }
}

proc scan_output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Stitch the flops into chains, in serpentine order, from scan_in[index] to
# scan_out[index] for each index given. The last flop reaches its port through
# a buffer placed beside it.
proc scan_stitch {flops indices enable_port {band 40.0}} {
    set block [ord::get_db_block]
    set band_dbu [expr {int($band * [$block getDbUnitsPerMicron])}]

    set keyed {}
    foreach inst $flops {
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        set row [expr {$y / $band_dbu}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    set enable [scan_port_net $enable_port]
    set count [llength $keyed]
    set chains [llength $indices]
    set buffer [[ord::get_db] findMaster sg13g2_buf_1]
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set index [lindex $indices $chain]
        set end [expr {($count * ($chain + 1)) / $chains}]
        set previous [scan_port_net "scan_in\[$index\]"]
        set last ""
        for {set i $start} {$i < $end} {incr i} {
            set inst [lindex $keyed $i 3]
            [$inst findITerm SCE] connect $enable
            [$inst findITerm SCD] connect $previous
            set previous [scan_output_net $inst]
            set last $inst
        }
        set out [scan_port_net "scan_out\[$index\]"]
        scan_free_output $out
        set tap [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
        [$tap findITerm A] connect $previous
        [$tap findITerm X] connect $out
        $tap setLocation {*}[$last getLocation]
        $tap setPlacementStatus PLACED
        utl::report "Scan: chain $index has [expr {$end - $start}] flops, from [lindex $keyed $start 2] to [$last getName]"
        set start $end
    }
}

# Every scan flop must be on exactly one of the two clocks
proc scan_check_domains {first second} {
    set names {}
    foreach inst $first {
        dict set names [$inst getName] 1
    }
    foreach inst $second {
        if {[dict exists $names [$inst getName]]} {
            utl::error FLW 903 "Scan: [$inst getName] is clocked by both clocks"
        }
        dict set names [$inst getName] 1
    }
    foreach inst [scan_flops] {
        if {![dict exists $names [$inst getName]]} {
            utl::error FLW 904 "Scan: [$inst getName] is on neither clock"
        }
    }
}
