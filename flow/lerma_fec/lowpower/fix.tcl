# ============================================================================
# fix.tcl : electrical limits and antenna faults left by the repair stage
# ============================================================================

# The repair stage (the frozen top's eco.tcl) repairs limits on its routed
# database before it routes every net again, and its repair_design left most
# of what it found: 33 capacitance and 11 slew faults found, 6 buffers
# inserted, on the second low-power top. Sign-off of that top then read 17
# slew faults (up to 4.52 ns against 2.51 ns) and 6 capacitance faults (up
# to 352.6 fF against 300 fF), nearly all on crossbar data nets driven by a
# single 1x gate, whose routes run about 2 mm around the bank row between
# their driver and the engine's strip. Here every signal net that
# fix_find.tcl, run in a session before this one, found within 10% of a
# limit on the final routes as sign-off extracts them gets a 4x buffer
# beside its driver, which then drives the whole routed
# wire (a 4x buffer may drive 1.2 pF). The buffers go on the nearest free
# sites, no other cell moves, and only the changed nets are routed again in
# this session. The antenna faults that are left get three diodes each, as
# before. Nets on paths near the setup target are listed and buffered the
# same way, and the stage runs in rounds until nothing is listed.

foreach lib $::env(ECO_LIBS_SLOW) {
    read_liberty $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/lib/antenna_diodes.tcl
source $::env(PROJECT_DIR)/flow/lib/routing_layers.tcl
source $::env(PROJECT_DIR)/flow/lib/route_layers.tcl
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal5 0.0

remove_fillers
global_route -start_incremental

# ============================================================================
# Electrical limits
# ============================================================================

# The nets that fix_find.tcl listed, each with its driver
set listed {}
set file [open $::env(ECO_OUT)/limit_nets.tsv]
while {[gets $file line] >= 0} {
    lappend listed [split $line \t]
}
close $file

# Each round of the stage names its cells apart
set round $::env(ECO_ROUND)
set buffered {}
set changed_nets {}
free_site_init
foreach entry $listed {
    lassign $entry name driver_name master sections
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [[[$net getFirstOutput] getInst] getName] ne $driver_name} {
        utl::error FLW 988 "limits: net $name with driver $driver_name not found"
    }
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set count [llength $buffered]
    lassign [$driver getAvgXY] - x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [string map {[ \\[ ] \\]} [string map {\\ {}} $name]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name limit_buffer_${round}_$count -net_name limit_net_${round}_$count
    set buffer {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq {} || ![string match limit_buffer_* [$buffer getName]]} {
        utl::error FLW 987 "limits: the buffer on $name does not drive it"
    }
    free_site_place $buffer $x $y
    lappend buffered $buffer
    lappend changed_nets $net
    puts [format "limits: %s driven by %s (%s), %s: buffer %s" $name [$inst getName] $master \
        [string map {, " and "} $sections] [$buffer getName]]
}
free_site_report "limit buffers"
puts "limits: [llength $buffered] nets given a 4x buffer beside their driver"

if {[llength $buffered]} {
    # A buffered net's wire still starts at the old driver: it is removed, and
    # the router lays out the net again from the buffer.
    foreach net $changed_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    check_placement
    global_connect
    global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/congestion_limits.rpt
    detailed_route -output_drc $::env(ECO_OUT)/route_drc_limits.rpt -droute_end_iter 64 -verbose 1
}

# ============================================================================
# Antenna faults
# ============================================================================

# The repair stage's last in-session pass left the long wire of one net over
# the rule with one diode beside its gate (cumulative ratio 512 against 200
# on the first low-power top's repaired database). Each gate still over the
# rule gets three more diodes, and only the changed nets are routed again.
# Each pass's route moves other wires, which can bring new nets over the
# rule: on the top rebuilt with the late reset, 15 nets were over it before
# the passes, 3 after the first and one after the third, so up to six passes
# are run.
set report $::env(ECO_OUT)/antennas_0.log
set violations [check_antennas -report_file $report]
puts "antenna fix: $violations nets over the rule before"

for {set pass 0} {$violations > 0 && $pass < 6} {incr pass} {
    global_route -start_incremental
    set pins [antenna_violating_pins $report]
    foreach copy {0 1 2} {
        set diode_nets [antenna_add_diodes $pins antenna_fix_${round}_${pass}_$copy]
    }
    antenna_finish "antenna fix pass $pass"
    global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/congestion_$pass.rpt
    detailed_route -output_drc $::env(ECO_OUT)/route_drc_$pass.rpt -droute_end_iter 64 -verbose 1
    set report $::env(ECO_OUT)/antennas_[expr {$pass + 1}].log
    set violations [check_antennas -report_file $report]
    puts "antenna fix: pass $pass, three diodes on each of [dict size $diode_nets] nets, $violations nets over the rule after"
}

filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect
if {$violations > 0} {
    utl::error FLW 980 "antenna fix: $violations nets still over the rule"
}
write_db $::env(ECO_RESULTS)/6_1_fill.odb
