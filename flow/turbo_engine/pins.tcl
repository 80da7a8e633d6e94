# ============================================================================
# pins.tcl : every signal pin on the south edge, Metal4
# ============================================================================

set names {}
foreach port [get_ports *] {
    lappend names [get_name $port]
}
set_io_pin_constraint -region bottom:* -pin_names $names
