# ============================================================================
# outline.tcl : partition outline from the synthesized area
# ============================================================================

# openroad -exit flow/lib/outline.tcl, with OUTLINE_ODB (the synthesized
# database), OUTLINE_UTILIZATION and OUTLINE_ASPECT (width over height) set.
# Synthesis buffers are left out, since the floorplan removes them, and each
# pin on a tie net gets a tie cell of its own there (every flop without a
# reset ties its reset pin). Scan replaces each flop by its twin, and the
# clock tree and timing repair add OUTLINE_GROWTH (0.18) to the cell area.

source [file join [file dirname [info script]] scan.tcl]

read_db $::env(OUTLINE_ODB)
set utilization [expr {$::env(OUTLINE_UTILIZATION)}]
set aspect [expr {$::env(OUTLINE_ASPECT)}]
set growth [expr {[info exists ::env(OUTLINE_GROWTH)] ? $::env(OUTLINE_GROWTH) : 0.18}]

set db [ord::get_db]
set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
set macro_area 0.0
set cell_area 0.0
set buffer_area 0.0
set scan_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $units}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_buf_* $name]} {
        set buffer_area [expr {$buffer_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[dict exists $::scan_twins $name]} {
            set twin [$db findMaster [dict get $::scan_twins $name]]
            set twin_area [expr {[$twin getWidth] * double([$twin getHeight]) / $units}]
            set scan_area [expr {$scan_area + $twin_area - $area}]
            incr flops
        }
    }
}

set tie_area 0.0
foreach net [[ord::get_db_block] getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    if {$driver ne ""} {
        set loads [expr {[llength [$net getITerms]] - 2}]
        set tie_area [expr {$tie_area + $loads * [$driver getWidth] * double([$driver getHeight]) / $units}]
    }
}

set placed_area [expr {($cell_area + $tie_area + $scan_area) * (1.0 + $growth)}]
set core_area [expr {($macro_area + $placed_area) / $utilization}]
set width [expr {ceil(sqrt($core_area * $aspect) / 0.48) * 0.48}]
set rows [expr {int(ceil($core_area / $width / 3.78))}]
set height [expr {$rows * 3.78}]

puts [format "Macros              %10.0f um2" $macro_area]
puts [format "Cells               %10.0f um2 (synthesis buffers of %.0f um2 left out)" $cell_area $buffer_area]
puts [format "Tie cells           %10.0f um2" $tie_area]
puts [format "Scan twins          %10.0f um2 (%d flops)" $scan_area $flops]
puts [format "Tree and repair     %10.0f um2 (%.0f%%)" [expr {$placed_area - $cell_area - $tie_area - $scan_area}] [expr {100 * $growth}]]
puts [format "Core at %.0f%%         %10.0f um2" [expr {100 * $utilization}] $core_area]
puts [format "Core                %10.2f x %.2f um (%d rows)" $width $height $rows]
