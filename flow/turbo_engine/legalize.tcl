# ============================================================================
# legalize.tcl : fence density and supplies before legalization
# ============================================================================

source $::env(PROJECT_DIR)/flow/lib/floorplan.tcl

fence_padding ext_scale_fence_* 0.5

# Supplies of the buffers that repair added since the last stage
global_connect
