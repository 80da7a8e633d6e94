# ============================================================================
# eco3.tcl : slew and setup margin round on the routed top
# ============================================================================

# The second round (eco2.tcl) left setup at +0.013 ns and three long wires
# over the slew limit (worst 2.70 ns at a crossbar register's D pin, driven
# by an a22oi_1 578 um away), which repair_design does not buffer, and one
# SRAM address pin at 0.61 ns against its own 0.60 (a hold delay cell
# driving 870 um). Each such net gets a buffer beside its driver, the setup
# repair runs with a wider margin, since the whole reroute of the second
# round took 0.3 ns from the worst path that its repair had met with 0.3 ns
# to spare, and the result is judged at global route as in that round.
# Clock pins far out on a tree net get a buffer of their own.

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

# Long wires over the slew limit
# The session's own limit of 2.25 ns (the cells' 2.507 ns less 10%) finds
# the wires near the limit too. The macros' pins keep their own limits.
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
        -buffer_name eco3_slew_buffer_$count -net_name eco3_slew_net_$count
    puts "ECO: buffer beside [[$driver getInst] getName] on $name"
    incr count
}
puts "ECO: $count nets over the slew limit buffered"
report_check_types -max_capacitance -max_slew -violators

# Register clock pins far out on a tree net
# The second round's reroute left two registers on the upper tree net
# clknet_5_21_1_clk_regs, 430 and 600 um from its driver, at 161 ps of
# clock slew at the typical corner against 150 (sign-off of its database).
# Every clock pin over 0.17 ns at the slow corner (about 130 ps at the
# typical one) gets a buffer of its own halfway along its wire, which
# halves the wire's RC to it. The repair below then sees the new latency.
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
        -buffer_name eco3_clock_buffer_$clock_buffers -net_name eco3_clock_net_$clock_buffers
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

# Antenna check after the route, and filler or another route in a new
# session (eco_route.tcl), as in the earlier rounds
set ::env(ECO_ANTENNA_ROUND) 0
source $::env(PROJECT_DIR)/flow/lerma_fec/eco_finish.tcl
