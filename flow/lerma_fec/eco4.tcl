# ============================================================================
# eco4.tcl : SRAM output and LVS round on the routed top
# ============================================================================

# The third round's database (eco3.tcl) failed sign-off on one SRAM output
# (u_bank_5.u_macro A_DOUT[7], 64.08 fF against 64, with the diode of the
# last antenna pass) and on one short between _14568_ and _16654_ that no
# detailed route reported. This round buffers every SRAM output over 56 fF
# on the third round's wires, keeps that round's slew, clock-slew and setup
# steps, and routes every wire again. Post-route diodes go on in the same
# session, since the whole new routes of the earlier rounds each took 25
# minutes and found fewer nets over the rule every time.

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
report_check_types -max_capacitance -max_slew -violators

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
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_OUT)/routed_$corner.spef
}

# SRAM outputs over 56 fF, as in the second round
set sram_buffers 0
set slow_scene [sta::find_scene slow]
set dbu [$block getDbUnitsPerMicron]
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
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco4_sram_buffer_$sram_buffers -net_name eco4_sram_net_$sram_buffers
        puts [format "ECO: buffer on %s/%s, %.1f fF" [$inst getName] [[$iterm getMTerm] getName] [expr {$load * 1e15}]]
        incr sram_buffers
    }
}
puts "ECO: $sram_buffers SRAM outputs buffered"

# Long wires over 90% of the slew limit, as in the third round
set_max_transition 2.25 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set_max_transition 2.507 [current_design]
set nets [dict create]
foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    if {[get_ports -quiet $name] ne ""} {
        puts "ECO: port $name left to the level above"
        continue
    }
    set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
    if {$pin eq ""} {
        set pin [get_pins -quiet $name]
    }
    if {$pin eq ""} {
        utl::error FLW 951 "ECO: slew pin $name of the report not found"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set nets [$net getName] $net
}
set count 0
set dbu [$block getDbUnitsPerMicron]
dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] - x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [string map {\[ \\\[ \] \\\]} $name]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco4_slew_buffer_$count -net_name eco4_slew_net_$count
    puts "ECO: buffer beside [[$driver getInst] getName] on $name"
    incr count
}
puts "ECO: $count nets over the slew limit buffered"
report_check_types -max_capacitance -max_slew -violators

# Register clock pins far out on a tree net, as in the third round
set clock_buffers 0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.17} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    lassign [$iterm getAvgXY] - x y
    lassign [$driver getAvgXY] - dx dy
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
        -location [list [expr {($x + $dx) / 2.0 / $dbu}] [expr {($y + $dy) / 2.0 / $dbu}]] \
        -buffer_name eco4_clock_buffer_$clock_buffers -net_name eco4_clock_net_$clock_buffers
    puts [format "ECO: clock buffer for %s, %.3f ns, on %s" [get_full_name $pin] $slew [[$iterm getNet] getName]]
    incr clock_buffers
}
puts "ECO: $clock_buffers register clock pins buffered"

repair_timing -setup -setup_margin 0.4 -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.05
eco_report_slack repaired

# Legalization: only new and resized cells move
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
foreach inst [$block getInsts] {
    lassign [dict get $places [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
    if {$distance > 10.0} {
        puts [format "ECO: %s moved %.1f um" [$inst getName] $distance]
    }
}
global_connect
global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/congestion.rpt

# Timing at the incremental global route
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
puts "ECO: global route, $changed nets on the global route's estimate, $written extracted nets kept"
eco_report_slack "global route"
report_check_types -max_capacitance -max_slew -violators
report_checks -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 3

# Every signal wire is removed and the placement routed again on the guides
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

# Antenna check after the route, with the diodes routed in this session
set ::env(ECO_ANTENNA_ROUND) 2
source $::env(PROJECT_DIR)/flow/lerma_fec/eco_finish.tcl
