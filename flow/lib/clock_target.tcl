# ============================================================================
# clock_target.tcl : engine clock pins against their target arrival
# ============================================================================

# openroad -exit flow/lib/clock_target.tcl, with TARGET_ODB, TARGET_SDC,
# TARGET_LIBS (one corner), TARGET_MACRO_LIB (the macro's view of that corner)
# and TARGET_SPEF (optional) set. The target of each macro clock pin is the
# mean arrival at the top's registers less the insertion delay that the
# macro's view gives, midway between its minimum and maximum.

source /opt/signoff/sdc.tcl

foreach lib $::env(TARGET_LIBS) {
    read_liberty $lib
}
read_db $::env(TARGET_ODB)
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(TARGET_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(TARGET_SPEF)] && $::env(TARGET_SPEF) ne ""} {
    read_spef $::env(TARGET_SPEF)
} else {
    estimate_parasitics -placement
}

# Insertion delay of the view, rising edge
set text [read [open $::env(TARGET_MACRO_LIB)]]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> early
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> late
set insertion [expr {($early + $late) / 2.0}]

set mean [mean_clock_arrival clk]
set target [expr {$mean - $insertion}]
puts [format "mean arrival at the registers %8.3f ns" $mean]
puts [format "insertion delay of the view   %8.3f ns (%.3f to %.3f)" $insertion $early $late]
puts [format "target at the macro pins      %8.3f ns" $target]
puts [format "%-14s %10s %10s" instance arrival offset]

set worst 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::env(TARGET_MACRO)} {
        continue
    }
    set pin [get_pins [$inst getName]/clk]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set arrival [sta::time_sta_ui [lindex [dict values [dict get $found clk]] 0]]
    set offset [expr {$arrival - $target}]
    set worst [expr {max($worst, abs($offset))}]
    puts [format "%-14s %10.3f %+10.3f" [$inst getName] $arrival $offset]
}
puts [format "largest offset %.3f ns" $worst]
