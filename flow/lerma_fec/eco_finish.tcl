# ============================================================================
# eco_finish.tcl : antenna check after the ECO's detailed route, then filler
# ============================================================================

# Sourced by eco.tcl and eco_route.tcl after their detailed route, with
# ECO_ANTENNA_ROUND set (0 after eco.tcl). Gate pins over the antenna rule
# get a diode on the free site nearest to them, the changed nets new guides
# from an incremental global route, every signal wire is removed, and the
# database is written to ECO_OUT/antenna_route.odb for eco_route.tcl to route
# in a new session. After two such rounds, the remaining pins get their
# diodes and a route of the changed nets in the same session instead. With
# no pin over the rule, the rows are filled and the result is written.

source $::env(PROJECT_DIR)/flow/lib/antenna_diodes.tcl
set antenna_round $::env(ECO_ANTENNA_ROUND)
set report $::env(ECO_OUT)/drt_antennas_$antenna_round.log
set violations [check_antennas -report_file $report]
puts "ECO: antenna round $antenna_round after the route, $violations nets over the rule"
if {$violations > 0 && $antenna_round < 2} {
    global_route -start_incremental
    set nets [antenna_add_diodes [antenna_violating_pins $report] antenna_eco_route_${antenna_round}]
    antenna_finish "ECO route round $antenna_round"
    global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/congestion_antenna_$antenna_round.rpt
    set removed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    write_db $::env(ECO_OUT)/antenna_route.odb
    puts "ECO: antenna round $antenna_round, diodes on [dict size $nets] nets, wires removed on $removed nets for a new route"
    exit
}

# Each whole route lays out some nets otherwise, so that new pins break the
# rule (31 nets after the first route, 16 after the second). From the third
# route on, the remaining pins get their diodes and the router routes only
# the changed nets in this session, as the route stage does after its
# detailed route, twice at most.
for {set pass 0} {$violations > 0 && $pass < 2} {incr pass} {
    global_route -start_incremental
    set nets [antenna_add_diodes [antenna_violating_pins $report] antenna_eco_route_${antenna_round}_$pass]
    antenna_finish "ECO route round $antenna_round, pass $pass"
    global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/congestion_antenna_${antenna_round}_$pass.rpt
    puts "ECO: antenna round $antenna_round, pass $pass, diodes on [dict size $nets] nets, routed in this session"
    detailed_route {*}$::all_args
    set report $::env(ECO_OUT)/drt_antennas_${antenna_round}_$pass.log
    set violations [check_antennas -report_file $report]
    puts "ECO: antenna round $antenna_round, pass $pass, $violations nets over the rule"
}

filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect
puts "antenna violations after: $violations"

# The filled database goes to the stock final report of the variant, which
# writes 6_final.odb, its DEF, netlist and SPEF, and then to the GDS merge.
write_db $::env(ECO_RESULTS)/6_1_fill.odb
