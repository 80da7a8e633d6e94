# ============================================================================
# flat_timing.tcl : timing across both levels, engines as netlists
# ============================================================================

# ============================================================================
# Netlists and parasitics
# ============================================================================

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design lerma_fec

# The top's file goes first. Read after the engines' files, it leaves the
# nets that an engine drives without their top part.
read_spef $::env(FLAT_TOP_SPEF)
set engines [lsort [lmap cell [get_cells -filter "ref_name == turbo_engine" *] {get_full_name $cell}]]
foreach engine $engines {
    read_spef -path $engine $::env(FLAT_ENGINE_SPEF)
}

# ============================================================================
# Constraints
# ============================================================================

# Clocks stay ideal while either level has no clock tree yet.
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set tree $::env(FLAT_TREE)
set ::clock_tree_built $tree
source $::env(FLAT_SDC)
if {$tree} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Results
# ============================================================================

set result [open $::env(FLAT_RESULT) w]
set report $::env(FLAT_REPORT)
close [open $report w]
puts $result "run $::env(FLAT_MODE) $::env(FLAT_CORNER) engines [llength $engines] [expr {$tree ? "propagated" : "ideal"}]"

proc note {path text} {
    set channel [open $path a]
    puts $channel $text
    close $channel
}

proc ns {seconds} {
    format %.4f [sta::time_sta_ui $seconds]
}

# Whole design
foreach {check side} {setup max hold min} {
    set wns [ns [sta::worst_slack_cmd $side]]
    set tns [ns [sta::total_negative_slack_cmd $side]]
    puts $result "slack $check $wns $tns [sta::endpoint_violation_count $side]"
}

# Drivers without parasitics. A driver without loads (a clock tree's dummy
# load, an unused SRAM output or input port) is left out, since it times
# nothing.
report_parasitic_annotation -report_unannotated > $report.annotation
set channel [open $report.annotation]
set annotation [read $channel]
close $channel
file delete $report.annotation
set missing 0
set partial 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly ne "" ? "partial" : "missing"}]
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name] || $section eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set net [get_nets -quiet $name]
        set others 0
    } else {
        set net [$pin net]
        set others 1
    }
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] <= $others} {
        continue
    }
    incr $section
    note $report "unannotated ($section): $name"
}
puts $result "annotation $missing $partial"

# ============================================================================
# Paths across the engine boundary
# ============================================================================

set test_ports {clk rst_n scan_en test_mode}
set boundary {}
foreach engine $engines {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $engine/*] {
        set name [lindex [split [get_full_name $pin] /] end]
        if {$name in $test_ports} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    dict set boundary $engine [list $inputs $outputs]
}

foreach {check side} {setup max hold min} {
    foreach engine $engines {
        lassign [dict get $boundary $engine] inputs outputs
        foreach direction {in out} pins [list $inputs $outputs] {
            set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                puts $result "boundary $check $direction $engine none"
                continue
            }
            set end [lindex $ends 0]
            set start [get_full_name [get_property $end startpoint]]
            set finish [get_full_name [get_property $end endpoint]]
            puts $result [format "boundary %s %s %s %.4f %s %s" $check $direction $engine \
                [get_property $end slack] $start $finish]
        }
    }
    note $report "\n==== worst $check paths across the engine boundary"
    set all_pins [concat {*}[lmap {engine pins} $boundary {concat {*}$pins}]]
    report_checks -through $all_pins -path_delay $side -group_path_count 4 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 3 >> $report
}

# ============================================================================
# Clock arrival at each engine against the top's port registers
# ============================================================================

# Mean of early and late arrival of the rising edge of clk, as the port
# budgets count it
proc arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} {
        return ""
    }
    return [sta::time_sta_ui [lindex [dict values [dict get $times clk]] 0]]
}

proc mean_arrival {cells clock_pins} {
    set sum 0.0
    set count 0
    foreach cell $cells {
        set name [get_full_name $cell]
        if {![dict exists $clock_pins $name]} {
            continue
        }
        set time [arrival [dict get $clock_pins $name]]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
}

foreach engine [expr {$tree ? $engines : {}}] {
    lassign [dict get $boundary $engine] inputs outputs
    set inside {}
    set outside {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                         [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
        if {[string match $engine/* [get_full_name $cell]]} {
            lappend inside $cell
        }
    }
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
                         [get_fanout -from $outputs -endpoints_only -only_cells -flat]] {
        if {[lindex [split [get_full_name $cell] /] 0] ni $engines} {
            lappend outside $cell
        }
    }
    set pin_times {}
    foreach pin [get_pins -of_objects [get_nets $engine/clk]] {
        set time [arrival $pin]
        if {$time ne ""} {
            lappend pin_times $time
        }
    }
    set pin_time [expr {[llength $pin_times] ? [tcl::mathfunc::min {*}$pin_times] : 0.0}]
    lassign [mean_arrival [lsort -unique $inside] $clock_pins] inside_time inside_count
    lassign [mean_arrival [lsort -unique $outside] $clock_pins] outside_time outside_count
    puts $result [format "clock %s %.4f %.4f %d %.4f %d" $engine $pin_time $inside_time $inside_count \
        $outside_time $outside_count]
}

# ============================================================================
# Worst paths of the whole design
# ============================================================================

foreach {check side} {setup max hold min} {
    note $report "\n==== worst $check paths"
    report_checks -path_delay $side -group_path_count 4 -endpoint_path_count 1 -format full_clock_expanded \
        -digits 3 >> $report
}

# ============================================================================
# Cost of the clock trees' length
# ============================================================================

# The SDC derates every cell and net by 5% early and late, the clock paths
# too, so the part of the launch and capture trees that a path does not share
# costs it 5% of its length on each side. The worst setup slack is read again
# with the clock paths underated (derate 1.0 on clock cells and nets, data
# paths as before); the difference is what the trees' length costs the
# worst path under that derate. It runs last, since it changes the derates.
if {$tree} {
    set derated [ns [sta::worst_slack_cmd max]]
    note $report "\n==== worst setup path with the clock paths underated"
    foreach side {-early -late} {
        foreach kind {-cell_delay -net_delay} {
            set_timing_derate -clock $side $kind 1.0
        }
    }
    set underated [ns [sta::worst_slack_cmd max]]
    report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3 >> $report
    puts $result "treecost $derated $underated"
}

puts $result "end"
close $result
