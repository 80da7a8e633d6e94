# ============================================================================
# macros.tcl : engines around the central bank rows
# ============================================================================

source $::env(PROJECT_DIR)/flow/lib/floorplan.tcl

set channel 40.0
set strip   20.0
set bank_gap 20.0

set core [[ord::get_db_block] getCoreArea]
set core_left   [microns [$core xMin]]
set core_right  [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top    [microns [$core yMax]]
set die [[ord::get_db_block] getDieArea]
set middle [expr {[microns [$die xMax]] / 2.0}]

# Instances by master, numbered as in the RTL
proc numbered {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            regexp {(\d+)\D*$} [string map {u_macro {}} [$inst getName]] -> index
            dict set found $index $inst
        }
    }
    return $found
}
set engines [numbered turbo_engine]
set banks [numbered RM_IHPSG13_1P_1024x64_c2_bm_bist]
if {[dict size $engines] != 4 || [dict size $banks] != 8} {
    utl::error FLW 930 "Floorplan: found [dict size $engines] engines and [dict size $banks] banks"
}

# ============================================================================
# Engines
# ============================================================================

# Each engine's pin edge (south in its own view) faces the bank rows, and the
# four leave a plain channel down the middle of the die.
set engine_width  [macro_width  [dict get $engines 0]]
set engine_height [macro_height [dict get $engines 0]]
set west [expr {$middle - $channel / 2.0 - $engine_width}]
set east [expr {$middle + $channel / 2.0}]
set north [expr {$core_top - $engine_height}]

place_macro_at [dict get $engines 0] $west $north        R0
place_macro_at [dict get $engines 1] $east $north        MY
place_macro_at [dict get $engines 2] $west $core_bottom  MX
place_macro_at [dict get $engines 3] $east $core_bottom  R180

# ============================================================================
# Banks
# ============================================================================

# Banks 0 to 3 face south and banks 4 to 7 face north, so that both rows have
# their pins on the central band. The gap between banks 1 and 2 (and 5 and 6)
# continues the channel.
set bank_width  [macro_width  [dict get $banks 0]]
set bank_height [macro_height [dict get $banks 0]]
set upper [expr {$north - $strip - $bank_height}]
set lower [expr {$core_bottom + $engine_height + $strip}]
set columns [list \
    [expr {$middle - $channel / 2.0 - 2 * $bank_width - $bank_gap}] \
    [expr {$middle - $channel / 2.0 - $bank_width}] \
    [expr {$middle + $channel / 2.0}] \
    [expr {$middle + $channel / 2.0 + $bank_width + $bank_gap}]]

for {set column 0} {$column < 4} {incr column} {
    place_macro_at [dict get $banks $column]                 [lindex $columns $column] $upper R0
    place_macro_at [dict get $banks [expr {$column + 4}]] [lindex $columns $column] $lower MX
}

# ============================================================================
# Keep-outs
# ============================================================================

# The channel between the engines stays plain, closed to top cells. The
# corners beside the engines hold the AXI pins, 1,100 um from the stripe, and
# their rows are open to the buffers and registers of those wires, 5 um clear
# of the engine. Banks keep 10 um clear on their pin
# side.
set block [ord::get_db_block]
set engine_clearance [dbu 5.0]
foreach row {{0 1} {2 3}} {
    set west_box [[dict get $engines [lindex $row 0]] getBBox]
    set east_box [[dict get $engines [lindex $row 1]] getBBox]
    set y1 [$west_box yMin]
    set y2 [$west_box yMax]
    odb::dbBlockage_create $block [expr {[$west_box xMin] - $engine_clearance}] $y1 [$west_box xMin] $y2
    odb::dbBlockage_create $block [$west_box xMax] $y1 [$east_box xMin] $y2
    odb::dbBlockage_create $block [$east_box xMax] $y1 [expr {[$east_box xMax] + $engine_clearance}] $y2
}
for {set index 0} {$index < 8} {incr index} {
    set bank [dict get $banks $index]
    if {$index < 4} {
        macro_keepout $bank 2.0 10.0 2.0 0.0
    } else {
        macro_keepout $bank 2.0 0.0 2.0 10.0
    }
}
