# ============================================================================
# clock.tcl : clock balance, repair and power recovery after the tree
# ============================================================================

source /opt/signoff/sdc.tcl

# Port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# ============================================================================
# Long clock wires
# ============================================================================

# The tree is built without its long-wire repair, as in the frozen top,
# because its repeaters over an engine lie further than the stock
# legalization reaches. The repair runs here, and its repeaters are legalized
# as far as the top's placement allows.
repair_clock_nets

# ============================================================================
# Gate outputs and wide clock nets
# ============================================================================

# A gate copy drives its registers without a tree below it, and the gate
# (sg13g2_slgcp_1, the only size with a scan enable) is too weak for them:
# on the first routed low-power top 4,140 register clock pins had slews up
# to 570 ps at the typical corner, against 150. Each gate therefore drives a
# 4x buffer among its loads.
set block [ord::get_db_block]

proc load_centroid {net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    return [list [expr {$sum_x / max(1, $count) / 1000.0}] [expr {$sum_y / max(1, $count) / 1000.0}]]
}

set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [load_centroid $net] \
        -buffer_name clkbuf_gate_$gate_buffers
    incr gate_buffers
}
utl::report "Clock gates: $gate_buffers gates drive a 4x buffer"

# The tree builder left two ctrl_clk branch buffers with 16 loads each.
# Every clock net over eight loads has its loads split by location into
# groups of at most eight, each behind a 4x buffer of its own.
proc split_loads_by_location {loads} {
    set keyed {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend keyed [list $x $y $load]
    }
    set groups {}
    set group {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
        lappend group [lindex $item 2]
        if {[llength $group] == 8} {
            lappend groups $group
            set group {}
        }
    }
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}

set split_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set index 0
    foreach group [split_loads_by_location $loads] {
        set pins {}
        foreach iterm $group {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        lassign [[[lindex $group 0] getInst] getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $pins \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkbuf_split_${split_nets}_$index
        incr index
    }
    incr split_nets
}
utl::report "Clock nets split: $split_nets"

# ============================================================================
# Port buffers
# ============================================================================

# Scan inputs come with the chains after placement, so the flow's port
# buffering never saw them, and the repair on the routed top may bypass the
# hold delay cell that is their only buffer. Each input port that drives no
# buffer gets one beside its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ctrl_clk}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] -buffer_name port_buffer_$port_buffers
    incr port_buffers
}
utl::report "Port buffers: $port_buffers input ports given a buffer"

global_connect
detailed_placement -max_displacement {2000 1200}
estimate_parasitics -placement

# ============================================================================
# Clock balance
# ============================================================================

# The clk tree is built to the engines' insertion delay and ends deeper
# than the ctrl_clk tree, which reaches only the AXI slave and register
# file. Paths between the two clocks are timed as synchronous, so
# the ctrl_clk root gets a chain of buffers until both mean arrivals agree.
# Each engine's clk pin is then delayed by single buffers until it lies within
# 0.1 ns of its target, the top's mean arrival less the view's insertion
# delay.
set ::balance_cell sg13g2_buf_4
set block [ord::get_db_block]

proc mean_arrival {clock} {
    estimate_parasitics -placement
    return [mean_clock_arrival $clock slow]
}

proc first_load_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        }
    }
    return {0 0}
}

# Gated and free registers
# The gates are sinks of the tree like the registers, so the registers
# behind a gate are clocked a gate's delay later than the free ones. The
# free registers and banks hang on the tree builder's register tree
# (clk_tree_regs), which gets 8x buffers at its root until the two means
# agree within 0.05 ns.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 200} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return free
        }
        if {[string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
            return gated
        }
        set iterm [[$driver getInst] findITerm A]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return other
        }
    }
    return other
}

proc group_means {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sums [dict create gated 0.0 free 0.0 other 0.0]
    set counts [dict create gated 0 free 0 other 0]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $found clk slow]} {
            continue
        }
        set group [clock_source $iterm]
        dict set sums $group [expr {[dict get $sums $group] + [sta::time_sta_ui [dict get $found clk slow]]}]
        dict incr counts $group
    }
    return [list [expr {[dict get $sums gated] / max(1, [dict get $counts gated])}] \
                 [expr {[dict get $sums free] / max(1, [dict get $counts free])}] \
                 [dict get $counts gated] [dict get $counts free]]
}

set regs_net [$block findNet clk_tree_regs]
if {$regs_net eq "NULL"} {
    utl::error FLW 970 "Clock balance: the register tree clk_tree_regs was not found"
}
set regs_driver [[$regs_net getFirstOutput] getInst]
lassign [$regs_driver getLocation] regs_x regs_y
lassign [group_means] gated free gated_count free_count
set ::regs_chain 0
while {$gated - $free > 0.05 && $::regs_chain < 10} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net clk_tree_regs \
        -location [list [expr {$regs_x / 1000.0}] [expr {$regs_y / 1000.0}]] -buffer_name clk_regs_balance_$::regs_chain
    incr ::regs_chain
    lassign [group_means] gated free gated_count free_count
}
utl::report [format "Clock balance: %d buffers at the register tree's root, %d gated registers %.3f ns, %d free %.3f ns" \
    $::regs_chain $gated_count $gated $free_count $free]

