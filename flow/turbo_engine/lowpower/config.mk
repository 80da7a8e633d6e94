# ============================================================================
# config.mk : ORFS settings for the low-power turbo_engine
# ============================================================================

# The frozen partition's settings, with the changes below
include $(PROJECT_DIR)/flow/turbo_engine/config.mk

LOWPOWER_DIR = $(FLOW_DIR)/turbo_engine/lowpower

# ============================================================================
# Synthesis
# ============================================================================

# The ECO RTL with the window stack's clock gates (lowpower/)
ENGINE_RTL := $(sort $(wildcard $(PROJECT_DIR)/build/lowpower/rtl/engine/*.sv)) \
              $(sort $(wildcard $(PROJECT_DIR)/build/lowpower/rtl/common/*.sv))

# ============================================================================
# Floorplan
# ============================================================================

# The frozen partition's pins, placed as they are in its database, so that
# the LEF keeps its pin shapes and order. The pin placer is then skipped.
export IO_CONSTRAINTS =
export FOOTPRINT_TCL  = $(LOWPOWER_DIR)/pin_positions.tcl

# ============================================================================
# Clock tree
# ============================================================================

# Leaves of 4x buffers with at most eight sinks within 40 um, 8x buffers
# above them and at the root, a buffer every 200 um on the way. The tree
# builder balances the gated branches against the free ones with 8x delay
# buffers at the roots of the shorter branches (plan, section 13).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -distance_between_buffers 200 \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 40 \
                  -buf_list {sg13g2_buf_8} -root_buf sg13g2_buf_8 \
                  -sink_clustering_buffer sg13g2_buf_4
export POST_CTS_TCL = $(LOWPOWER_DIR)/clock.tcl
