# ============================================================================
# config.mk : ORFS settings for the turbo_engine partition
# ============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = turbo_engine
export DESIGN_NICKNAME = turbo_engine

FLOW_DIR = $(PROJECT_DIR)/flow
BLOCK_DIR = $(FLOW_DIR)/turbo_engine
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist

# ============================================================================
# Synthesis
# ============================================================================

ENGINE_RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/engine/*.sv)) $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))
export VERILOG_FILES        = $(ENGINE_RTL)
export SYNTH_HDL_FRONTEND   = slang
export SDC_FILE             = $(PROJECT_DIR)/constraints/turbo_engine.sdc
export SDC_MODE             = flow
export BLOCK_SDC            = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 9708
export ABC_AREA             = 1
export SYNTH_CANONICALIZE_TCL = $(BLOCK_DIR)/synth.tcl
export SYNTH_REPEATABLE_BUILD = 1

export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Synthesis maps against the slow corner, where the clock is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS   = slow fast

# ============================================================================
# Floorplan
# ============================================================================

# The outline is derived by flow/lib/outline.tcl from the first synthesis:
# 423,515 um2 of SRAM and 600,582 um2 of cells after ties, scan, tree and
# repair fill 56% of a 1,828,745 um2 core. The die is 1.5:1 around a core of
# 293 rows.
export DIE_AREA   = 0 0 1671.84 1114.56
export CORE_AREA  = 4.8 3.78 1667.04 1111.32
export LOAD_ADDITIONAL_FILES = 0

export MAKE_TRACKS         = $(FLOW_DIR)/lib/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/lib/routing_layers.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export REMOVE_ABC_BUFFERS  = 1

export POST_FLOORPLAN_TCL  = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(BLOCK_DIR)/pins.tcl
export IO_PLACER_V         = Metal4
export IO_PLACER_H         = Metal3
# Signal pins at least 6 um apart (flow/turbo_engine/pins.tcl gives the reason)
export PLACE_PINS_ARGS     = -min_distance 6
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(BLOCK_DIR)/legalize.tcl

# ============================================================================
# Clock tree
# ============================================================================

export CTS_CLUSTER_SIZE     = 8
export CTS_BUF_DISTANCE     = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL          = $(BLOCK_DIR)/legalize.tcl
export POST_CTS_TCL         = $(BLOCK_DIR)/clock.tcl
# A margin of 0.3 ns on every path took 5,871 delay cells (96,000 um2, 60%
# utilization), most of them on scan paths. Internal paths keep 0.1 ns, and
# the ports get their own margin in the constraints of mode flow.
export HOLD_SLACK_MARGIN    = 0.1
export SETUP_SLACK_MARGIN   = 0.0

# ============================================================================
# Routing and finish
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/lib/route_layers.tcl

# Decap cells break M1.b in the kit's deck, so rows are filled with plain
# filler only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
