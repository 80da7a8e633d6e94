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
# Every AXI pin and the control clock and reset stand in the free corner
# beside u_engine_0, whose rows hold the port registers. With the read
# channel in the other corner, the read data and address crossed the die
# along the north pin-access strip, the only way between the two corners,
# and detailed routing left over a thousand Metal5 shorts there (record
# 2026-12-22-lerma_fec-routing). The channel mouth is left to the channel's
# own wires: with pins there, the AXI wires that turned out of the channel
# into the pin-access strip overflowed the global route beside the engines'
# fetch pins.
set_io_pin_constraint -region top:1.0-$corner \
    -pin_names [port_names {ctrl_clk ctrl_rst_n s_axi_*}]

# Scan and test, south edge in the channel
set_io_pin_constraint -region bottom:$channel_left-$channel_right \
    -pin_names [port_names {scan_* test_mode}]
