# ============================================================================
# flat_parasitics.tcl : netlist and estimated parasitics of a level
# ============================================================================

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_db $::env(FLAT_ODB)

# The netlist keeps the antenna diodes, which the extracted parasitics name.
write_verilog $::env(FLAT_NETLIST)
if {$::env(FLAT_SPEF) eq ""} {
    exit
}

# Placement estimate for a level that has no extracted parasitics yet. The
# clocks are read from the level's SDC and propagated, so that clock nets are
# estimated too, with the clock wire values of the platform.
set ::env(SDC_MODE) func
set ::clock_tree_built $::env(FLAT_TREE)
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
