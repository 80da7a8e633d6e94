# ============================================================================
# antennas.tcl : antenna diodes after the global route
# ============================================================================

source $::env(PROJECT_DIR)/flow/lib/antenna_diodes.tcl

# Macro loads that the repair made
global_route -start_incremental
macro_diodes macro_repair_diode all
antenna_finish "macro loads after the repair"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_macro_diodes.rpt

# The check reads the global routes, so a net that the detailed route lays
# out otherwise can still break the rule; the ECO on the routed database
# takes those.
for {set round 0} {$round < 3} {incr round} {
    set report $::env(REPORTS_DIR)/grt_antennas_$round.log
    set violations [check_antennas -report_file $report]
    utl::report "Antenna: round $round, $violations nets over the rule"
    if {$violations == 0} {
        break
    }
    global_route -start_incremental
    set nets [antenna_add_diodes [antenna_violating_pins $report] antenna_diode]
    antenna_finish "global route round $round"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
    utl::report "Antenna: round $round, diodes on [dict size $nets] nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
