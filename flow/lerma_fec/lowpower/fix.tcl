# ============================================================================
# fix.tcl : limits, clock slew, port skew, hold and antennas left by the repair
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
# same way, register clock pins near the typical-corner clock slew limit get
# a leaf buffer (a port register a buffer beside its net's driver instead,
# as does one far from its clock's mean arrival), ends near the hold target
# at either corner a delay cell, and the stage runs in rounds until nothing
# is listed.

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

# ============================================================================
# Clock slew at the typical corner
# ============================================================================

# The register clock pins that fix_clock.tcl listed lie far out on their
# net's wire, whose own resistance sets their slew: on the top rebuilt with
# the late reset, the worst pin read 168.6 ps behind a 4x driver and 166.1 ps
# behind an 8x one. Each net's listed pins are grouped, a pin joining the
# first group whose first pin is within 50 um of it, and each group gets a
# 4x buffer of its own at the group's centre, on the nearest free sites,
# driven from the same net. Those registers are then clocked one buffer
# later, and the next round's listing reads the timing again. A port
# register gets no such leaf buffer, since sign-off holds its clock near the
# mean (below).

# Database term of a pin name, escaped or not
proc clock_pin_iterm {pin_name} {
    set block [ord::get_db_block]
    set separator [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$separator - 1}]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL" || [$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] eq "NULL"} {
        utl::error FLW 979 "clock: pin $pin_name not found in the database"
    }
    return [$inst findITerm [string range $pin_name [expr {$separator + 1}] end]]
}

# The database net of a listed clock net, which must have the listed driver
proc clock_listed_net {name driver_name} {
    set block [ord::get_db_block]
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [[[$net getFirstOutput] getInst] getName] ne $driver_name} {
        utl::error FLW 978 "clock: net $name with driver $driver_name not found"
    }
    return $net
}

# Groups of pins within 50 um of a group's first pin: a list of
# {x y {{pin x y} ...}}
proc clock_pin_groups {pin_names} {
    set groups {}
    foreach pin_name $pin_names {
        lassign [[clock_pin_iterm $pin_name] getAvgXY] - x y
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] first_x first_y members
            if {abs($x - $first_x) + abs($y - $first_y) <= 50000} {
                lappend members [list $pin_name $x $y]
                lset groups $index [list $first_x $first_y $members]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $x $y [list [list $pin_name $x $y]]]
        }
    }
    return $groups
}

# A buffer of the given master on the named net for the group's pins, at
# x y on the nearest free sites, with its name and its output net's; returns
# the buffer and that net
proc clock_group_buffer {net_name members master x y buffer_name leaf_name} {
    set pins {}
    foreach member $members {
        lappend pins [get_pins [string map {[ \\[ ] \\]} [lindex $member 0]]]
    }
    insert_buffer -buffer_cell $master -net [string map {[ \\[ ] \\]} $net_name] -load_pins $pins \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $buffer_name -net_name $leaf_name
    set leaf [[clock_pin_iterm [lindex $members 0 0]] getNet]
    set buffer [[$leaf getFirstOutput] getInst]
    if {![string match ${buffer_name}* [$buffer getName]]} {
        utl::error FLW 974 "clock: the buffer for [lindex $members 0 0] does not drive it"
    }
    $leaf setSigType CLOCK
    free_site_place $buffer $x $y
    return [list $buffer $leaf]
}

# Port registers' clock pins that fix_find.tcl found
set port_pins [dict create]
set file [open $::env(ECO_OUT)/port_registers.tsv]
while {[gets $file line] >= 0} {
    dict set port_pins [lindex [split $line \t] 0] 1
}
close $file
if {[dict size $port_pins] == 0} {
    utl::error FLW 967 "port skew: no port register in port_registers.tsv"
}

set clock_pins [dict create]
set port_clock_pins [dict create]
set file [open $::env(ECO_OUT)/clock_nets.tsv]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name driver_name pin slew
    if {[dict exists $port_pins $pin]} {
        dict lappend port_clock_pins $name [list $driver_name $pin slew]
    } else {
        dict lappend clock_pins $name [list $driver_name $pin]
    }
}
close $file

set clock_buffers 0
dict for {name entries} $clock_pins {
    set net [clock_listed_net $name [lindex $entries 0 0]]
    foreach group [clock_pin_groups [lmap entry $entries {lindex $entry 1}]] {
        set members [lindex $group 2]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        lassign [clock_group_buffer $name $members sg13g2_buf_4 $x $y \
            clock_slew_buffer_${round}_$clock_buffers clock_slew_net_${round}_$clock_buffers] buffer leaf
        lappend changed_nets $net $leaf
        incr clock_buffers
        puts [format "clock slew: %s, buffer %s for %d pins (%s)" $name [$buffer getName] [llength $members] \
            [join [lmap member $members {lindex $member 0}] {, }]]
    }
}
free_site_report "clock slew buffers"
puts "clock slew: $clock_buffers leaf buffers for register clock pins"

