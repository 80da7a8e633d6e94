# ============================================================================
# clock_entry.tcl : gate copies, clk entry buffer and trunk
# ============================================================================

source $::env(PROJECT_DIR)/flow/lerma_fec/clock_gates.tcl

# ============================================================================
# Wire estimates
# ============================================================================

# The tree builder and the balance and repair after it estimate each wire
# with the RC that sign-off's extraction gives a routed wire of the frozen
# top (fitted_rc.tcl): clock wires on Metal4 and Metal5, where route.tcl
# puts them, and signal wires on Metal2 and Metal3. The platform's clock
# estimate takes 2.5 ohm/um, five times a routed Metal5 wire's, so it put
# the far engines' clk pins 0.9 ns late.
source $::env(PROJECT_DIR)/flow/lerma_fec/lowpower/fitted_rc.tcl
foreach corner {slow fast} {
    set_wire_rc -corner $corner -clock -layers {Metal5 Metal4}
    set_wire_rc -corner $corner -signal -layers {Metal3 Metal2}
}

# ============================================================================
# Entry buffer and trunk
# ============================================================================

# The clk pin is on the west edge. A 16x buffer beside it drives a single
# wire to a second 16x buffer in the die's middle, where the tree starts.
# The trunk is routed on the upper layers (route.tcl), so it needs no
# repeaters, and the port drives one buffer's input.
set block [ord::get_db_block]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xMax] / 1000.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2000.0}]

# insert_buffer appends a number to the new buffer's and net's names, so the
# two buffers are found by their names' stems. The middle buffer drives the
# loads, and the net between the two is the trunk. Both buffers and both
# nets are renamed for the tree builder's list (CTS_ARGS in config.mk).
proc new_buffer {stem} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${stem}* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 960 "Clock entry: [llength $found] instances named $stem"
    }
    return [lindex $found 0]
}
insert_buffer -buffer_cell sg13g2_buf_16 -net clk -location [list [expr {$pin_x + 12.0}] $pin_y] \
    -buffer_name clk_entry -net_name clk_trunk
set entry [new_buffer clk_entry]
insert_buffer -buffer_cell sg13g2_buf_16 -net [[[$entry findITerm X] getNet] getName] \
    -location [list $middle_x $pin_y] -buffer_name clk_middle -net_name clk_tree
set middle [new_buffer clk_middle]
[[$middle findITerm X] getNet] rename clk_tree
[[$middle findITerm A] getNet] rename clk_trunk
$entry rename clk_entry
$middle rename clk_middle
foreach name {clk_entry clk_middle} {
    [$block findInst $name] setPlacementStatus PLACED
}

# ============================================================================
# Engine branches
# ============================================================================

# An engine is clocked inside by its own insertion delay of about 2.2 ns at
# the slow corner, so its clk pin must arrive that much before the top's
# registers. Each engine pin therefore gets a 16x buffer of its own in the
# pin-access strip beside it, driven from the trunk, and stays out of the
# tree. The balance after the tree (clock.tcl) adds the rest of the delay.
set master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk [$block findNet clk_trunk]
set engines 0
foreach engine [$block getInsts] {
    if {[[$engine getMaster] getName] ne "turbo_engine"} {
        continue
    }
    set name [$engine getName]
    set pin [$engine findITerm clk]
    lassign [$pin getAvgXY] found x y
    set box [$engine getBBox]
    if {$y < ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {$y - 12000}]
    } else {
        set y [expr {$y + 12000}]
    }
    set pin_net [odb::dbNet_create $block ${name}_clk]
    set buffer [odb::dbInst_create $block $master ${name}_clk_branch]
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm X] connect $pin_net
    $pin disconnect
    $pin connect $pin_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr engines
}
utl::report [format "Clock entry: clk_entry at %.1f um, clk_middle at %.1f um, %d loads on clk_tree, %d engine branches" \
    [expr {$pin_x + 12.0}] $middle_x [llength [get_pins -of_objects [get_nets clk_tree] -filter "direction == input"]] $engines]

global_connect
detailed_placement -max_displacement {2000 1200}
check_placement
