# ============================================================================
# antennas_routed.tcl : antenna diodes after the detailed route
# ============================================================================

source $::env(PROJECT_DIR)/flow/lib/antenna_diodes.tcl

# Nets that the detailed route lays out otherwise than the global route can
# break the rule again. They get diodes of their own, new guides from an
# incremental global route, and are routed again in this session, which
# routes only the changed nets.
for {set round 0} {$round < 2} {incr round} {
    set report $::env(REPORTS_DIR)/drt_antennas_$round.log
    set violations [check_antennas -report_file $report]
    utl::report "Antenna: routed round $round, $violations nets over the rule"
    if {$violations == 0} {
        break
    }
    # The global route gives the changed nets guides that reach their new
    # diodes; without them the router left a diode unjoined (an open net in
    # the partition's ECO of commit 2df7240).
    global_route -start_incremental
    set nets [antenna_add_diodes [antenna_violating_pins $report] antenna_route_diode]
    antenna_finish "detailed route round $round"
    global_route -end_incremental
    utl::report "Antenna: routed round $round, diodes on [dict size $nets] nets"
    detailed_route {*}$::all_args
}
