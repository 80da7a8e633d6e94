# ============================================================================
# pins.tcl : signal pins on the inner half of the south edge, Metal4
# ============================================================================

# In all four placements the engine's own east end lies beside the central
# channel, where the top's arbiter, scheduler and output logic sit. The pins
# are kept to the inner 1,130 um of the edge, fetch data nearest the channel,
# so that each net drops straight across a bank row on TopMetal1 instead of
# running along the bank row.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

set_io_pin_constraint -region bottom:1150-1650 -pin_names [port_names {fetch_*}]
set_io_pin_constraint -region bottom:520-1140 \
    -pin_names [port_names {desc_* dec_* tbl_* stat_* clk rst_n scan_* test_mode}]
