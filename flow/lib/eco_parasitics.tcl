# ============================================================================
# eco_parasitics.tcl : parasitics of an ECO round on a routed database
# ============================================================================

# Procs of the second timing round on the routed top (eco2.tcl). The first
# round (eco.tcl) holds the same extraction inline, so that its stage key,
# and with it its results, stay as they are.

# Extraction as sign-off extracts: the kit's rules, sign-off's cut
# resistances (cut_ohms: layer -> ohm), capacitance scaled by 1.12 at the
# slow corner and by 0.88 at the fast one through the SPEF's capacitance
# unit. Writes out/routed_slow.spef and out/routed_fast.spef and reads them.
proc eco_extract {rules cut_ohms out} {
    dict for {layer ohms} $cut_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $out/routed.spef
    foreach {corner unit} {slow 1.12 fast 0.88} {
        set source [open $out/routed.spef]
        set target [open $out/routed_$corner.spef w]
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
            utl::error FLW 950 "ECO: no capacitance unit of 1 PF found in the extracted SPEF"
        }
        read_spef -corner $corner $out/routed_$corner.spef
    }
}

# Worst slack at both corners and the count of failing ends
proc eco_report_slack {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%-8s %-4s setup %8.3f ns  hold %8.3f ns" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    puts "$label setup endpoints below 0: [sta::endpoint_violation_count max], hold: [sta::endpoint_violation_count min]"
}

# Each signal net's pins and the place of each cell on them, as one string
# a net: two snapshots differ for a net exactly where its wires no longer
# fit its pins.
proc eco_net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Copies a SPEF with only the nets named in keep (a dict): the nets whose
# wires still fit their pins keep their extraction, and the others keep the
# estimate under it. Returns the count of nets written.
proc eco_spef_keep {in out keep} {
    set source [open $in]
    set target [open $out w]
    set names [dict create]
    set section header
    set copy 1
    set written 0
    while {[gets $source line] >= 0} {
        if {$section eq "header"} {
            if {[string match {\*NAME_MAP*} $line]} {
                set section map
            } elseif {[string match {\*D_NET *} $line]} {
                set section nets
            }
        } elseif {$section eq "map" && [string match {\*D_NET *} $line]} {
            set section nets
        }
        if {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
            dict set names $index [string map {\\ {}} $name]
        }
        if {$section eq "nets" && [regexp {^\*D_NET\s+(\S+)} $line -> index]} {
            set name [expr {[dict exists $names $index] ? [dict get $names $index] : [string map {\\ {}} $index]}]
            set copy [dict exists $keep $name]
            if {$copy} {
                incr written
            }
        }
        if {$copy} {
            puts $target $line
        }
        if {$section eq "nets" && [string match {\*END*} $line]} {
            set copy 1
        }
    }
    close $source
    close $target
    return $written
}
