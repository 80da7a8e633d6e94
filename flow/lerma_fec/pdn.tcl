# ============================================================================
# pdn.tcl : top grid on TopMetal1 and TopMetal2
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# TopMetal2 carries the supply across the die and its pins. TopMetal1 is also
# the signal layer that crosses the bank rows, so its straps are kept sparse.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6 -spacing 4.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 60.0 -offset 10.0 -spacing 6.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Engines
# Each engine has its supply pins on its TopMetal1 straps, which the top's
# TopMetal2 straps cross.
define_pdn_grid -name engine -macro -cells turbo_engine -grid_over_boundary
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}

# Banks
# As in the engine, Metal5 straps cross the SRAMs' upright Metal4 supply pins,
# and TopMetal1 joins them to the top's TopMetal2. Metal5 and TopMetal1 are
# the only signal layers over a bank row, so both sets of straps are sparser
# than in the engine and in the core grid. Metal5 carries the horizontal wires
# between the pin-access strips and the bank rows: at a pitch of 24 um its
# straps left the global router 2 to 8 tracks in a 7.2 um gcell over the west
# end of the north bank row, which overflowed there (record
# 2026-12-21-lerma_fec-spread-pins), so they stand 48 um apart.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5    -width 2.00 -pitch 48.0 -offset 3.0 -spacing 4.0
add_pdn_stripe -grid bank -layer TopMetal1 -width 2.20 -pitch 151.2 -offset 13.6 -spacing 4.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}
