# ============================================================================
# clock.tcl : constraints again after the tree, then repair
# ============================================================================

# Port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement

# Supplies of the tree and repair buffers
global_connect
