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
# SRAM clock pins and sinks on the tree's upper levels
# ============================================================================

# An SRAM clock pin is a heavier load than a cluster of eight registers: on
# the second routed low-power top, u_bank_5's clock pin had 0.73 ns of slew
# at the slow corner, against its limit of 0.60 ns, behind a 4x leaf buffer
# that drove 0.35 pF. As in the low-power partition, the leaf buffer of each
# SRAM clock pin is made a 16x one.
set sram_leaves 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            replace_cell [get_cells [[$driver getInst] getName]] sg13g2_buf_16
            incr sram_leaves
        }
    }
}
utl::report "SRAM clock leaves: $sram_leaves made 16x buffers"

# The tree builder left a few registers on nets that also feed clock
# buffers, so that such a register's clock comes over that net's whole
# span: on the second routed low-power top, two register clock pins there
# had 170 ps of slew at the typical corner, against the limit of 150. The
# sinks of every such net (registers, clock gates, SRAMs) get a 4x buffer of
# their own among them (a 16x one where an SRAM is among them), which also
# puts them a leaf's delay deeper, as their neighbours are.
proc is_tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] && ![string match clkload* [$inst getName]]}]
}
set sink_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_tree_buffer $inst]} {
            incr buffers
        } elseif {![string match clkload* [$inst getName]] && ![[$inst getMaster] isBlock] ||
                  [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    if {$buffers == 0 || [llength $sinks] == 0} {
        continue
    }
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $sinks]
    set cell sg13g2_buf_4
    foreach iterm $sinks {
        if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
            set cell sg13g2_buf_16
        }
    }
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
        -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
        -buffer_name clkbuf_sinks_$sink_buffers
    incr sink_buffers
}
utl::report "Clock sinks on upper tree nets: $sink_buffers nets given a 4x leaf buffer"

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

# In order: the free registers against the gated ones, the top's tree
# against the latest engine pin, the ctrl_clk tree against the clk tree, and
# each engine's clk pin against its target, the top's mean arrival less the
# view's insertion delay. The clk tree ends deeper than the ctrl_clk tree,
# which reaches only the AXI slave and register file, and paths between the
# two clocks are timed as synchronous, so the ctrl_clk root gets a chain of
# buffers until both mean arrivals agree. Each engine's clk pin is delayed
# by buffers until it lies within 0.15 ns of its target.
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

# Engine clock pins
set engine_lib [lsearch -inline -glob $::env(ADDITIONAL_SLOW_LIBS) */turbo_engine_slow.lib]
set text [read [open $engine_lib]]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> early
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> late
set insertion [expr {($early + $late) / 2.0}]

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

# Top tree delay for the latest engine
# The engines' clk pins hang on the trunk ahead of clk_middle, and each must
# be clocked its view's insertion delay ahead of the top's registers; the
# balance below can only delay a pin. On the second routed low-power top the
# east engines' pins, 2.5 mm further along the trunk than the west ones',
# were clocked 0.6 ns later, so that their registers ran 0.735 ns after the
# top's (0.7 ns allowed) and fast-corner hold failed by 0.030 ns across
# their boundary. The top's tree therefore gets 8x buffers at clk_middle's
# output until its mean arrival is the latest engine pin's arrival, plus
# the view's insertion delay, plus 0.05 ns; the other engines are then
# delayed to that target. One buffer gives the delay of a stage, and the
# rest of the chain is added at once.
set middle_inst [$block findInst clk_middle]
if {$middle_inst eq "NULL"} {
    utl::error FLW 971 "Clock balance: the buffer clk_middle was not found"
}
lassign [$middle_inst getLocation] middle_x middle_y
set middle_location [list [expr {$middle_x / 1000.0}] [expr {$middle_y / 1000.0}]]
proc latest_engine_pin {engines} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set latest 0.0
    foreach engine $engines {
        set latest [expr {max($latest, [pin_arrival [$engine getName]/clk])}]
    }
    return $latest
}
set ::root_delay 0
proc add_root_delay {count location} {
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_buf_8 -net clk_tree -location $location \
            -buffer_name clk_root_delay_$::root_delay
        incr ::root_delay
    }
}
set latest [latest_engine_pin $engines]
set needed [expr {$latest + $insertion + 0.05}]
set clk_mean [mean_arrival clk]
set clk_before $clk_mean
if {$clk_mean < $needed} {
    add_root_delay 1 $middle_location
    set stage [expr {[mean_arrival clk] - $clk_mean}]
    if {$stage <= 0.0} {
        utl::error FLW 972 "Clock balance: a root delay buffer did not delay the top's registers"
    }
    add_root_delay [expr {min(15, int(floor(($needed - $clk_mean) / $stage)) - 1)}] $middle_location
    while {[mean_arrival clk] < $needed && $::root_delay < 20} {
        add_root_delay 1 $middle_location
    }
}
utl::report [format "Clock balance: latest engine pin %.3f ns, insertion %.3f ns, %d buffers at clk_middle's output, clk %.3f ns before, %.3f ns after" \
    $latest $insertion $::root_delay $clk_before [mean_arrival clk]]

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

# Each round adds, before every engine pin still early by more than 0.15 ns,
# as many buffers as its lag less 0.05 ns holds at 0.12 ns each (a 4x
# buffer gives 0.12 ns or more here at the slow corner), and times the
# block once. On a first try with a threshold of 0.1 ns, a pin 0.103 ns
# early got one buffer and ended 0.136 ns late.
set target [expr {$clk_mean - $insertion}]
set added [dict create]
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set early_pins 0
    foreach engine $engines {
        set name [$engine getName]
        set lag [expr {$target - [pin_arrival $name/clk]}]
        if {$lag > 0.15} {
            for {set index 0} {$index < max(1, int(($lag - 0.05) / 0.12))} {incr index} {
                insert_buffer -buffer_cell $::balance_cell -net [get_name [get_nets -of_objects [get_pins $name/clk]]] \
                    -load_pins [get_pins $name/clk] -buffer_name ${name}_clk_balance_${round}_$index \
                    -location [strip_location $engine]
                dict incr added $name
            }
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