# ============================================================================
# Port registers' clock
# ============================================================================

# A port register that fix_clock.tcl listed for clock slew, or that
# fix_find.tcl listed later than 0.45 ns against its clock's mean arrival,
# is taken off its net with the listed pins within 50 um of it, and each
# such group is driven by an 8x buffer of its own beside the net's driver,
# from the driver's own input net: the registers stay at the same depth of
# the tree, and the new buffer drives only their wire. On the top rebuilt
# with the macro diodes, u_out_arbiter.fr_valid shared a 4x leaf driver with
# two registers 520 and 690 um away (0.237 pF), read +0.292 ns against the
# mean at the slow corner, and a leaf buffer of the kind above took it to
# +0.625 ns. Where the driver is a leaf buffer of an earlier round, the new
# buffer is driven from that buffer's input net. The input net may hold
# eight loads, the kit's fanout limit: a group for which it has no room is
# reported and left, as is a net whose driver is no buffer.
set file [open $::env(ECO_OUT)/port_skew.tsv]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name driver_name pin offset
    if {![dict exists $port_clock_pins $name] || [lsearch -exact -index 1 [dict get $port_clock_pins $name] $pin] < 0} {
        dict lappend port_clock_pins $name [list $driver_name $pin late]
    }
}
close $file

set port_buffers 0
dict for {name entries} $port_clock_pins {
    set net [clock_listed_net $name [lindex $entries 0 0]]
    set driver [[$net getFirstOutput] getInst]
    while {[string match clock_slew_buffer_* [$driver getName]] || [string match clock_port_buffer_* [$driver getName]]} {
        set driver [[[$driver findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set driver [$driver getInst]
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        puts "port clock: net $name is not driven by a buffer, left ([join [lmap entry $entries {lindex $entry 1}] {, }])"
        continue
    }
    set parent [[$driver findITerm A] getNet]
    lassign [[$driver findITerm X] getAvgXY] - x y
    foreach group [clock_pin_groups [lmap entry $entries {lindex $entry 1}]] {
        set members [lindex $group 2]
        set loads 0
        foreach iterm [$parent getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                incr loads
            }
        }
        if {$loads >= 8} {
            puts "port clock: net [$parent getName] already drives $loads loads, left ([join [lmap member $members {lindex $member 0}] {, }])"
            continue
        }
        lassign [clock_group_buffer $name $members sg13g2_buf_8 $x $y \
            clock_port_buffer_${round}_$port_buffers clock_port_net_${round}_$port_buffers] buffer leaf
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $parent
        lappend changed_nets $net $leaf $parent
        incr port_buffers
        set listed {}
        foreach member $members {
            set entry [lsearch -exact -inline -index 1 $entries [lindex $member 0]]
            lappend listed "[lindex $entry 1] for [lindex $entry 2]"
        }
        puts [format "port clock: %s, buffer %s beside %s, driven from %s, for %d pins (%s)" $name [$buffer getName] \
            [$driver getName] [$parent getName] [llength $members] [join $listed {, }]]
    }
}
free_site_report "port clock buffers"
puts "port clock: $port_buffers buffers for port registers"

# ============================================================================
# Hold
# ============================================================================

# Each register input that fix_find.tcl listed within 0.05 ns of the hold
# target gets a delay cell ahead of it, on the nearest free sites.
set delay_cells 0
set file [open $::env(ECO_OUT)/hold_pins.tsv]
while {[gets $file line] >= 0} {
    lassign [split $line \t] pin_name slack
    set separator [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$separator - 1}]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL" || [$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] eq "NULL"} {
        utl::error FLW 973 "hold: pin $pin_name not found in the database"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$separator + 1}] end]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] - x y
    set load [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$load eq ""} {
        set load [get_pins $pin_name]
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects $load] \
        -load_pins $load -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name hold_delay_${round}_$delay_cells -net_name hold_net_${round}_$delay_cells
    set delayed [$iterm getNet]
    set cell [[$delayed getFirstOutput] getInst]
    if {![string match hold_delay_* [$cell getName]]} {
        utl::error FLW 972 "hold: the delay cell for $pin_name does not drive it"
    }
    free_site_place $cell $x $y
    lappend changed_nets $net $delayed
    incr delay_cells
    puts "hold: $pin_name ($slack ns), delay cell [$cell getName]"
}
close $file
free_site_report "hold delay cells"
puts "hold: $delay_cells delay cells"

# Macro loads that this round made
set macro_nets [macro_diodes macro_fix_diode_$round all]
free_site_report "macro loads"

if {[llength $changed_nets] || [dict size $macro_nets]} {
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
