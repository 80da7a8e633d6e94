# ============================================================================
# tapcell.tcl : rows cut around the macros
# ============================================================================

# The 20 um gaps between the banks of a pair would keep 16 um stubs of row,
# which no supply strap reaches (PDN-0178) and which would only crowd the
# vertical wires there, so row pieces under 25 um are removed.
cut_rows -row_min_width 25
