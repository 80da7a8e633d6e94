# ============================================================================
# macro_diodes.tcl : diodes at the macros' input pins before placement
# ============================================================================

# The engine's abstract carries no antenna figures, and check_antennas sees
# neither the gates nor the wires inside a bank's SRAM, so a long top wire on
# a macro input can break the kit's rule unseen. Each input gets a diode of
# its own on the free site nearest its pin, held (FIRM) before the first
# global placement. Placed after the route's repair, the diodes found the
# 20 um strips beside the engines' pin edges packed and landed 88 um from
# their pins on average (record 2026-12-22-lerma_fec-closure, section 4).
source $::env(PROJECT_DIR)/flow/lib/antenna_diodes.tcl

macro_diodes macro_input_diode inputs
free_site_report "macro input pins"
global_connect
