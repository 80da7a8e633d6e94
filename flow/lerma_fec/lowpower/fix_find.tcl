# ============================================================================
# fix_find.tcl : nets near a limit or timing target on the repaired top
# ============================================================================

# The first session of the fix stage (fix.tcl is the second): the repaired
# database is extracted as sign-off extracts it, and every signal net within
# 10% of a limit is written to ECO_OUT/limit_nets.tsv with its driver, as
# are the nets of paths near the setup target; ends near the hold target go
# to hold_pins.tsv, and the port registers' clock offsets to
# port_registers.tsv and port_skew.tsv. The
# detailed router stopped on wires that it could not read (DRT-1010) when it
# ran in the session that had extracted the database, so the edits and the
# route are made in a session of their own.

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
report_check_types -max_slew -max_capacitance -violators > $::env(ECO_OUT)/limits_before.rpt

# ============================================================================
# Electrical limits
# ============================================================================

# The kit's slew limit is 2.507 ns and a 1x or 2x output's capacitance limit
# 0.3 pF. With both limits lowered to 90% on the design, the report lists
# every pin within 10% of them: these are the final routes, and only the
# nets changed here are routed again. (At 80%, 354 nets were listed on the
# second low-power top, against 23 pins over the limits at sign-off.) A net whose driver is a 4x cell or larger is
# left alone where only its capacitance is listed, since its own limit is
# higher. Clock nets are the tree's, and nets driven by a port have no cell
# to buffer: both are reported and left.
set_max_transition 2.25 [current_design]
set_max_capacitance 0.27 [current_design]
set report $::env(ECO_OUT)/limits_margin.rpt
report_check_types -max_slew -max_capacitance -violators > $report

# The database term of a reported pin, or NULL for a port
proc report_iterm {name} {
    set name [string map {\\ {}} $name]
    set separator [string last / $name]
    if {$separator < 0} {
        return NULL
    }
    # The database keeps the brackets of bus names escaped, the report not
    set inst_name [string range $name 0 [expr {$separator - 1}]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm [string range $name [expr {$separator + 1}] end]] eq "NULL"} {
        utl::error FLW 985 "limits: pin $name of the report not found"
    }
    return [$inst findITerm [string range $name [expr {$separator + 1}] end]]
}

# Every pin of a report within the lowered limits adds its net to the
# dictionary nets, with the limit's name
proc list_limit_nets {report mode} {
    upvar nets nets
    set section ""
    set listed 0
    set parsed 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^max slew} $line]} {
            set section slew
        } elseif {[regexp {^max capacitance} $line]} {
            set section capacitance
        }
        if {[string match *VIOLATED* $line]} {
            incr listed
        }
        if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        incr parsed
        set iterm [report_iterm $name]
        if {$iterm eq "NULL"} {
            puts "limits: $section near the limit at port $name in mode $mode, left"
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        dict lappend nets [$net getName] $section
    }
    close $file
    if {$parsed != $listed} {
        utl::error FLW 986 "limits: $listed faults listed in $report, $parsed parsed"
    }
    puts "limits: $parsed pins within 10% of a limit in mode $mode, on [dict size $nets] nets so far"
}

set nets [dict create]
list_limit_nets $report func

# Mode func holds scan_en at 0, and a constant net has no slew or capacitance
# check, so the scan_en fanout tree is checked only in mode shift: on the
# frozen top rebuilt on the low-power stages, sign-off read one of its 1x
# buffers at 335.8 fF against 300 fF there. The same report is made with the
# test controls as mode shift holds them, and its nets join the list. Setup
# and hold below are read in mode func again.
unset_case_analysis [get_ports {scan_en test_mode}]
set_case_analysis 1 [get_ports test_mode]
set report $::env(ECO_OUT)/limits_margin_shift.rpt
report_check_types -max_slew -max_capacitance -violators > $report
list_limit_nets $report shift
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "limits: [dict size $nets] nets within 10% of a limit in mode func or shift"

# ============================================================================
# Setup
# ============================================================================

# Routing the changed nets again moves some wires of other nets: on the third
# low-power top, one net of a bank's row address grew from 72 to 108 fF on its
# 1x driver, and that end fell from +0.302 to -0.024 ns at sign-off. On the
# worst path to each end within 0.1 ns of the setup target at the slow corner,
# every net whose 1x or 2x driver switches slower than 0.6 ns is buffered as
# above, unless a hold check through it has less than 0.1 ns. On a path that
# misses the target the bound is 0.25 ns, because a chain of 1x buffers can
# lose the time with no slew above 0.6 ns: on the top rebuilt with the late
# reset, the reset's paths to the Viterbi clock gates ended at -0.024 ns
# through eight such nets of 0.28 to 0.46 ns.
#
# Every path is read before any pin's hold slack is asked for, because that
# updates the timing and leaves the path ends stale (OpenSTA stopped on an
# assertion in the graph's vertex table).
set setup_ends [find_timing_paths -path_delay max -corner slow -slack_max 0.1 \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set path_outputs [dict create]
foreach end $setup_ends {
    set path_limit 0.6
    if {[$end slack] < 0.0} {
        set path_limit 0.25
    }
    foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set name [get_full_name $pin]
        set slew_limit $path_limit
        if {[dict exists $path_outputs $name]} {
            set slew_limit [expr {min($slew_limit, [lindex [dict get $path_outputs $name] 1])}]
        }
        dict set path_outputs $name [list $pin $slew_limit]
    }
}
set setup_ends [llength $setup_ends]

