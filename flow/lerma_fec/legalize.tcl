# ============================================================================
# legalize.tcl : supplies before legalization
# ============================================================================

# Supplies of the buffers that repair added since the last stage
global_connect