# ctrl_clk root
# One buffer gives the delay of a stage, and the rest of the chain is added
# at once. Each reading of the mean arrival times the whole block.
# The flow sources this file inside a proc, so the chain's state is global.
set ::root_net [[$block findBTerm ctrl_clk] getNet]
set ::chain 0
set clk_mean [mean_arrival clk]
set lag [expr {$clk_mean - [mean_arrival ctrl_clk]}]
proc add_root_buffers {count} {
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::balance_cell -net [$::root_net getName] \
            -location [first_load_location $::root_net] -buffer_name ctrl_clk_balance_$::chain
        incr ::chain
    }
}
if {$lag > 0.1} {
    add_root_buffers 1
    set stage [expr {$lag - ($clk_mean - [mean_arrival ctrl_clk])}]
    add_root_buffers [expr {min(40, int(round(($lag - $stage) / $stage)))}]
    while {$clk_mean - [mean_arrival ctrl_clk] > 0.1 && $::chain < 48} {
        add_root_buffers 1
    }
}
utl::report [format "Clock balance: %d buffers at the ctrl_clk root, clk %.3f ns, ctrl_clk %.3f ns" \
    $::chain $clk_mean [mean_arrival ctrl_clk]]

# Engine clock pins
set engine_lib [lsearch -inline -glob $::env(ADDITIONAL_SLOW_LIBS) */turbo_engine_slow.lib]
set text [read [open $engine_lib]]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> early
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> late
set insertion [expr {($early + $late) / 2.0}]
set target [expr {$clk_mean - $insertion}]

proc pin_arrival {pin_name} {
    set pin [get_pins $pin_name]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [sta::time_sta_ui [dict get $found clk slow]]
}

# A point in the pin-access strip beside an engine's clk pin
proc strip_location {engine} {
    lassign [[$engine findITerm clk] getAvgXY] found x y
    set box [$engine getBBox]
    if {$y < ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {$y - 12000}]
    } else {
        set y [expr {$y + 12000}]
    }
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "turbo_engine"} {
        lappend engines $inst
    }
}

# Each round adds one buffer before every engine pin still early by more
# than 0.1 ns, and times the block once.
set added [dict create]
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set early_pins 0
    foreach engine $engines {
        set name [$engine getName]
        if {[pin_arrival $name/clk] < $target - 0.1} {
            insert_buffer -buffer_cell $::balance_cell -net [get_name [get_nets -of_objects [get_pins $name/clk]]] \
                -load_pins [get_pins $name/clk] -buffer_name ${name}_clk_balance_$round \
                -location [strip_location $engine]
            dict incr added $name
            incr early_pins
        }
    }
    if {$early_pins == 0} {
        break
    }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach engine $engines {
    set name [$engine getName]
    set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    utl::report [format "Clock balance: %s clk pin %.3f ns, target %.3f ns, %d buffers" \
        $name [pin_arrival $name/clk] $target $count]
}

# ============================================================================
# Repair
# ============================================================================

# Nets that grew in legalization and in the tree's moves are buffered and
# sized again first. The placed design had weak fanout buffers driving up to
# 0.2 pF with slews of 2.5 ns on the AXI to core paths.
# Setup is repaired with a margin, because it reads about 0.6 ns worse on
# the global route's parasitics than on placement's. Hold buffers may not
# take a path below that margin: on the routed top, two hold delay cells
# (1.73 ns) on a segment that the worst setup path shared made it miss by
# 1.6 ns (record 2026-12-22-lerma_fec-routing, section 5).
estimate_parasitics -placement
repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0.3 -repair_tns 50 -max_iterations 2000 -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.3 -match_cell_footprint -verbose

# Cells on paths with more than 0.5 ns of slack are downsized. The margin
# keeps what the global and detailed route take from the paths.
repair_timing -recover_power 100 -setup_margin 0.5 -match_cell_footprint

# Hold buffers on the AXI wires start in the channel and the corners beside
# the engines, up to 550 um from the nearest legal row.
detailed_placement -max_displacement {2000 1200}
check_placement

# Supplies of the tree, balance and repair buffers
global_connect

# Clock nets over the fanout limit of 8
set wide_nets 0
# A clock net here is one driven by a tree buffer, a clock gate or a clock
# port, as the tree builder names its buffers.
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set source [$driver getInst]
        if {![string match clk* [$source getName]] && ![string match delay* [$source getName]] &&
            ![string match sg13g2_*lgcp_* [[$source getMaster] getName]]} {
            continue
        }
    } elseif {[$block findBTerm [$net getName]] eq "NULL" || [$net getName] ni {clk ctrl_clk}} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 8} {
        utl::warn FLW 941 "Clock net [$net getName] drives $loads loads"
        incr wide_nets
    }
}
utl::report "Clock nets over 8 loads: $wide_nets"
