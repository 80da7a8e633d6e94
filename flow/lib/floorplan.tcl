# ============================================================================
# floorplan.tcl : macro, keep-out and fence helpers
# ============================================================================

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# The one block instance whose name matches the pattern
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 910 "Floorplan: $pattern matches [llength $found] macros"
    }
    return [lindex $found 0]
}

proc macro_width {inst} {
    return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [microns [[$inst getMaster] getHeight]]
}

# Place a macro with its lower left corner (after orientation) at x, y,
# snapped down to the site columns and to 10 nm, and fix it.
proc place_macro_at {inst x y orient} {
    set site_width 0.48
    set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
    set y [expr {floor($y * 100.0 + 1e-6) / 100.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    utl::report "Floorplan: [$inst getName] at $x $y $orient"
}

# Hard placement blockages in a ring around a macro, clipped to the core. The
# macro itself is left out, so that its area is not counted twice when the
# free area is summed.
proc macro_keepout {inst left bottom right top} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set box [$inst getBBox]
    set x1 [expr {max([$core xMin], [$box xMin] - [dbu $left])}]
    set y1 [expr {max([$core yMin], [$box yMin] - [dbu $bottom])}]
    set x2 [expr {min([$core xMax], [$box xMax] + [dbu $right])}]
    set y2 [expr {min([$core yMax], [$box yMax] + [dbu $top])}]
    set strips [list \
        [list $x1 $y1 [$box xMin] $y2] \
        [list [$box xMax] $y1 $x2 $y2] \
        [list [$box xMin] $y1 [$box xMax] [$box yMin]] \
        [list [$box xMin] [$box yMax] [$box xMax] $y2]]
    foreach strip $strips {
        lassign $strip a b c d
        if {$c > $a && $d > $b} {
            odb::dbBlockage_create $block $a $b $c $d
        }
    }
}

# Padding that holds the cells of the named groups at the given density, by
# about each cell's own width. Padding lives only in the placer's session, so
# every stage that legalizes sets it again.
proc fence_padding {pattern density} {
    set site [dbu 0.48]
    set count 0
    foreach group [[ord::get_db_block] getGroups] {
        if {![string match $pattern [$group getName]]} {
            continue
        }
        foreach inst [$group getInsts] {
            set sites [expr {int(ceil([[$inst getBBox] getDX] / double($site)))}]
            set total [expr {int(ceil($sites * (1.0 / $density - 1.0)))}]
            set left [expr {$total / 2}]
            set_placement_padding -instances [get_cells [$inst getName]] -left $left -right [expr {$total - $left}]
            incr count
        }
    }
    utl::report "Floorplan: padding on $count fenced cells"
}

# Exclusive fence for the cells of one module instance, large enough for them
# at the given density and centred on where global placement put them.
proc density_fence {name insts density} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [dbu 0.48]
    set row [dbu 3.78]

    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]

    # Square fence in whole rows. The padded cells do not pack without gaps,
    # so the fence has a quarter more room than the density asks.
    set room [expr {1.25 * $area / $density}]
    set rows [expr {int(ceil(sqrt($room) / $row))}]
    set height [expr {$rows * $row}]
    set width [expr {int(ceil($room / $height / $site)) * $site}]
    set x1 [expr {int($sum_x / $count - $width / 2) / $site * $site}]
    set y1 [expr {[$core yMin] + int(($sum_y / $count - $height / 2 - [$core yMin]) / $row) * $row}]
    set x1 [expr {max([$core xMin], min($x1, [$core xMax] - $width))}]
    set y1 [expr {max([$core yMin], min($y1, [$core yMax] - $height))}]

    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    utl::report [format "Floorplan: fence %s for %d cells, %.1f um2 of cells in %.1f x %.1f um" \
        $name $count [expr {$area / [$block getDbUnitsPerMicron] ** 2}] [microns $width] [microns $height]]
    return $region
}