set setup_nets 0
dict for {name entry} $path_outputs {
    lassign $entry pin slew_limit
    if {[string first / $name] < 0} {
        continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {_(1|2)$} $master] || [get_property $pin slew_max] < $slew_limit || [get_property $pin slack_min] < 0.1} {
        continue
    }
    set net [[report_iterm $name] getNet]
    if {[$net getSigType] eq "CLOCK" || [dict exists $nets [$net getName]]} {
        continue
    }
    dict lappend nets [$net getName] setup
    incr setup_nets
}
puts "setup: $setup_ends ends within 0.1 ns, $setup_nets nets on their paths listed"

# ============================================================================
# Hold
# ============================================================================

# A leaf buffer that fix.tcl gives far register clock pins clocks those
# registers later, which takes hold slack from the paths that they capture.
# Sign-off checks hold in modes func and shift, each at the slow corner as
# well as the fast one, and a later clock costs more at the slow corner,
# since the buffer is slower there: on the top rebuilt with the macro
# diodes, the scan data input of u_deint_arbiter.g_crossbar[2].data_q[3]
# read +0.077 ns at the fast corner and -0.019 ns at the slow one, and the
# scan enable input of u_scheduler.engine_credit_q[3], timed from the port
# scan_en in mode shift only, +0.039 ns. Every register input within 0.05 ns
# of the hold target at either corner of either mode is written to
# hold_pins.tsv, for fix.tcl to put a delay cell ahead of it, unless its
# setup slack is below 1 ns (mode func's, where the end has one). In each
# mode the ends of both corners are read before any slack is asked for, as
# above, and the test controls are held as for the limits.
proc hold_pin {name} {
    # A macro's bus pin (u_bank_7.u_macro/A_ADDR[9]) is found by its
    # subscript, a cell's escaped name by the escaped brackets
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        set pin [get_pins $name]
    }
    return $pin
}

set hold_ends [dict create]
foreach mode {func shift} {
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports {scan_en test_mode}]
        set_case_analysis 1 [get_ports test_mode]
    }
    set names {}
    foreach corner {slow fast} {
        foreach end [find_timing_paths -path_delay min -corner $corner -slack_max 0.05 \
                -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend names [get_full_name [$end pin]]
        }
    }
    foreach name [lsort -unique $names] {
        if {[string first / $name] < 0} {
            puts "hold: output port $name within 0.05 ns in mode $mode, left"
            continue
        }
        set pin [hold_pin $name]
        set hold_slack [get_property $pin slack_min]
        set setup_slack [get_property $pin slack_max]
        set modes $mode
        if {[dict exists $hold_ends $name]} {
            lassign [dict get $hold_ends $name] other_hold other_setup other_modes
            set hold_slack [expr {min($hold_slack, $other_hold)}]
            if {$other_setup ne "INF"} {
                set setup_slack $other_setup
            }
            set modes "$other_modes and $mode"
        }
        dict set hold_ends $name [list $hold_slack $setup_slack $modes]
    }
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports test_mode]
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
}

set out [open $::env(ECO_OUT)/hold_pins.tsv w]
set hold_pins 0
dict for {name entry} $hold_ends {
    lassign $entry hold_slack setup_slack modes
    if {$setup_slack ne "INF" && $setup_slack < 1.0} {
        puts [format "hold: %s at %.3f ns in mode %s, setup slack %.3f ns, left" $name $hold_slack $modes $setup_slack]
        continue
    }
    puts $out [join [list $name [format %.3f $hold_slack]] \t]
    puts [format "hold: %s at %.3f ns in mode %s listed" $name $hold_slack $modes]
    incr hold_pins
}
close $out
puts "hold: [dict size $hold_ends] ends within 0.05 ns at the slow or fast corner in mode func or shift, $hold_pins pins listed"

# ============================================================================
# Port registers' clock arrival
# ============================================================================

