# ============================================================================
# clock_groups.tcl : clock arrival of gated and ungated registers
# ============================================================================

# openroad -exit flow/lib/clock_groups.tcl, with GROUPS_ODB, GROUPS_SPEF,
# GROUPS_LIBS (one corner), GROUPS_SDC, GROUPS_MODE and GROUPS_OUT (report) set. Each register's
# clock pin is put in a group by the first cell that drives its clock,
# upstream through buffers and inverters: a clock gate (gated) or the clock
# port (ungated). The report gives the count and the mean, least and
# greatest arrival of the rising clock edge in each group, as the port
# budgets count it (mean of early and late), for the clock clk.

source /opt/signoff/sdc.tcl

foreach lib $::env(GROUPS_LIBS) {
    read_liberty $lib
}
read_db $::env(GROUPS_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GROUPS_SPEF)] 1]
read_spef $::env(GROUPS_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(GROUPS_MODE)
read_sdc $::env(GROUPS_SDC)
set_propagated_clock [all_clocks]

proc clock_source {iterm} {
    # The cell that drives a clock pin's net, through buffers and inverters
    for {set depth 0} {$depth < 200} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return port
        }
        set master [[$driver getInst] getMaster]
        if {[string match *lgcp* [$master getName]]} {
            return gate
        }
        set input ""
        foreach candidate [[$driver getInst] getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && ![[$candidate getNet] isSpecial]} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            return other
        }
        set iterm $input
    }
    return other
}

proc arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} {
        return ""
    }
    return [sta::time_sta_ui [lindex [dict values [dict get $times clk]] 0]]
}

# Arrivals exist once the timer has run
sta::worst_slack_cmd max
set groups [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        continue
    }
    set inst [$iterm getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
        continue
    }
    dict lappend groups [clock_source $iterm] $time
}
set out [open $::env(GROUPS_OUT) w]
dict for {group times} $groups {
    set sum 0.0
    foreach time $times {
        set sum [expr {$sum + $time}]
    }
    puts $out [format "group %-6s registers %6d mean %.3f min %.3f max %.3f ns" $group [llength $times] \
        [expr {$sum / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $out
