# ============================================================================
# antenna_fix.tcl : diodes for the antenna faults left by the repair stage
# ============================================================================

# The repair stage's last in-session pass left the long wire of one net over
# the rule with one diode beside its gate (cumulative ratio 512 against 200
# on the repaired database of 2026-12-24). Each gate still over the rule gets
# three more diodes, and only the changed nets are routed again in this
# session, as the repair stage's own passes do.
read_db $::env(ECO_ODB)
source $::env(PROJECT_DIR)/flow/lib/routing_layers.tcl
source $::env(PROJECT_DIR)/flow/lib/route_layers.tcl
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal5 0.0
source $::env(PROJECT_DIR)/flow/lib/antenna_diodes.tcl

remove_fillers
set report $::env(ECO_OUT)/antennas_0.log
set violations [check_antennas -report_file $report]
puts "antenna fix: $violations nets over the rule before"

for {set pass 0} {$violations > 0 && $pass < 3} {incr pass} {
    global_route -start_incremental
    set pins [antenna_violating_pins $report]
    foreach copy {0 1 2} {
        set nets [antenna_add_diodes $pins antenna_fix_${pass}_$copy]
    }
    antenna_finish "antenna fix pass $pass"
    global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/congestion_$pass.rpt
    detailed_route -output_drc $::env(ECO_OUT)/route_drc_$pass.rpt -droute_end_iter 64 -verbose 1
    set report $::env(ECO_OUT)/antennas_[expr {$pass + 1}].log
    set violations [check_antennas -report_file $report]
    puts "antenna fix: pass $pass, three diodes on each of [dict size $nets] nets, $violations nets over the rule after"
}

filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect
if {$violations > 0} {
    utl::error FLW 980 "antenna fix: $violations nets still over the rule"
}
write_db $::env(ECO_RESULTS)/6_1_fill.odb
