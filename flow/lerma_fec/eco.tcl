# ============================================================================
# eco.tcl : timing, limits and antenna ECO on the routed top
# ============================================================================

# The top's route stages leave out the flow's repair after the global route
# and its antenna repair after the detailed route (see config.mk and
# route.tcl). This stage repairs limits, setup and hold on the routed
# database, extracted as sign-off extracts it, puts one diode beside each
# gate pin that breaks the antenna rule, legalizes the new cells alone and
# routes the touched nets again.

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

# Parasitics and constraints
# The kit's rules have one corner, so both corners read the same SPEF.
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

proc report_slack {label} {
    puts "$label setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
    puts "$label setup endpoints below 0: [sta::endpoint_violation_count max], hold: [sta::endpoint_violation_count min]"
}
report_slack before

# Routing layers as in the route stages
source $::env(PROJECT_DIR)/flow/lib/routing_layers.tcl
source $::env(PROJECT_DIR)/flow/lib/route_layers.tcl
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal5 0.0

remove_fillers
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Limits, setup and hold
foreach cell $::env(ECO_DONT_USE) {
    set_dont_use [get_lib_cells $cell]
}
repair_design
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0
report_slack repaired

# Violating gate pins, from the checker's report
proc violating_pins {report} {
    set pins {}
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

set violations [check_antennas -report_file $::env(ECO_OUT)/antennas_before.log]
puts "antenna violations before: $violations"
set pins [violating_pins $::env(ECO_OUT)/antennas_before.log]
puts "violating gate pins: [dict size $pins]"

# Diodes beside the violating pins of the routed wires
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
set touched [dict create]
# The report escapes brackets in names, as the database may or may not.
dict for {pin net_name} $pins {
    set separator [string last / $pin]
    set inst_name [string range $pin 0 [expr {$separator - 1}]]
    set term_name [string range $pin [expr {$separator + 1}] end]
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
    set inst [odb::dbInst_create $block $diode "antenna_diode_$count"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    dict set touched [$net getName] $net
    incr count
}
puts "diodes added: $count on [dict size $touched] nets"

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

# Route the touched nets again: those of the diodes and of every cell that
# repair added or resized
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
# The router reads some routed wires back from the database as diagonal
# (DRT-1010), all of them at the pins of a bank, an engine or the die, and
# stops. Every net on such a pin is therefore routed again too.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "nets routed again: [dict size $touched]"
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(ECO_OUT)/congestion.rpt
detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [check_antennas -report_file $::env(ECO_OUT)/antennas_after.log]
puts "antenna violations after: $violations"

# Filler and supplies
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

# The filled database goes to the stock final report of the variant, which
# writes 6_final.odb, its DEF, netlist and SPEF, and then to the GDS merge.
write_db $::env(ECO_RESULTS)/6_1_fill.odb
