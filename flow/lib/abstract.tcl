# ============================================================================
# abstract.tcl : timing view and LEF of a hardened block
# ============================================================================

# openroad -exit flow/lib/abstract.tcl, with ABSTRACT_ODB, ABSTRACT_SDC,
# ABSTRACT_CORNER, ABSTRACT_LIBS (that corner's), ABSTRACT_OUT (folder) and
# ABSTRACT_LEF (1 to write the LEF too) set, and ABSTRACT_SPEF for a routed
# database. One corner a session: with
# several corners loaded, every view gets the slow corner's clock-to-output.
# The SDC is read in mode "flow", without case analysis, so that the scan
# arcs stay in the view, and without a driver on the clock port, which the
# timing model would otherwise count into every arc.

foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

set ::clock_tree_built 1
set ::env(SDC_MODE) flow
set ::env(SDC_CLOCK_DRIVER) 0
read_sdc $::env(ABSTRACT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
    read_spef $::env(ABSTRACT_SPEF)
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The top's tree reaches the block's clock pin, so the view holds only the
# insertion delay inside the block.
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(ABSTRACT_CORNER) \
    $::env(ABSTRACT_OUT)/${design}_$::env(ABSTRACT_CORNER).lib
if {$::env(ABSTRACT_LEF)} {
    set lef_path $::env(ABSTRACT_OUT)/${design}.lef
    write_abstract_lef -bloat_occupied_layers $lef_path

    # Layers named in ABSTRACT_OPEN_LAYERS carry only the block's supply straps,
    # which are its supply pins, so their obstruction over the whole block is
    # dropped and the level above can route between the straps.
    if {[info exists ::env(ABSTRACT_OPEN_LAYERS)] && $::env(ABSTRACT_OPEN_LAYERS) ne ""} {
        set file [open $lef_path]
        set lines [split [read $file] "\n"]
        close $file
        set kept {}
        set in_obstruction 0
        set dropping 0
        foreach line $lines {
            if {[string trim $line] eq "OBS"} {
                set in_obstruction 1
            } elseif {$in_obstruction && [string trim $line] eq "END"} {
                set in_obstruction 0
                set dropping 0
            } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
                set dropping [expr {$layer in $::env(ABSTRACT_OPEN_LAYERS)}]
            }
            if {!$dropping} {
                lappend kept $line
            }
        }
        set file [open $lef_path w]
        puts -nonewline $file [join $kept "\n"]
        close $file
    }
}
