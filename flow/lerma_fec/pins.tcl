# ============================================================================
# pins.tcl : pin edges of the top level
# ============================================================================

source $::env(PROJECT_DIR)/flow/lib/floorplan.tcl

set channel 40.0
set die [[ord::get_db_block] getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set middle [expr {$die_width / 2.0}]
set channel_left  [expr {$middle - $channel / 2.0 + 1.0}]
set channel_right [expr {$middle + $channel / 2.0 - 1.0}]

# Free corners beside the engines, from the engine's width in its abstract
set engine_width 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "turbo_engine"} {
        set engine_width [macro_width $inst]
    }
}
set corner [expr {$middle - $channel / 2.0 - $engine_width - 1.0}]

# The central band between the bank rows, where dm_ and fr_ enter the logic
set band_low  [expr {$die_height / 2.0 - 100.0}]
set band_high [expr {$die_height / 2.0 + 100.0}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# Demodulator, clock and reset, west edge
set_io_pin_constraint -region left:$band_low-$band_high \
    -pin_names [port_names {clk rst_n dm_*}]

# Framer, east edge
set_io_pin_constraint -region right:$band_low-$band_high \
    -pin_names [port_names {fr_*}]

# AXI4-Lite, north edge
# The AXI port is shared between the two free corners beside the engines,
# whose rows hold its port registers. The channel mouth is left to the
# channel's own wires: with pins there, the AXI wires that turned out of the
# channel into the pin-access strip overflowed the global route beside the
# engines' fetch pins.
set_io_pin_constraint -region top:1.0-$corner \
    -pin_names [port_names {s_axi_aw* s_axi_w* s_axi_b*}]
set_io_pin_constraint -region top:[expr {$die_width - $corner}]-[expr {$die_width - 1.0}] \
    -pin_names [port_names {ctrl_clk ctrl_rst_n s_axi_ar* s_axi_r*}]

# Scan and test, south edge in the channel
set_io_pin_constraint -region bottom:$channel_left-$channel_right \
    -pin_names [port_names {scan_* test_mode}]
