# ============================================================================
# report_routed.tcl : routed timing at one corner
# ============================================================================

# openroad -exit flow/lib/report_routed.tcl, with REPORT_ODB, REPORT_SPEF,
# REPORT_SDC, REPORT_LIBS (that corner's), REPORT_CORNER and SDC_MODE set.

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)

puts "mode $::env(SDC_MODE), corner $::env(REPORT_CORNER), extracted parasitics, propagated clocks"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
puts "hold tns [format %.3f [sta::total_negative_slack_cmd min]]"
puts "\n==== worst setup path"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts "\n==== worst hold path"
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts "\n==== worst setup paths by end point"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
puts "\n==== limits"
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "\n==== cells"
report_design_area
