# ============================================================================
# flow.mk : physical design of turbo_engine and lerma_fec
# ============================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME   ?= /opt/orfs/flow
FLOW_BUILD  ?= $(PROJECT_DIR)/build/flow
FLOW_CORES  ?= 6
# The placer and the router give other results on another thread count, so
# ORFS always runs on six.
ORFS_CORES  := 6
PYTHON_EXE  ?= python3
FLOW_VARIANT ?= base

export PROJECT_DIR FLOW_BUILD FLOW_VARIANT

# One ORFS make per block, with its work area under build/flow/BLOCK
orfs_make = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(ORFS_CORES) FLOW_VARIANT=$(FLOW_VARIANT) SKIP_REPORT_METRICS=1 $(ORFS_SETTINGS)
run_stage = ORFS_MAKE_BLOCK='$(call orfs_make,$(1))' ORFS_SETTINGS='$(ORFS_SETTINGS)' \
	$(PROJECT_DIR)/flow/lib/run_stage.sh $(1)

KIT_LIB  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ENGINE_SLOW_LIBS = $(KIT_LIB) $(SRAM_LIB)/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
                   $(SRAM_LIB)/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib
TOP_SLOW_LIBS    = $(KIT_LIB) $(SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                   $(ENGINE_RESULTS)/turbo_engine_slow.lib

ENGINE_RESULTS = $(FLOW_BUILD)/turbo_engine/results/ihp-sg13g2/turbo_engine/$(FLOW_VARIANT)
TOP_RESULTS    = $(FLOW_BUILD)/lerma_fec/results/ihp-sg13g2/lerma_fec/$(FLOW_VARIANT)

# ============================================================================
# Inputs of each stage
# ============================================================================

FLOW_LIB = $(addprefix $(PROJECT_DIR)/flow/lib/,scan.tcl floorplan.tcl tracks.tcl routing_layers.tcl)

ENGINE_SYNTH_INPUTS     = $(sort $(wildcard $(PROJECT_DIR)/rtl/engine/*.sv $(PROJECT_DIR)/rtl/common/*.sv)) \
                          $(PROJECT_DIR)/constraints/turbo_engine.sdc $(PROJECT_DIR)/flow/turbo_engine/config.mk $(PROJECT_DIR)/flow/turbo_engine/synth.tcl
ENGINE_FLOORPLAN_INPUTS = $(FLOW_LIB) $(addprefix $(PROJECT_DIR)/flow/turbo_engine/,floorplan.tcl macros.tcl pins.tcl pdn.tcl)
ENGINE_PLACE_INPUTS     = $(addprefix $(PROJECT_DIR)/flow/turbo_engine/,place.tcl legalize.tcl)
ENGINE_CTS_INPUTS       = $(PROJECT_DIR)/flow/turbo_engine/clock.tcl

TOP_SYNTH_INPUTS        = $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv $(PROJECT_DIR)/rtl/common/*.sv)) \
                          $(PROJECT_DIR)/constraints/lerma_fec.sdc $(PROJECT_DIR)/flow/lerma_fec/config.mk
TOP_FLOORPLAN_INPUTS    = $(FLOW_LIB) $(addprefix $(PROJECT_DIR)/flow/lerma_fec/,floorplan.tcl macros.tcl pins.tcl pdn.tcl)
TOP_PLACE_INPUTS        = $(addprefix $(PROJECT_DIR)/flow/lerma_fec/,place.tcl legalize.tcl)

# ============================================================================
# turbo_engine
# ============================================================================

.PHONY: turbo_engine-synth turbo_engine-floorplan turbo_engine-gp turbo_engine-place turbo_engine-cts \
        turbo_engine-abstract turbo_engine-report

turbo_engine-synth:
	$(call run_stage,turbo_engine) synth clean_synth synth "" -- $(ENGINE_SYNTH_INPUTS)

turbo_engine-floorplan: turbo_engine-synth
	$(call run_stage,turbo_engine) floorplan clean_floorplan floorplan synth -- $(ENGINE_FLOORPLAN_INPUTS)

turbo_engine-gp: turbo_engine-floorplan
	$(call run_stage,turbo_engine) gp clean_place 3_3_place_gp floorplan -- $(ENGINE_PLACE_INPUTS)

turbo_engine-place: turbo_engine-floorplan
	$(call run_stage,turbo_engine) place clean_place place floorplan -- $(ENGINE_PLACE_INPUTS)

turbo_engine-cts: turbo_engine-place
	$(call run_stage,turbo_engine) cts clean_cts cts place -- $(ENGINE_CTS_INPUTS)

# Timing views of the placed and clocked partition, one corner a session
ENGINE_CORNER_LIBS_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist,$(SRAM_LIB)/$(sram)_slow_1p08V_125C.lib)
ENGINE_CORNER_LIBS_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist,$(SRAM_LIB)/$(sram)_fast_1p32V_m55C.lib)
ENGINE_CORNER_LIBS_typ  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist,$(SRAM_LIB)/$(sram)_typ_1p20V_25C.lib)

turbo_engine-abstract: turbo_engine-cts
	@stamps=$(FLOW_BUILD)/turbo_engine/stamps/$(FLOW_VARIANT); \
	if cmp -s $$stamps/cts $$stamps/abstract; then echo "turbo_engine abstract: up to date"; exit 0; fi; \
	rm -f $$stamps/abstract; \
	for corner in slow fast typ; do \
	  lef=0; [ $$corner = slow ] && lef=1; \
	  case $$corner in slow) libs='$(ENGINE_CORNER_LIBS_slow)';; fast) libs='$(ENGINE_CORNER_LIBS_fast)';; \
	    *) libs='$(ENGINE_CORNER_LIBS_typ)';; esac; \
	  cd $(PROJECT_DIR) && ABSTRACT_ODB=$(ENGINE_RESULTS)/4_cts.odb ABSTRACT_SDC=constraints/turbo_engine.sdc \
	    ABSTRACT_CORNER=$$corner ABSTRACT_LIBS="$$libs" ABSTRACT_OUT=$(ENGINE_RESULTS) ABSTRACT_LEF=$$lef \
	    openroad -exit -no_init -threads $(ORFS_CORES) flow/lib/abstract.tcl \
	    > $(FLOW_BUILD)/turbo_engine/abstract_$$corner.log 2>&1 || { tail $(FLOW_BUILD)/turbo_engine/abstract_$$corner.log; exit 1; }; \
	done; cp $$stamps/cts $$stamps/abstract; echo "turbo_engine abstract: written"

# ============================================================================
# lerma_fec
# ============================================================================

.PHONY: lerma_fec-synth lerma_fec-floorplan lerma_fec-place lerma_fec-report turbo_engine-report-cts

lerma_fec-synth: turbo_engine-abstract
	$(call run_stage,lerma_fec) synth clean_synth synth "" -- $(TOP_SYNTH_INPUTS) \
	  $(ENGINE_RESULTS)/turbo_engine.lef $(wildcard $(ENGINE_RESULTS)/turbo_engine_*.lib)

lerma_fec-floorplan: lerma_fec-synth
	$(call run_stage,lerma_fec) floorplan clean_floorplan floorplan synth -- $(TOP_FLOORPLAN_INPUTS)

lerma_fec-place: lerma_fec-floorplan
	$(call run_stage,lerma_fec) place clean_place place floorplan -- $(TOP_PLACE_INPUTS)

# ============================================================================
# Reports and checks
# ============================================================================


# Placed timing, func mode, slow corner
report_placed = cd $(PROJECT_DIR) && SDC_MODE=func REPORT_ODB=$(2) REPORT_SDC=constraints/$(1).sdc \
	REPORT_LIBS='$(3)' REPORT_TREE=$(5) openroad -exit -no_init -threads $(FLOW_CORES) flow/lib/report_placed.tcl \
	> $(FLOW_BUILD)/$(1)/$(4).rpt 2>&1 && grep -E '^(tns|wns|worst)' $(FLOW_BUILD)/$(1)/$(4).rpt

turbo_engine-report: turbo_engine-place
	$(call report_placed,turbo_engine,$(ENGINE_RESULTS)/3_place.odb,$(ENGINE_SLOW_LIBS),placed_timing,0)

turbo_engine-report-cts: turbo_engine-cts
	$(call report_placed,turbo_engine,$(ENGINE_RESULTS)/4_cts.odb,$(ENGINE_SLOW_LIBS),cts_timing,1)

lerma_fec-report: lerma_fec-place
	$(call report_placed,lerma_fec,$(TOP_RESULTS)/3_place.odb,$(TOP_SLOW_LIBS),placed_timing,0)

# Constraints, macros and supplies of a placed database; any miss fails
ci_check = cd $(PROJECT_DIR) && CHECK_ODB=$(2) CHECK_SDC=constraints/$(1).sdc CHECK_MODES='func shift' \
	CHECK_LIBS='$(3)' openroad -exit -no_init -threads $(FLOW_CORES) flow/lib/ci_check.tcl \
	> $(FLOW_BUILD)/$(1)/ci_check.log 2>&1; status=$$?; grep -E 'FAIL|CHECK|checked' $(FLOW_BUILD)/$(1)/ci_check.log; \
	if grep -E 'STA-[0-9]+.*(not found|no matches)' $(FLOW_BUILD)/$(1)/ci_check.log; then status=1; fi; exit $$status

.PHONY: flow-ci lerma_fec-check floorplan-check floorplan-check-bad

# CI: the partition from RTL through placement and the clock tree, then
# every check on the placed database
flow-ci: turbo_engine-cts
	$(call ci_check,turbo_engine,$(ENGINE_RESULTS)/4_cts.odb,$(ENGINE_SLOW_LIBS))
	$(PROJECT_DIR)/scripts/check_floorplan.py turbo_engine $(ENGINE_RESULTS)/4_cts.odb

lerma_fec-check: lerma_fec-place
	$(call ci_check,lerma_fec,$(TOP_RESULTS)/3_place.odb,$(TOP_SLOW_LIBS))
	$(PROJECT_DIR)/scripts/check_floorplan.py lerma_fec $(TOP_RESULTS)/3_place.odb

floorplan-check:
	$(PROJECT_DIR)/scripts/check_floorplan.py turbo_engine $(ENGINE_RESULTS)/4_cts.odb
	$(PROJECT_DIR)/scripts/check_floorplan.py lerma_fec $(TOP_RESULTS)/3_place.odb

# Each spoiled copy must fail the check
floorplan-check-bad:
	for kind in macro pin layer fence chain; do \
	  if $(PROJECT_DIR)/scripts/check_floorplan.py turbo_engine $(ENGINE_RESULTS)/4_cts.odb --perturb $$kind \
	      > $(FLOW_BUILD)/turbo_engine/floorplan_bad_$$kind.log 2>&1; then \
	    echo "floorplan check passed a spoiled copy ($$kind)"; exit 1; \
	  fi; grep FAIL $(FLOW_BUILD)/turbo_engine/floorplan_bad_$$kind.log | head -3; \
	done
	for kind in channel macro; do \
	  if $(PROJECT_DIR)/scripts/check_floorplan.py lerma_fec $(TOP_RESULTS)/3_place.odb --perturb $$kind \
	      > $(FLOW_BUILD)/lerma_fec/floorplan_bad_$$kind.log 2>&1; then \
	    echo "floorplan check passed a spoiled copy ($$kind)"; exit 1; \
	  fi; grep FAIL $(FLOW_BUILD)/lerma_fec/floorplan_bad_$$kind.log | head -3; \
	done

# ============================================================================
# Pictures
# ============================================================================

KIT_LEF  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

.PHONY: turbo_engine-picture lerma_fec-picture

turbo_engine-picture: turbo_engine-place
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/lib/picture.py $(ENGINE_RESULTS)/3_place.odb \
	  $(FLOW_BUILD)/turbo_engine/turbo_engine_placed.png $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
	  $(SRAM_LEF)/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_1024x16_c2_bm_bist.lef

lerma_fec-picture: lerma_fec-place
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/lib/picture.py $(TOP_RESULTS)/3_place.odb \
	  $(FLOW_BUILD)/lerma_fec/lerma_fec_placed.png $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
	  $(SRAM_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(ENGINE_RESULTS)/turbo_engine.lef

# ============================================================================
# Early sign-off of the placed levels
# ============================================================================

ENGINE_SIGNOFF ?= signoff/turbo_engine.toml
TOP_SIGNOFF    ?= signoff/lerma_fec.toml

.PHONY: turbo_engine-early lerma_fec-early

turbo_engine-early: turbo_engine-place
	cd $(PROJECT_DIR) && signoff run $(ENGINE_SIGNOFF) --early $(ENGINE_RESULTS)/3_place.odb

lerma_fec-early: lerma_fec-place
	cd $(PROJECT_DIR) && signoff run $(TOP_SIGNOFF) --early $(TOP_RESULTS)/3_place.odb