# Sign-off holds every register on a port path within a bar of its clock's
# mean arrival at each corner, in each mode: with macros, 3% of the period
# or 0.5 ns, whichever is more (0.5 ns for clk and 0.582 ns for ctrl_clk in
# mode func; 1.2 ns in mode shift, whose clocks run at 40 ns and whose port
# paths run through every scan register). The mean counts every register of
# the clock, as the port budgets do. On the top rebuilt with the macro
# diodes, a leaf buffer that fix.tcl gave u_out_arbiter.fr_valid for clock
# slew took that port register from +0.292 to +0.625 ns at the slow corner.
# The port registers of a mode are those that a path from a data input
# reaches and those that start a path to an output, through the arcs that
# the mode leaves enabled, and their arrivals are read as the SDC's
# mean_clock_arrival reads them. The clock pins of mode func's port
# registers are written to port_registers.tsv with their offsets, for
# fix.tcl to keep them off leaf buffers, since the 0.5 ns bar leaves no room
# for one. A port register of either mode later than 90% of its bar at
# either corner is written to port_skew.tsv, with its net and driver, for
# fix.tcl to drive it from a buffer of its own beside that driver. An early
# one is reported and left: no buffer makes it earlier.
if {[info commands ::clock_arrival::latencies] eq ""} {
    utl::error FLW 970 "port skew: the SDC did not load the clock arrival procs"
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}

# The shift period of both clocks in constraints/lerma_fec.sdc; mode func's
# periods are the session's
set shift_period 40.0

# Port registers of the mode that the case analysis sets; writes the
# listed ones to late_out and, with write_all, every one to all_out
proc list_port_skew {mode periods all_out late_out write_all} {
    upvar data_inputs data_inputs block block
    set port_cells [dict create]
    foreach cell [concat \
            [get_fanout -from $data_inputs -endpoints_only -only_cells -flat -trace_arcs enabled] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat -trace_arcs enabled]] {
        dict set port_cells [get_full_name $cell] 1
    }

    set registers 0
    set listed 0
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set bound [expr {0.9 * max(0.03 * [dict get $periods $clock], 0.5)}]

        # Mean over every register of the clock, at each corner
        set sums [dict create]
        set counts [dict create]
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
                dict incr counts $corner
            }
        }
        set means [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]

        set count 0
        set latest -inf
        set earliest inf
        dict for {pin corners} $pins {
            if {![dict exists $port_cells [get_full_name [$pin instance]]]} {
                continue
            }
            incr count
            set name [get_full_name $pin]
            set offsets {}
            dict for {corner time} $corners {
                lappend offsets $corner [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
            }
            set late [tcl::mathfunc::max {*}[dict values $offsets]]
            set early [tcl::mathfunc::min {*}[dict values $offsets]]
            set latest [expr {max($latest, $late)}]
            set earliest [expr {min($earliest, $early)}]
            if {$write_all} {
                puts $all_out [join [list $name $clock {*}[dict values [dict map {corner offset} $offsets {format %s=%.3f $corner $offset}]]] \t]
            }
            if {$late > $bound} {
                set net_name [get_full_name [get_nets -of_objects $pin]]
                set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
                if {$net eq "NULL"} {
                    set net [$block findNet $net_name]
                }
                if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
                    utl::error FLW 969 "port skew: the driver of $net_name, the clock net of $name, not found"
                }
                puts $late_out [join [list $net_name [[[$net getFirstOutput] getInst] getName] $name [format %.3f $late] $mode] \t]
                puts [format "port skew: %s at %+.3f ns in mode %s on net %s listed" $name $late $mode $net_name]
                incr listed
            } elseif {$early < -$bound} {
                puts [format "port skew: %s at %+.3f ns in mode %s, early, left" $name $early $mode]
            }
        }
        incr registers $count
        if {$count} {
            puts [format "port skew: mode %s, clock %s, %d port registers of %d, mean %s, offsets %+.3f to %+.3f ns, bound %.3f ns" \
                $mode $clock $count [dict size $pins] \
                [join [dict values [dict map {corner mean} $means {format "%.3f ns at %s" [sta::time_sta_ui $mean] $corner}]] {, }] \
                $earliest $latest $bound]
        }
    }
    if {$registers == 0} {
        utl::error FLW 968 "port skew: no port register found in mode $mode"
    }
    puts "port skew: mode $mode, $registers port registers, $listed listed"
    return $listed
}

set all_out [open $::env(ECO_OUT)/port_registers.tsv w]
set late_out [open $::env(ECO_OUT)/port_skew.tsv w]
set periods [dict create]
foreach clock [all_clocks] {
    dict set periods [get_name $clock] [get_property $clock period]
}
set port_late [list_port_skew func $periods $all_out $late_out 1]

# Mode shift's test controls, as the limits above were read
unset_case_analysis [get_ports {scan_en test_mode}]
set_case_analysis 1 [get_ports test_mode]
set periods [dict map {clock period} $periods {set shift_period}]
incr port_late [list_port_skew shift $periods $all_out $late_out 0]
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_en test_mode}]
close $all_out
close $late_out
puts "port skew: $port_late port registers listed"

set out [open $::env(ECO_OUT)/limit_nets.tsv w]
dict for {name sections} $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "limits: net $name ([lsort -unique $sections]) is driven by a port, left"
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        puts "limits: clock net $name ([lsort -unique $sections]), left"
        continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[lsearch -exact $sections slew] < 0 && [regexp {_(4|8|16)$} $master]} {
        continue
    }
    puts $out [join [list $name [[$driver getInst] getName] $master [join [lsort -unique $sections] ,]] \t]
}
close $out
