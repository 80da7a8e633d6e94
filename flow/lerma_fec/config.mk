# ============================================================================
# config.mk : ORFS settings for the lerma_fec top level
# ============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = lerma_fec
export DESIGN_NICKNAME = lerma_fec

FLOW_DIR  = $(PROJECT_DIR)/flow
BLOCK_DIR = $(FLOW_DIR)/lerma_fec
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK      = RM_IHPSG13_1P_1024x64_c2_bm_bist
ENGINE    = $(FLOW_BUILD)/turbo_engine/results/ihp-sg13g2/turbo_engine/eco_hold

# ============================================================================
# Synthesis
# ============================================================================

# The engines are hardened: synthesis takes turbo_engine from its timing
# view, as a module that the RTL only instantiates.
export VERILOG_FILES        = $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
                              $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))
export SYNTH_HDL_FRONTEND   = slang
export SDC_FILE             = $(PROJECT_DIR)/constraints/lerma_fec.sdc
export SDC_MODE             = flow
export BLOCK_SDC            = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 9708
export ABC_AREA             = 1
export SYNTH_REPEATABLE_BUILD = 1

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(BANK).lef $(ENGINE)/turbo_engine.lef
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib $(ENGINE)/turbo_engine_typ.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib $(ENGINE)/turbo_engine_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib $(ENGINE)/turbo_engine_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib $(ENGINE)/turbo_engine_typ.lib
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(BANK).gds

export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS   = slow fast

# ============================================================================
# Floorplan
# ============================================================================

# From the south edge: a margin, an engine row (1,114.56), a 20 um strip, a
# bank row (336.46), 272 um of top logic, a bank row, a strip, an engine row
# and the margin. Across: 75.36 um of pin corner, an engine (1,671.84), the
# 40 um channel, an engine and the other corner. The top's cells (about
# 610,000 um2 after scan, tree and repair) fill the middle band, the strips,
# the corners and the room beside the banks at about 60%.
# The core starts and ends on whole rows (3.78 um), as the floorplan rounds
# it. The engines' pin edges then lie 2.7 um (south row) and 3.6 um (north
# row) inside gcells of the global router's 7.2 um grid that reach into the
# strips. With the core's earlier bottom of 7.56 um, the north engines' pins
# lay in gcells wholly inside the engines, where no horizontal track is left,
# and those gcells overflowed (record 2026-12-21-lerma_fec-corners).
# The corners are 75 um wide: at 35 um, the 61 AXI write wires and the cells
# of the west corner overflowed the global route there.
export DIE_AREA   = 0 0 3554.88 3231.12
export CORE_AREA  = 10.08 11.34 3544.80 3220.56
export LOAD_ADDITIONAL_FILES = 0

export MAKE_TRACKS         = $(BLOCK_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/lib/routing_layers.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = TopMetal1
export REMOVE_ABC_BUFFERS  = 1

export POST_FLOORPLAN_TCL  = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
# The macros are placed by script with keep-outs of their own. The macro
# placer still checks that the cells fit beside the platform's 40 um halos,
# which here would take more room than the top's logic has.
export MACRO_PLACE_HALO    = 2 2
export IO_CONSTRAINTS      = $(BLOCK_DIR)/pins.tcl
export IO_PLACER_V         = Metal2 Metal4
export IO_PLACER_H         = Metal3
export TAPCELL_TCL         = $(BLOCK_DIR)/tapcell.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

# Timing-driven placement diverged once (overflow stuck at 0.2, wire length
# up thirty times) while the corners beside the engines were closed to top
# cells, because its weights pulled the AXI port cells toward pins 1,100 um
# from any legal row. The corners are open now.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_DIR)/macro_diodes.tcl
export POST_GLOBAL_PLACE_TCL  = $(BLOCK_DIR)/place.tcl
export PRE_DETAIL_PLACE_TCL   = $(BLOCK_DIR)/legalize.tcl
# Cells that global placement leaves over an engine or in the channel, which
# are closed to top cells, can be up to 1,100 um from the nearest legal row.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {2000 1200}

# ============================================================================
# Clock tree
# ============================================================================

export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
# The stock arguments without -repair_clock_nets, which flow/lerma_fec/clock.tcl
# runs instead, with a legalization of its own (the reason is given there).
# No non-default rule on the tree's nets: with the builder's double-spacing
# rule on the roots of the 560 gate copies' subtrees, the global route ran 30
# extra iterations again and again near u_engine_0's pins, taking the rule
# off one net at a time (GRT-0273), and did not converge.
export CTS_ARGS               = -sink_clustering_enable -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
# Each clock gate with more than eight loads is copied before the tree, one
# copy for each group of eight neighbouring registers (clock_gates.tcl).
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock_gates.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/clock.tcl
export HOLD_SLACK_MARGIN      = 0.05

# ============================================================================
# Routing and finish
# ============================================================================

# Repair at global route times the long wires across the stripe and the bank
# rows with their routed lengths, at sign-off's RC (route.tcl). Antenna
# diodes follow it (antennas.tcl).
export PRE_GLOBAL_ROUTE_TCL    = $(BLOCK_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(BLOCK_DIR)/antennas.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export FILL_CELLS              = sg13g2_fill_1 sg13g2_fill_2

# The detailed route stage writes its database without the flow's antenna
# repair. That repair legalizes its diodes with the placer's default reach
# (500 sites, 100 rows), and after a route that had reached no violation one
# diode found no site (DPL-0036), which stopped the stage before it wrote the
# routed database (record 2026-12-22-lerma_fec-routing). The global route
# stage puts diodes on every net that breaks the rule on its routes, and
# antennas_routed.tcl on the nets that the detailed route lays out otherwise,
# with diodes that are legalized alone.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL        = $(BLOCK_DIR)/antennas_routed.tcl
export ADDITIONAL_GDS         += $(ENGINE)/6_final.gds
