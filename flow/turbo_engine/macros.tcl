# ============================================================================
# macros.tcl : SRAM placement along the north edge
# ============================================================================

source $::env(PROJECT_DIR)/flow/lib/floorplan.tcl

# All three SRAMs face south, toward the logic and the pin edge. The extrinsic
# and systematic SRAM sits in the middle, between the parity SRAM (west) and
# the interleaver table (east).
set core [[ord::get_db_block] getCoreArea]
set core_left  [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top   [ord::dbu_to_microns [$core yMax]]

set sysext     [find_macro *u_sysext*]
set parity     [find_macro *u_parity*]
set interleave [find_macro *u_interleave*]

set middle [expr {($core_left + $core_right - [macro_width $sysext]) / 2.0}]
place_macro_at $parity     $core_left                                      [expr {$core_top - [macro_height $parity]}]     R0
place_macro_at $sysext     $middle                                         [expr {$core_top - [macro_height $sysext]}]     R0
place_macro_at $interleave [expr {$core_right - [macro_width $interleave]}] [expr {$core_top - [macro_height $interleave]}] R0

# Keep-outs
# The pin edge gets the wider keep-out, for the escape of 100 signal pins.
foreach macro [list $parity $sysext $interleave] {
    macro_keepout $macro 10.0 15.0 10.0 0.0
}
