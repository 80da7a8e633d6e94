# ============================================================================
# report_placed.tcl : placed timing at the slow corner
# ============================================================================

# openroad -exit flow/lib/report_placed.tcl, with REPORT_ODB, REPORT_SDC,
# REPORT_LIBS (slow corner) and SDC_MODE set. Clocks are ideal unless
# REPORT_TREE is 1; parasitics are estimated from placement.

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_ODB)
set tree [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

puts "mode $::env(SDC_MODE), corner slow_1p08V_125C, estimated parasitics, [expr {$tree ? "propagated" : "ideal"}] clocks"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts "\n==== worst setup path captured by $name"
    report_checks -path_delay max -to [all_registers -clock $name] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3
}
puts "\n==== worst setup paths by end point"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
puts "\n==== cells"
report_design_area
