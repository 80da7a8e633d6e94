# ============================================================================
# floorplan.tcl : scan flop swap ahead of the power grid
# ============================================================================

source $::env(PROJECT_DIR)/flow/lib/scan.tcl

# On IHP the swap crashes once the power grid is built, so it runs here. The
# first stage of each reset synchronizer stays out of scan.
scan_swap_flops {*stage1_n*}
