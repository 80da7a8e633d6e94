# ============================================================================
# config.mk : ORFS settings for the low-power lerma_fec
# ============================================================================

# The frozen top's settings, with the changes below
include $(PROJECT_DIR)/flow/lerma_fec/config.mk

LOWPOWER_DIR = $(FLOW_DIR)/lerma_fec/lowpower

# The low-power partition's views
ENGINE = $(FLOW_BUILD)/turbo_engine/results/ihp-sg13g2/turbo_engine/lowpower_hold

# ============================================================================
# Floorplan
# ============================================================================

# The frozen top's pins, placed as they are in its database, so that the LEF
# keeps its pin shapes and order. The pin placer is then skipped.
export IO_CONSTRAINTS =
export FOOTPRINT_TCL  = $(LOWPOWER_DIR)/pin_positions.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The clk port drives one 16x buffer, whose wire runs to a second one in the
# die's middle (clock_entry.tcl). The tree is built below that buffer and at
# the ctrl_clk port only: 4x leaf buffers of at most eight sinks within
# 40 um, 8x buffers above them, one every 300 um on the way. The tree builder
# skips a net driven by a buffer of its own list, so the two 16x buffers are
# kept out of it.
export CTS_ARGS = -sink_clustering_enable -apply_ndr none \
                  -distance_between_buffers 300 \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 40 \
                  -buf_list {sg13g2_buf_8} -root_buf sg13g2_buf_8 \
                  -sink_clustering_buffer sg13g2_buf_4 \
                  -clk_nets {clk_tree ctrl_clk}
export PRE_CTS_TCL  = $(LOWPOWER_DIR)/clock_entry.tcl
export POST_CTS_TCL = $(LOWPOWER_DIR)/clock.tcl

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(LOWPOWER_DIR)/route.tcl
