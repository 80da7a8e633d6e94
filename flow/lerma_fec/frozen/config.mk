# ============================================================================
# config.mk : ORFS settings for the frozen lerma_fec
# ============================================================================

# The low-power top's settings, with the changes below
include $(PROJECT_DIR)/flow/lerma_fec/lowpower/config.mk

FROZEN_DIR = $(FLOW_DIR)/lerma_fec/frozen

# The frozen partition's views
ENGINE = $(FLOW_BUILD)/turbo_engine/results/ihp-sg13g2/turbo_engine/eco_hold

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(FROZEN_DIR)/route.tcl
