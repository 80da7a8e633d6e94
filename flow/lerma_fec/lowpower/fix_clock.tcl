# ============================================================================
# fix_clock.tcl : register clock pins near the typical-corner slew limit
# ============================================================================

# Sign-off holds register clock pins to 150 ps of slew at the typical corner,
# which no other session of the flow loads. This one reads the typical
# Liberty and the unscaled extraction that fix_find.tcl wrote, and lists
# every register clock pin above 135 ps (10% of margin), with its net and
# driver, in ECO_OUT/clock_nets.tsv, for fix.tcl to give those pins a leaf
# buffer of their own.

foreach lib $::env(ECO_LIBS_TYP) {
    read_liberty $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $::env(ECO_OUT)/routed.spef

# Register clock pins
# Only the kit's registers count: clock gates are held to no such limit, and
# the engines' and SRAMs' clock pins to their own views' limits.
set limit 0.135
set nets [dict create]
set pins 0
set worst 0.0
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sg13g2_* $master] || [string match *lgcp* $master]} {
        continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend nets $net [list [get_full_name $pin] [format %.1f [expr {$slew * 1000.0}]]]
    }
}
if {$pins == 0} {
    utl::error FLW 976 "clock slew: no register clock pin found"
}
puts [format "clock slew: %d register clock pins, worst %.1f ps at the typical corner" $pins [expr {$worst * 1000.0}]]

# Pins over the bound, with their net's driver
set out [open $::env(ECO_OUT)/clock_nets.tsv w]
dict for {name over} $nets {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
        utl::error FLW 977 "clock slew: net $name not found in the database"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "clock slew: net $name is driven by a port, left ([join $over {, }])"
        continue
    }
    foreach entry $over {
        lassign $entry pin slew
        puts $out [join [list $name [[$driver getInst] getName] $pin $slew] \t]
    }
    puts "clock slew: net $name of [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]), [join [lmap entry $over {join $entry { at }}] {, }] ps"
}
close $out
