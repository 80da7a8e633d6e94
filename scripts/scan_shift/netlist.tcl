# ============================================================================
# netlist.tcl : gate-level netlist of a layout database
# ============================================================================

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
