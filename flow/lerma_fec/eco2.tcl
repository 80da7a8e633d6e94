# ============================================================================
# eco2.tcl : second timing and limits round on the routed top
# ============================================================================

# The first round (eco.tcl) repaired the route stage's database to +0.098 ns
# of setup slack on its own timing, and the top's final database then failed
# sign-off at -0.689 ns (66 ends), with 6 slew and 3 SRAM-output capacitance
# pins over (record 2026-12-22-lerma_fec-closure, sections 8 and 9). Its
# repair timed the nets that it changed on placement estimates, and kept the
# old extraction of nets whose pins it changed (a bypassed delay cell's input
# net reached its new loads with no wire), and the legalization moved one
# cell 251.7 um. This round starts from that database extracted as sign-off
# extracts it (its timing equals sign-off's), repairs with a margin for the
# route, and judges the result on the incremental global route's estimate
# of every changed net before routing, with a further repair where that
# estimate still misses.

define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/lib/eco_parasitics.tcl

eco_extract $::env(ECO_RC_RULES) $::env(ECO_CUT_OHMS) $::env(ECO_OUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(PROJECT_DIR)/flow/lib/signoff_rc.tcl
eco_report_slack before
report_check_types -max_capacitance -max_slew -max_fanout -violators

source $::env(PROJECT_DIR)/flow/lib/routing_layers.tcl
source $::env(PROJECT_DIR)/flow/lib/route_layers.tcl
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal5 0.0

remove_fillers
set before [eco_net_signatures]
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
foreach cell $::env(ECO_DONT_USE) {
    set_dont_use [get_lib_cells $cell]
}
# Nets that this round makes or changes get the placement estimate at
# sign-off's RC; every routed net keeps its extraction over it.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_OUT)/routed_$corner.spef
}
eco_report_slack re-read

# SRAM outputs
# The SRAM views limit each output to 0.064 pF, and the repair does not
# buffer a macro's pins: three A_DOUT nets of 70 to 80 fF stayed over in
# both earlier repairs. Every SRAM output whose net holds more than 56 fF
# (the limit less 8 fF for the route's spread) gets a buffer beside its pin
# that drives the whole net, so that the pin sees the buffer's input and a
# short wire. The timing repair below sizes the buffer to the read path.
set sram_buffers 0
set slow_scene [sta::find_scene slow]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        set load [[get_nets -of_objects $pin] capacitance $slow_scene max]
        if {$load <= 0.056e-12} {
            continue
        }
        lassign [$iterm getAvgXY] - x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_out_buffer_$sram_buffers -net_name sram_out_net_$sram_buffers
        puts [format "ECO: buffer on %s/%s, %.1f fF" [$inst getName] [[$iterm getMTerm] getName] [expr {$load * 1e15}]]
        incr sram_buffers
    }
}
puts "ECO: $sram_buffers SRAM outputs buffered"

repair_design -cap_margin 10 -slew_margin 10
eco_report_slack design
repair_timing -setup -setup_margin 0.3 -skip_last_gasp
eco_report_slack setup
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.05
eco_report_slack repaired

# Legalization
# Only new and resized cells move, as in the first round: with every cell
# free within 20 um, the placer left 13 cells beside the SRAMs unplaced
# (DPL-0036). The log lists each cell that moved more than 10 um from where
# it was or where the repair put it, and the timing at global route below
# shows what those moves cost.
proc eco_legalize {old_cells label} {
    set block [ord::get_db_block]
    set locked {}
    set places [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set places $name [$inst getLocation]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_cells $name] &&
            [dict get $old_cells $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {1000 500}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    set far 0
    foreach inst [$block getInsts] {
        lassign [dict get $places [$inst getName]] x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
        if {$distance > 10.0} {
            puts [format "ECO: %s moved %.1f um" [$inst getName] $distance]
            incr far
        }
    }
    puts "ECO: $label, $far cells moved more than 10 um"
}
eco_legalize $old_cells "first legalization"
global_connect
global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/congestion.rpt

# Timing at the incremental global route
# Nets whose pins, cells or places changed get the global route's estimate;
# every other net keeps its extraction.
proc eco_judge {before label} {
    set after [eco_net_signatures]
    set keep [dict create]
    set changed 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            dict set keep [string map {\\ {}} $name] 1
        } else {
            incr changed
        }
    }
    estimate_parasitics -global_routing
    foreach corner {slow fast} {
        set written [eco_spef_keep $::env(ECO_OUT)/routed_$corner.spef $::env(ECO_OUT)/kept_$corner.spef $keep]
        read_spef -corner $corner $::env(ECO_OUT)/kept_$corner.spef
    }
    puts "ECO: $label, $changed nets on the global route's estimate, $written extracted nets kept"
    eco_report_slack $label
}
eco_judge $before "global route"

# Hold at global route
# A repair on this view stops where an unchanged net's route from the route
# stage's guides does not reach all its pins (RSZ-0074), and one on the
# placement estimate with a wider hold margin put 366 delay cells on 930
# ends. Each end still under 0.03 ns of hold slack here gets one delay cell
# ahead of its pin instead, where its setup slack is over 0.5 ns, twice at
# most.
for {set round 1} {$round <= 2} {incr round} {
    set ends {}
    foreach path [sta::find_timing_paths -path_delay min -slack_max 0.03 -group_path_count 1000 -endpoint_path_count 1] {
        set pin [$path pin]
        set setup [get_property $pin slack_max]
        if {$setup ne "INF" && $setup > 0.5} {
            lappend ends [get_full_name $pin]
        } else {
            puts "ECO: hold end [get_full_name $pin] left, setup slack $setup"
        }
    }
    if {![llength $ends]} {
        break
    }
    report_checks -path_delay min -group_path_count 3 -fields {cap slew fanout} -digits 3
    global_route -start_incremental
    set count 0
    foreach name $ends {
        set pin [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] - x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco2_hold_${round}_$count -net_name eco2_hold_net_${round}_$count
        incr count
    }
    puts "ECO: hold round $round, $count delay cells"
    eco_legalize $old_cells "legalization $round"
    global_connect
    global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/congestion_$round.rpt
    eco_judge $before "global route $round"
}
report_check_types -max_capacitance -max_slew -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 3

# Every signal wire is removed and the placement routed again on the guides
# (record 2026-12-22-lerma_fec-closure, section 8: routing only the changed
# nets beside the old wires left 434,347 violations).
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

# Antenna check after the route, and filler or another route in a new
# session (eco_route.tcl), as in the first round
set ::env(ECO_ANTENNA_ROUND) 0
source $::env(PROJECT_DIR)/flow/lerma_fec/eco_finish.tcl
