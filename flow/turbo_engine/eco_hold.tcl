# ============================================================================
# eco_hold.tcl : hold repair ECO on the routed partition
# ============================================================================

# Timing of a finished round, one corner a session
# The SPEF goes in ahead of the SDC, as in sign-off, because the port budgets
# take their reference register from the extracted clock arrivals.
if {[info exists ::env(ECO_CORNER)]} {
    foreach lib $::env(ECO_LIBS) {
        read_liberty $lib
    }
    read_db $::env(ECO_ODB)
    if {[info exists ::env(ECO_SPEF)]} {
        read_spef $::env(ECO_SPEF)
    } else {
        dict for {layer ohms} $::env(ECO_CUT_OHMS) {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
        write_spef $::env(ECO_WRITE_SPEF)
        read_spef $::env(ECO_WRITE_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]

    puts "corner $::env(ECO_CORNER), reference [array names ::clock_arrival::chosen]"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    puts "setup endpoints below 0: [sta::endpoint_violation_count max]"
    puts "hold endpoints below 0: [sta::endpoint_violation_count min]"
    puts "hold tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
    report_checks -path_delay min -format full_clock_expanded -digits 3
    report_checks -path_delay max -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    exit
}

# Corners
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)

# Parasitics and constraints
# The routed database is extracted here with the kit's rules and via
# resistances, as sign-off does. The rules have one corner, so both corners
# read the same SPEF.
dict for {layer ohms} $::env(ECO_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
write_spef $::env(ECO_OUT)/routed.spef
read_spef -corner slow $::env(ECO_OUT)/routed.spef
read_spef -corner fast $::env(ECO_OUT)/routed.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
foreach name [array names ::clock_arrival::chosen] {
    puts "port budget reference $name"
}

proc report_corners {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%-7s %-5s setup %8.3f ns  hold %8.3f ns" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    puts "$label hold endpoints below 0: [sta::endpoint_violation_count min]"
}

# The report is only a guide, so a change in the timer's Tcl must not stop
# the round.
proc report_slack {label} {
    if {[catch {report_corners $label} message]} {
        puts "$label: $message"
        report_worst_slack -max
        report_worst_slack -min
    }
}

report_slack before

# Routing layers
source $::env(PROJECT_DIR)/flow/lib/routing_layers.tcl
source $::env(PROJECT_DIR)/flow/lib/route_layers.tcl

# Hold repair
set block [ord::get_db_block]
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
}
foreach cell $::env(ECO_DONT_USE) {
    set_dont_use [get_lib_cells $cell]
}

remove_fillers
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -verbose

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
puts "hold repair added [llength $new_cells] cells"

# With no cell added the routed database stands as it is, and the make
# target takes its views unchanged.
if {[llength $new_cells] == 0} {
    exit
}

# Legalize the new cells only
# Every old cell is locked for the placer and set free again after it, so
# that only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Route again
# Incremental detailed routing stopped on wires that it read back from the
# routed database as diagonal (DRT-1010, at SRAM pins), so every signal
# wire is removed and the unchanged placement is routed again.
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "wires removed on $removed nets"
global_route -congestion_report_file $::env(ECO_OUT)/congestion.rpt

set route_args [list -output_drc $::env(ECO_OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(ECO_OUT)/antennas.log

# Filler and supplies
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

report_slack after

# Results
# The filled database goes to the stock final report of the variant, which
# writes 6_final.odb, its DEF, netlist and SPEF, and then to the GDS merge.
write_db $::env(ECO_RESULTS)/6_1_fill.odb
