# ============================================================================
# pins.tcl : signal pins on the inner half of the south edge, Metal4
# ============================================================================

# In all four placements the engine's own east end lies beside the central
# channel, where the top's arbiter, scheduler and output logic sit. The pins
# are kept to the inner 1,210 um of the edge, fetch data nearest the channel,
# so that each net drops straight across a bank row on TopMetal1 instead of
# running along the bank row. The pin placer packs a group as close to its
# logic as it may: left free, it put 52 fetch pins within 50 um, where the
# top has 15 TopMetal1 tracks across a bank row. So pins stand at least 6 um
# apart (PLACE_PINS_ARGS in config.mk), nearly two of the top's TopMetal1
# tracks each, and the spans hold 83 and 116 such slots for the 66 fetch pins
# and the other 109.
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
set_io_pin_constraint -region bottom:440-1140 \
    -pin_names [port_names {desc_* dec_* tbl_* stat_* clk rst_n scan_* test_mode}]
