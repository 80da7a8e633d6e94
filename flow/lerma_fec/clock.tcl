# ============================================================================
# clock.tcl : constraints again after the tree, then repair
# ============================================================================

# Port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# Setup repair is bounded. In mode flow the scan enable reaches every flop of
# the four engines at the functional period (-11.5 ns after the tree), which
# no repair can meet, and the full repair then ran on all 11,643 endpoints.
# The shift mode signs scan_en off at 40 ns.
repair_timing -setup -setup_margin 0.0 -repair_tns 0 -max_iterations 600 -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -match_cell_footprint -verbose
detailed_placement
check_placement

# Supplies of the tree and repair buffers
global_connect
