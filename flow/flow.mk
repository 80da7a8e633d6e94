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
                   $(ENGINE_VIEWS)/turbo_engine_slow.lib

ENGINE_RESULTS = $(FLOW_BUILD)/turbo_engine/results/ihp-sg13g2/turbo_engine/$(FLOW_VARIANT)
# The partition's views for the top, sign-off and hand-off come from its
# last stage, the hold ECO on the routed database.
ENGINE_VIEWS   = $(FLOW_BUILD)/turbo_engine/results/ihp-sg13g2/turbo_engine/eco_hold
TOP_RESULTS    = $(FLOW_BUILD)/lerma_fec/results/ihp-sg13g2/lerma_fec/$(FLOW_VARIANT)
# The top's signed-off and hand-off views come from the last stage of its
# layout (make lerma_fec-frozen, below).
TOP_FROZEN     = $(FLOW_BUILD)/lerma_fec/results/ihp-sg13g2/lerma_fec/frozen_fix

# ============================================================================
# Inputs of each stage
# ============================================================================

FLOW_LIB = $(addprefix $(PROJECT_DIR)/flow/lib/,scan.tcl floorplan.tcl tracks.tcl routing_layers.tcl)

ENGINE_SYNTH_INPUTS     = $(sort $(wildcard $(PROJECT_DIR)/rtl/engine/*.sv $(PROJECT_DIR)/rtl/common/*.sv)) \
                          $(PROJECT_DIR)/constraints/turbo_engine.sdc $(PROJECT_DIR)/flow/turbo_engine/config.mk $(PROJECT_DIR)/flow/turbo_engine/synth.tcl
ENGINE_FLOORPLAN_INPUTS = $(FLOW_LIB) $(addprefix $(PROJECT_DIR)/flow/turbo_engine/,floorplan.tcl macros.tcl pins.tcl pdn.tcl)
ENGINE_PLACE_INPUTS     = $(addprefix $(PROJECT_DIR)/flow/turbo_engine/,place.tcl legalize.tcl)
ENGINE_CTS_INPUTS       = $(PROJECT_DIR)/flow/turbo_engine/clock.tcl
ENGINE_ROUTE_INPUTS     = $(PROJECT_DIR)/flow/lib/route_layers.tcl

TOP_SYNTH_INPUTS        = $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv $(PROJECT_DIR)/rtl/common/*.sv)) \
                          $(PROJECT_DIR)/constraints/lerma_fec.sdc $(PROJECT_DIR)/flow/lerma_fec/config.mk
TOP_FLOORPLAN_INPUTS    = $(FLOW_LIB) $(addprefix $(PROJECT_DIR)/flow/lerma_fec/,floorplan.tcl macros.tcl pins.tcl pdn.tcl tracks.tcl tapcell.tcl)
TOP_PLACE_INPUTS        = $(addprefix $(PROJECT_DIR)/flow/lerma_fec/,macro_diodes.tcl place.tcl legalize.tcl) \
                          $(PROJECT_DIR)/flow/lib/antenna_diodes.tcl
TOP_CTS_INPUTS          = $(addprefix $(PROJECT_DIR)/flow/lerma_fec/,clock_gates.tcl clock.tcl)
TOP_GRT_INPUTS          = $(addprefix $(PROJECT_DIR)/flow/lib/,route_layers.tcl antenna_diodes.tcl signoff_rc.tcl) \
                          $(addprefix $(PROJECT_DIR)/flow/lerma_fec/,route.tcl antennas.tcl)

# ============================================================================
# turbo_engine
# ============================================================================

# Each stage runs ORFS's do- steps, which start from the results of the stage
# before without looking at dates: a new checkout is newer than every result,
# and ORFS's own targets would then rebuild from synthesis. run_stage.sh
# decides by the inputs' content instead.
.PHONY: turbo_engine-synth turbo_engine-floorplan turbo_engine-gp turbo_engine-place turbo_engine-cts \
        turbo_engine-route turbo_engine-final turbo_engine-abstract turbo_engine-report

turbo_engine-synth:
	$(call run_stage,turbo_engine) synth clean_synth synth "" -- $(ENGINE_SYNTH_INPUTS)

turbo_engine-floorplan: turbo_engine-synth
	$(call run_stage,turbo_engine) floorplan clean_floorplan do-floorplan synth -- $(ENGINE_FLOORPLAN_INPUTS)

turbo_engine-gp: turbo_engine-floorplan
	$(call run_stage,turbo_engine) gp clean_place "do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp" floorplan -- $(ENGINE_PLACE_INPUTS)

turbo_engine-place: turbo_engine-floorplan
	$(call run_stage,turbo_engine) place clean_place do-place floorplan -- $(ENGINE_PLACE_INPUTS)

turbo_engine-cts: turbo_engine-place
	$(call run_stage,turbo_engine) cts clean_cts do-cts place -- $(ENGINE_CTS_INPUTS)

turbo_engine-route: turbo_engine-cts
	$(call run_stage,turbo_engine) route clean_route do-route cts -- $(ENGINE_ROUTE_INPUTS)

turbo_engine-final: turbo_engine-route
	$(call run_stage,turbo_engine) final clean_finish "do-finish do-gds" route --

# Timing views of the placed and clocked partition, one corner a session
ENGINE_CORNER_LIBS_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist,$(SRAM_LIB)/$(sram)_slow_1p08V_125C.lib)
ENGINE_CORNER_LIBS_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist,$(SRAM_LIB)/$(sram)_fast_1p32V_m55C.lib)
ENGINE_CORNER_LIBS_typ  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist,$(SRAM_LIB)/$(sram)_typ_1p20V_25C.lib)

turbo_engine-abstract: turbo_engine-eco-hold
	@stamps=$(FLOW_BUILD)/turbo_engine/stamps/$(FLOW_VARIANT); \
	key=$$(cat $$stamps/eco_hold $(PROJECT_DIR)/flow/lib/abstract.tcl $(PROJECT_DIR)/constraints/turbo_engine.sdc | sha256sum | cut -c1-16); \
	if [ "$$(cat $$stamps/abstract 2>/dev/null)" = "$$key" ]; then echo "turbo_engine abstract: up to date"; exit 0; fi; \
	rm -f $$stamps/abstract; \
	for corner in slow fast typ; do \
	  lef=0; [ $$corner = slow ] && lef=1; \
	  case $$corner in slow) libs='$(ENGINE_CORNER_LIBS_slow)';; fast) libs='$(ENGINE_CORNER_LIBS_fast)';; \
	    *) libs='$(ENGINE_CORNER_LIBS_typ)';; esac; \
	  cd $(PROJECT_DIR) && ABSTRACT_ODB=$(ENGINE_VIEWS)/6_final.odb ABSTRACT_SPEF=$(ENGINE_VIEWS)/6_final.spef \
	    ABSTRACT_SDC=constraints/turbo_engine.sdc ABSTRACT_OPEN_LAYERS=TopMetal1 \
	    ABSTRACT_CORNER=$$corner ABSTRACT_LIBS="$$libs" ABSTRACT_OUT=$(ENGINE_VIEWS) ABSTRACT_LEF=$$lef \
	    openroad -exit -no_init -threads $(ORFS_CORES) flow/lib/abstract.tcl \
	    > $(FLOW_BUILD)/turbo_engine/abstract_$$corner.log 2>&1 || { tail $(FLOW_BUILD)/turbo_engine/abstract_$$corner.log; exit 1; }; \
	done; echo $$key > $$stamps/abstract; echo "turbo_engine abstract: written ($$key)"

# ============================================================================
# lerma_fec
# ============================================================================

.PHONY: lerma_fec-synth lerma_fec-floorplan lerma_fec-place lerma_fec-cts lerma_fec-grt lerma_fec-route lerma_fec-final \
        lerma_fec-report turbo_engine-report-cts

# Synthesis takes the engine as a black box, so the stage keys follow its
# views from the floorplan on. ORFS still synthesizes again inside the
# floorplan stage when the views are newer than its netlist.
lerma_fec-synth:
	$(call run_stage,lerma_fec) synth clean_synth synth "" -- $(TOP_SYNTH_INPUTS)

lerma_fec-floorplan: lerma_fec-synth turbo_engine-abstract
	$(call run_stage,lerma_fec) floorplan clean_floorplan do-floorplan synth -- $(TOP_FLOORPLAN_INPUTS) \
	  $(ENGINE_VIEWS)/turbo_engine.lef

lerma_fec-place: lerma_fec-floorplan
	$(call run_stage,lerma_fec) place clean_place do-place floorplan -- $(TOP_PLACE_INPUTS) \
	  $(addprefix $(ENGINE_VIEWS)/turbo_engine_,slow.lib fast.lib typ.lib)

lerma_fec-cts: lerma_fec-place
	$(call run_stage,lerma_fec) cts clean_cts do-cts place -- $(TOP_CTS_INPUTS)

# Global and detailed route are stages of their own, so that a change is
# judged at global route before the detailed route's hour.
lerma_fec-grt: lerma_fec-cts
	$(call run_stage,lerma_fec) grt clean_route do-grt cts -- $(TOP_GRT_INPUTS)

lerma_fec-route: lerma_fec-grt
	$(call run_stage,lerma_fec) route clean_finish "do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" grt -- \
	  $(PROJECT_DIR)/flow/lerma_fec/antennas_routed.tcl

lerma_fec-final: lerma_fec-route
	$(call run_stage,lerma_fec) final clean_finish "do-finish do-gds" route -- $(ENGINE_VIEWS)/6_final.gds

# ============================================================================
# Layout of the frozen top
# ============================================================================

# The frozen top is laid out by the low-power top's stages (flow/lowpower.mk)
# with the frozen partition's views and the settings of
# flow/lerma_fec/frozen: synthesis, the floorplan with the released pin
# positions, its own clock tree, routing, the repair round and the fix
# rounds on the routed database. Its variants are frozen, frozen_repair and
# frozen_fix. The stages above and the four ECO rounds
# below (lerma_fec-eco to lerma_fec-eco4) built the top of release 1.0; they
# stay in the tree but no target of the sign-off or hand-off runs them.
FROZEN_TOP_STAGES = $(MAKE) --no-print-directory LP_VARIANT=frozen LP_REPAIR_VARIANT=frozen_repair \
	LP_FIX_VARIANT=frozen_fix LP_VIEWS=$(ENGINE_VIEWS) LP_TOP_ENGINE_ABSTRACT=turbo_engine-abstract \
	LP_CONFIG_lerma_fec=$(PROJECT_DIR)/flow/lerma_fec/frozen/config.mk \
	LP_TOP_OWN_INPUTS='$(addprefix $(PROJECT_DIR)/flow/lerma_fec/frozen/,config.mk route.tcl)'

.PHONY: lerma_fec-frozen lerma_fec-frozen-place

lerma_fec-frozen: turbo_engine-abstract
	$(FROZEN_TOP_STAGES) lerma_fec-lowpower-fix

lerma_fec-frozen-place: turbo_engine-abstract
	$(FROZEN_TOP_STAGES) lerma_fec-lowpower-place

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
# Size by unit
# ============================================================================

# The flow's netlists are flattened, so each level is synthesized again with
# its hierarchy kept, on the flow's own settings, to count every unit.
SIZE_WORK   ?= $(FLOW_BUILD)/size
SIZE_CORES  ?= 2
SIZE_REPORT  = $(PROJECT_DIR)/scripts/size_report.py
size_netlist = $(SIZE_WORK)/$(1)/results/ihp-sg13g2/$(1)/hier/1_2_yosys.v
size_synth   = mkdir -p $(SIZE_WORK) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk WORK_HOME=$(SIZE_WORK)/$(1) NUM_CORES=$(SIZE_CORES) \
	FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1 SYNTH_OPT_HIER=1 SKIP_REPORT_METRICS=1 $(ORFS_SETTINGS) \
	clean_synth synth > $(SIZE_WORK)/$(1).log 2>&1 || { tail $(SIZE_WORK)/$(1).log; exit 1; }

.PHONY: size-report size-report-bad

$(call size_netlist,turbo_engine): $(ENGINE_SYNTH_INPUTS)
	$(call size_synth,turbo_engine)

$(call size_netlist,lerma_fec): $(TOP_SYNTH_INPUTS) $(ENGINE_VIEWS)/turbo_engine_slow.lib
	$(call size_synth,lerma_fec)

size-report: $(ENGINE_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v \
             $(call size_netlist,turbo_engine) $(call size_netlist,lerma_fec)
	status=0; \
	$(SIZE_REPORT) turbo_engine $(ENGINE_RESULTS)/1_2_yosys.v $(call size_netlist,turbo_engine) || status=1; \
	$(SIZE_REPORT) lerma_fec $(TOP_RESULTS)/1_2_yosys.v $(call size_netlist,lerma_fec) || status=1; \
	exit $$status

# The flat netlist given as the hierarchical one, and a missing netlist, must
# each fail the report.
size-report-bad: $(ENGINE_RESULTS)/1_2_yosys.v
	mkdir -p $(SIZE_WORK)/bad
	if $(SIZE_REPORT) turbo_engine $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_RESULTS)/1_2_yosys.v \
	    > $(SIZE_WORK)/bad/flat.log 2>&1; then echo "size report passed a flat netlist"; exit 1; fi
	grep -E "^FAIL turbo_engine: .* has no module for .*u_siso" $(SIZE_WORK)/bad/flat.log
	if $(SIZE_REPORT) turbo_engine $(ENGINE_RESULTS)/1_2_yosys.v $(SIZE_WORK)/bad/missing.v \
	    > $(SIZE_WORK)/bad/missing.log 2>&1; then echo "size report passed a missing netlist"; exit 1; fi
	grep -E "^FAIL cannot read" $(SIZE_WORK)/bad/missing.log
	@echo "size-report-bad: every spoiled input failed the report"

# ============================================================================
# Pictures
# ============================================================================

PICTURE = $(PYTHON_EXE) $(PROJECT_DIR)/flow/lib/picture.py

.PHONY: turbo_engine-picture lerma_fec-picture

turbo_engine-picture: turbo_engine-place
	$(PICTURE) $(ENGINE_RESULTS)/3_place.odb $(FLOW_BUILD)/turbo_engine/turbo_engine_placed.png

lerma_fec-picture: lerma_fec-place
	$(PICTURE) $(TOP_RESULTS)/3_place.odb $(FLOW_BUILD)/lerma_fec/lerma_fec_placed.png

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

# ============================================================================
# Sign-off of both levels
# ============================================================================

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8
SIGNOFF_OUT    = $(PROJECT_DIR)/build/signoff
# Sign-off runs that go beside a top stage (10 threads) take four cores
SIGNOFF_SIDE_CORES = 4
# The whole sign-off runs apply the release bars (signoff run --release):
# nothing may stand on the pending list, and an extra bench would not count.
# SIGNOFF_BARS= (empty) gives the working bars, under which a pending item
# is printed as open.
SIGNOFF_BARS ?= --release

.PHONY: signoff signoff-frozen signoff-partitions turbo_engine-signoff lerma_fec-signoff

# Both designs at both levels, from RTL to GDS, then every sign-off run and
# own check. The partition is built first. Its sign-off, its ECO and the
# ECO's sign-off then run beside the top's stages, which take the top to its
# final database (frozen_fix); the top's two sign-off runs (frozen and with the ECO
# partition) read the partition's reports, so they come next, side by side;
# then the antenna check of the four GDS files, and the own scan,
# flat-timing and four-state checks of both designs, which read the sign-off
# runs' netlists and parasitics. A miss in one does not stop the
# others (make -k), and any miss fails the target.
signoff:
	status=0; \
	$(MAKE) --no-print-directory turbo_engine-abstract || exit 1; \
	$(MAKE) --no-print-directory -k -j2 lerma_fec-frozen signoff-partitions || status=1; \
	$(MAKE) --no-print-directory -k -j2 SIGNOFF_CORES=7 lerma_fec-signoff lerma_fec-eco-signoff || status=1; \
	$(MAKE) --no-print-directory -k -j3 antenna antenna-eco || status=1; \
	for check in scan-shift flat-timing xcheck-final flat-timing-eco xcheck-final-eco scan-shift-eco; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	echo "make signoff: $$( [ $$status = 0 ] && echo all runs and checks passed || echo a run or check failed)"; \
	exit $$status

signoff-partitions: turbo_engine-abstract
	status=0; \
	$(MAKE) --no-print-directory SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) turbo_engine-signoff || status=1; \
	$(MAKE) --no-print-directory SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) turbo_engine-eco-signoff || status=1; \
	exit $$status

# The frozen design alone: the partition's run first, since the top's reads
# its report
signoff-frozen: turbo_engine-abstract lerma_fec-frozen
	status=0; \
	$(MAKE) --no-print-directory turbo_engine-signoff || status=1; \
	$(MAKE) --no-print-directory lerma_fec-signoff || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory xcheck-final || status=1; \
	exit $$status

turbo_engine-signoff: turbo_engine-abstract
	cd $(PROJECT_DIR) && $(SIGNOFF) run $(SIGNOFF_BARS) $(ENGINE_SIGNOFF) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/turbo_engine-$(FLOW_VARIANT)

lerma_fec-signoff: lerma_fec-frozen turbo_engine-abstract discards-bench
	cd $(PROJECT_DIR) && $(SIGNOFF) run $(SIGNOFF_BARS) $(TOP_SIGNOFF) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/lerma_fec-$(FLOW_VARIANT)

# The extrinsic-scaling ECO: the partition's variant "eco", and the frozen top
# with the ECO partition (signoff/lerma_fec-eco.toml), which reads the
# partition's ECO report
.PHONY: signoff-eco turbo_engine-eco-signoff lerma_fec-eco-signoff
signoff-eco:
	status=0; \
	$(MAKE) --no-print-directory turbo_engine-eco-signoff || status=1; \
	$(MAKE) --no-print-directory lerma_fec-eco-signoff || status=1; \
	$(MAKE) --no-print-directory flat-timing-eco || status=1; \
	$(MAKE) --no-print-directory xcheck-final-eco || status=1; \
	$(MAKE) --no-print-directory scan-shift-eco || status=1; \
	exit $$status

turbo_engine-eco-signoff: turbo_engine-eco
	cd $(PROJECT_DIR) && $(SIGNOFF) run $(SIGNOFF_BARS) $(ENGINE_SIGNOFF) -D variant=eco -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/turbo_engine-eco

lerma_fec-eco-signoff: lerma_fec-scale discards-bench
	cd $(PROJECT_DIR) && $(SIGNOFF) run $(SIGNOFF_BARS) $(TOP_SIGNOFF) -D variant=eco -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/lerma_fec-eco

# ============================================================================
# Hand-off views
# ============================================================================

HANDOFF = $(PROJECT_DIR)/build/handoff

TOP_CORNER_LIBS_slow = $(ENGINE_CORNER_LIBS_slow) $(SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(ENGINE_VIEWS)/turbo_engine_slow.lib
TOP_CORNER_LIBS_fast = $(ENGINE_CORNER_LIBS_fast) $(SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
	$(ENGINE_VIEWS)/turbo_engine_fast.lib
TOP_CORNER_LIBS_typ  = $(ENGINE_CORNER_LIBS_typ) $(SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(ENGINE_VIEWS)/turbo_engine_typ.lib

# The top with the ECO partition's views
SCALE_LIBS_slow = $(ENGINE_CORNER_LIBS_slow) $(SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(SCALE_RESULTS)/turbo_engine_slow.lib
SCALE_LIBS_fast = $(ENGINE_CORNER_LIBS_fast) $(SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SCALE_RESULTS)/turbo_engine_fast.lib

.PHONY: handoff handoff-frozen handoff-eco turbo_engine-handoff lerma_fec-abstract lerma_fec-handoff \
        turbo_engine-eco-handoff lerma_fec-scale lerma_fec-scale-abstract lerma_fec-eco-handoff

# The frozen design in build/handoff/frozen, the extrinsic-scaling ECO in
# build/handoff/eco and the low-power design in build/handoff/lowpower
# (flow/lowpower.mk), each with a folder per level
handoff: handoff-frozen handoff-eco handoff-lowpower
handoff-frozen: turbo_engine-handoff lerma_fec-handoff
handoff-eco: turbo_engine-eco-handoff lerma_fec-eco-handoff

# Database, GDS, LEF, Liberty per corner, netlist, SPEF and one SDC per mode
# of a level: $(1) level, $(2) results folder, $(3) design (frozen, eco or
# lowpower), $(4) and $(5) the slow and fast corners' Liberty files
handoff_copy = rm -rf $(HANDOFF)/$(3)/$(1) && mkdir -p $(HANDOFF)/$(3)/$(1) && \
	cp $(2)/6_final.odb $(HANDOFF)/$(3)/$(1)/$(1).odb && \
	cp $(2)/6_final.gds $(HANDOFF)/$(3)/$(1)/$(1).gds && cp $(2)/6_final.v $(HANDOFF)/$(3)/$(1)/$(1).v && \
	cp $(2)/6_final.spef $(HANDOFF)/$(3)/$(1)/$(1).spef && \
	cp $(2)/$(1).lef $(2)/$(1)_slow.lib $(2)/$(1)_fast.lib $(2)/$(1)_typ.lib $(HANDOFF)/$(3)/$(1)/ && \
	$(call handoff_sdc,$(1),$(2),$(3),$(4),$(5))

# The project's SDC derives its port delays from the built tree and picks
# its mode from the environment, so each mode is written out on the final
# database with every value resolved (flow/lib/handoff_sdc.tcl): the fast
# corner's mean clock arrival in one session, then the SDC in a second one.
handoff_sdc = cd $(PROJECT_DIR) && for mode in func shift; do \
	  out=$(HANDOFF)/$(3)/$(1)/$(1)_$$mode.sdc; \
	  HANDOFF_STEP=means HANDOFF_LIBS='$(5)' HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef \
	    HANDOFF_SDC=constraints/$(1).sdc HANDOFF_MODE=$$mode HANDOFF_DESIGN=$(3) HANDOFF_OUT=$$out.means \
	    openroad -exit -no_init -threads $(FLOW_CORES) flow/lib/handoff_sdc.tcl > $$out.log 2>&1 \
	    || { tail $$out.log; exit 1; }; \
	  HANDOFF_STEP=write HANDOFF_FAST_MEANS=$$out.means HANDOFF_LIBS='$(4)' HANDOFF_ODB=$(2)/6_final.odb \
	    HANDOFF_SPEF=$(2)/6_final.spef HANDOFF_SDC=constraints/$(1).sdc HANDOFF_MODE=$$mode HANDOFF_DESIGN=$(3) \
	    HANDOFF_OUT=$$out openroad -exit -no_init -threads $(FLOW_CORES) flow/lib/handoff_sdc.tcl >> $$out.log 2>&1 \
	    || { tail $$out.log; exit 1; }; \
	  grep -h "^handoff sdc" $$out.log; rm -f $$out.means $$out.log; \
	done

# The partition's budgets are its context in each mode, the partition's own
# SDC with the port delays resolved, kept under a name of their own beside
# the top's views
handoff_budgets = mkdir -p $(HANDOFF)/$(1)/lerma_fec && for mode in func shift; do \
	  cp $(HANDOFF)/$(1)/turbo_engine/turbo_engine_$$mode.sdc $(HANDOFF)/$(1)/lerma_fec/turbo_engine_budgets_$$mode.sdc; \
	done

turbo_engine-handoff: turbo_engine-abstract
	$(call handoff_copy,turbo_engine,$(ENGINE_VIEWS),frozen,$(ENGINE_CORNER_LIBS_slow),$(ENGINE_CORNER_LIBS_fast))

# The top's own views, one corner a session, as for the partition, with the
# partition views of $(1) (a results folder) and written to $(2)
top_abstract = for corner in slow fast typ; do \
	  lef=0; [ $$corner = slow ] && lef=1; \
	  case $$corner in slow) libs='$(ENGINE_CORNER_LIBS_slow) $(SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib $(1)/turbo_engine_slow.lib';; \
	    fast) libs='$(ENGINE_CORNER_LIBS_fast) $(SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib $(1)/turbo_engine_fast.lib';; \
	    *) libs='$(ENGINE_CORNER_LIBS_typ) $(SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib $(1)/turbo_engine_typ.lib';; esac; \
	  cd $(PROJECT_DIR) && ABSTRACT_ODB=$(2)/6_final.odb ABSTRACT_SPEF=$(2)/6_final.spef \
	    ABSTRACT_SDC=constraints/lerma_fec.sdc \
	    ABSTRACT_CORNER=$$corner ABSTRACT_LIBS="$$libs" ABSTRACT_OUT=$(2) ABSTRACT_LEF=$$lef \
	    openroad -exit -no_init -threads $(ORFS_CORES) flow/lib/abstract.tcl \
	    > $(2)/abstract_$$corner.log 2>&1 || { tail $(2)/abstract_$$corner.log; exit 1; }; \
	done

lerma_fec-abstract: lerma_fec-frozen
	$(call top_abstract,$(ENGINE_VIEWS),$(TOP_FROZEN))

lerma_fec-handoff: lerma_fec-abstract turbo_engine-handoff
	$(call handoff_copy,lerma_fec,$(TOP_FROZEN),frozen,$(TOP_CORNER_LIBS_slow),$(TOP_CORNER_LIBS_fast))
	$(call handoff_budgets,frozen)

turbo_engine-eco-handoff: turbo_engine-eco
	$(call handoff_copy,turbo_engine,$(SCALE_RESULTS),eco,$(ENGINE_CORNER_LIBS_slow),$(ENGINE_CORNER_LIBS_fast))

# The top with the ECO partition: the frozen top's database, netlist, SPEF
# and SDC unchanged (the ECO keeps the partition's LEF), its GDS merged again
# with the ECO partition's, and its timing views written again with the ECO
# partition's Liberty. The variant "scale" holds them.
TOP_SCALE_VARIANT = scale
TOP_SCALE_RESULTS = $(FLOW_BUILD)/lerma_fec/results/ihp-sg13g2/lerma_fec/$(TOP_SCALE_VARIANT)

lerma_fec-scale: lerma_fec-frozen turbo_engine-eco
	rm -rf $(TOP_SCALE_RESULTS) && mkdir -p $(TOP_SCALE_RESULTS) $(FLOW_BUILD)/lerma_fec/logs/ihp-sg13g2/lerma_fec/$(TOP_SCALE_VARIANT)
	for view in odb def v spef sdc; do cp $(TOP_FROZEN)/6_final.$$view $(TOP_SCALE_RESULTS)/; done
	$(call orfs_make,lerma_fec) FLOW_VARIANT=$(TOP_SCALE_VARIANT) ENGINE=$(SCALE_RESULTS) do-gds \
	  > $(TOP_SCALE_RESULTS)/gds.log 2>&1 || { tail -20 $(TOP_SCALE_RESULTS)/gds.log; exit 1; }
	@grep -c turbo_engine $(TOP_SCALE_RESULTS)/gds.log >/dev/null; ls -l $(TOP_SCALE_RESULTS)/6_final.gds

lerma_fec-scale-abstract: lerma_fec-scale
	$(call top_abstract,$(SCALE_RESULTS),$(TOP_SCALE_RESULTS))

lerma_fec-eco-handoff: lerma_fec-scale-abstract turbo_engine-eco-handoff
	$(call handoff_copy,lerma_fec,$(TOP_SCALE_RESULTS),eco,$(SCALE_LIBS_slow),$(SCALE_LIBS_fast))
	$(call handoff_budgets,eco)

# ============================================================================
# Clock targets and routed reports
# ============================================================================

.PHONY: lerma_fec-clock-target turbo_engine-picture-routed lerma_fec-picture-routed lerma_fec-clock-groups

# Clock arrival of the top's registers behind a clock gate and of the others,
# on the layout and slow-corner parasitics of the top's sign-off run
GROUPS_RUN ?= $(PROJECT_DIR)/build/signoff/lerma_fec-base
lerma_fec-clock-groups:
	cd $(PROJECT_DIR) && GROUPS_ODB=$(GROUPS_RUN)/layout/final.odb GROUPS_SPEF=$(GROUPS_RUN)/parasitics/slow_1p08V_125C.spef \
	  GROUPS_LIBS='$(TOP_SLOW_LIBS)' GROUPS_SDC=constraints/lerma_fec.sdc GROUPS_MODE=func \
	  GROUPS_OUT=$(FLOW_BUILD)/lerma_fec/clock_groups.rpt \
	  openroad -exit -no_init -threads 2 $(PROJECT_DIR)/flow/lib/clock_groups.tcl > $(FLOW_BUILD)/lerma_fec/clock_groups.log 2>&1
	@grep -q '^group' $(FLOW_BUILD)/lerma_fec/clock_groups.rpt || { echo "clock groups: no register arrival found"; exit 1; }
	cat $(FLOW_BUILD)/lerma_fec/clock_groups.rpt

lerma_fec-clock-target:
	cd $(PROJECT_DIR) && TARGET_ODB=$(TOP_RESULTS)/4_cts.odb TARGET_SDC=constraints/lerma_fec.sdc \
	  TARGET_LIBS='$(TOP_SLOW_LIBS)' TARGET_MACRO=turbo_engine TARGET_MACRO_LIB=$(ENGINE_VIEWS)/turbo_engine_slow.lib \
	  openroad -exit -no_init -threads $(FLOW_CORES) flow/lib/clock_target.tcl \
	  > $(FLOW_BUILD)/lerma_fec/clock_target.rpt 2>&1; tail -8 $(FLOW_BUILD)/lerma_fec/clock_target.rpt

# The routed pictures are committed in runs/, the small one for the README.
turbo_engine-picture-routed: turbo_engine-eco-hold
	$(PICTURE) $(ENGINE_VIEWS)/6_final.odb $(PROJECT_DIR)/runs/turbo_engine_routed.png 1600

lerma_fec-picture-routed: lerma_fec-frozen
	$(PICTURE) $(TOP_FROZEN)/6_final.odb $(PROJECT_DIR)/runs/lerma_fec_routed.png 1600
	$(PICTURE) $(TOP_FROZEN)/6_final.odb $(PROJECT_DIR)/runs/lerma_fec_small.png 500

# ============================================================================
# Routed timing, func mode, each corner in a session of its own
# ============================================================================

.PHONY: turbo_engine-report-routed lerma_fec-report-routed

report_routed = cd $(PROJECT_DIR) && for corner in slow fast; do \
	  case $$corner in slow) libs='$(3)';; *) libs='$(4)';; esac; \
	  SDC_MODE=func REPORT_ODB=$(2)/6_final.odb REPORT_SPEF=$(2)/6_final.spef REPORT_SDC=constraints/$(1).sdc \
	  REPORT_LIBS="$$libs" REPORT_CORNER=$$corner openroad -exit -no_init -threads $(REPORT_CORES) flow/lib/report_routed.tcl \
	  > $(FLOW_BUILD)/$(1)/routed_timing_$$corner.rpt 2>&1; \
	  echo "$$corner:"; grep -E '^(tns|wns|worst|hold tns)' $(FLOW_BUILD)/$(1)/routed_timing_$$corner.rpt; done

REPORT_CORES ?= 2

turbo_engine-report-routed: turbo_engine-final
	$(call report_routed,turbo_engine,$(ENGINE_VIEWS),$(ENGINE_CORNER_LIBS_slow),$(ENGINE_CORNER_LIBS_fast))

lerma_fec-report-routed: lerma_fec-final
	$(call report_routed,lerma_fec,$(TOP_RESULTS),$(TOP_CORNER_LIBS_slow),$(TOP_CORNER_LIBS_fast))

# ============================================================================
# Hold ECO on the routed partition
# ============================================================================

# The partition's last stage repairs hold on the routed database, extracted as
# sign-off extracts it, and writes the result as a variant of its own. Its
# 6_final views are the partition's signed-off and hand-off views.
ECO_VARIANT = eco_hold
ECO_RESULTS = $(ENGINE_VIEWS)
ECO_WORK    = $(FLOW_BUILD)/turbo_engine/eco_hold
ECO_CPUS   ?= 0-5
ECO_RC_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ECO_CUT_OHMS = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2

.PHONY: turbo_engine-eco-hold turbo_engine-eco-hold-report

turbo_engine-eco-hold: turbo_engine-final
	@stamps=$(FLOW_BUILD)/turbo_engine/stamps/$(FLOW_VARIANT); \
	key=$$(cat $$stamps/final $(PROJECT_DIR)/flow/turbo_engine/eco_hold.tcl $(PROJECT_DIR)/constraints/turbo_engine.sdc | sha256sum | cut -c1-16); \
	if [ "$$(cat $$stamps/eco_hold 2>/dev/null)" = "$$key" ]; then echo "turbo_engine eco_hold: up to date"; exit 0; fi; \
	rm -f $$stamps/eco_hold; rm -rf $(ECO_RESULTS) $(ECO_WORK); \
	mkdir -p $(ECO_RESULTS) $(ECO_WORK) $(FLOW_BUILD)/turbo_engine/logs/ihp-sg13g2/turbo_engine/$(ECO_VARIANT); \
	cd $(PROJECT_DIR) && SIGNOFF_MODE=func FLOW_HOME=$(FLOW_HOME) \
	  ECO_ODB=$(ENGINE_RESULTS)/6_final.odb ECO_SDC=constraints/turbo_engine.sdc \
	  ECO_LIBS_SLOW='$(ENGINE_CORNER_LIBS_slow)' ECO_LIBS_FAST='$(ENGINE_CORNER_LIBS_fast)' \
	  ECO_RC_RULES=$(ECO_RC_RULES) ECO_CUT_OHMS='$(ECO_CUT_OHMS)' \
	  ECO_HOLD_MARGIN=0.1 ECO_DONT_USE='sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2' \
	  ECO_FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  ECO_OUT=$(ECO_WORK) ECO_RESULTS=$(ECO_RESULTS) \
	  taskset -c $(ECO_CPUS) openroad -exit -no_init -threads $(ORFS_CORES) flow/turbo_engine/eco_hold.tcl \
	  > $(ECO_WORK)/eco_hold.log 2>&1 || { tail -20 $(ECO_WORK)/eco_hold.log; exit 1; }; \
	if [ -f $(ECO_RESULTS)/6_1_fill.odb ]; then \
	  cp $(ENGINE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	  cp $(ENGINE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc; \
	  env -u MAKEFLAGS -u MAKELEVEL taskset -c $(ECO_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(PROJECT_DIR)/flow/turbo_engine/config.mk WORK_HOME=$(FLOW_BUILD)/turbo_engine \
	    NUM_CORES=$(ORFS_CORES) FLOW_VARIANT=$(ECO_VARIANT) SKIP_REPORT_METRICS=1 do-6_report do-gds \
	    > $(ECO_WORK)/finish.log 2>&1 || { tail -20 $(ECO_WORK)/finish.log; exit 1; }; \
	else \
	  for view in odb def v spef sdc gds; do cp $(ENGINE_RESULTS)/6_final.$$view $(ECO_RESULTS)/; done; \
	fi; \
	echo $$key > $$stamps/eco_hold; grep -E '^(before|after)|hold repair added|wires removed' $(ECO_WORK)/eco_hold.log

# Timing of the ECO database, one corner a session
# Extraction follows sign-off's, with the kit's via resistances set on the
# cut layers, which the technology LEF leaves out.
ECO_REPORT_ODB ?= $(ECO_RESULTS)/6_final.odb

turbo_engine-eco-hold-report:
	cd $(PROJECT_DIR) && for corner in slow fast; do \
	  case $$corner in slow) libs='$(ENGINE_CORNER_LIBS_slow)'; cpus=0-2;; *) libs='$(ENGINE_CORNER_LIBS_fast)'; cpus=3-5;; esac; \
	  SIGNOFF_MODE=func ECO_CORNER=$$corner ECO_LIBS="$$libs" ECO_ODB=$(ECO_REPORT_ODB) \
	  ECO_RC_RULES=$(ECO_RC_RULES) ECO_CUT_OHMS='$(ECO_CUT_OHMS)' ECO_WRITE_SPEF=$(ECO_WORK)/$$corner.spef \
	  ECO_SDC=constraints/turbo_engine.sdc \
	  taskset -c $$cpus openroad -exit -no_init -threads 3 flow/turbo_engine/eco_hold.tcl \
	  > $(ECO_WORK)/timing_$$corner.rpt 2>&1 & \
	done; wait; for corner in slow fast; do \
	  echo "$$corner:"; grep -E '^(corner|wns|worst|setup end|hold end|hold tns)' $(ECO_WORK)/timing_$$corner.rpt; done

# ============================================================================
# ECO on the routed top
# ============================================================================

# The last repair of limits, setup, hold and antennas, on the routed top
# extracted as sign-off extracts it. The stage writes a variant of its own,
# whose 6_final views go to sign-off and hand-off.
TOP_ECO_VARIANT = eco
TOP_ECO_RESULTS = $(FLOW_BUILD)/lerma_fec/results/ihp-sg13g2/lerma_fec/$(TOP_ECO_VARIANT)
TOP_ECO_WORK    = $(FLOW_BUILD)/lerma_fec/eco

.PHONY: lerma_fec-eco

lerma_fec-eco: lerma_fec-final
	@stamps=$(FLOW_BUILD)/lerma_fec/stamps/$(FLOW_VARIANT); \
	key=$$(cat $$stamps/final $(addprefix $(PROJECT_DIR)/flow/,lerma_fec/eco.tcl lerma_fec/eco_finish.tcl lerma_fec/eco_route.tcl lib/antenna_diodes.tcl lib/signoff_rc.tcl \
	  lib/routing_layers.tcl lib/route_layers.tcl) \
	  $(PROJECT_DIR)/constraints/lerma_fec.sdc | sha256sum | cut -c1-16); \
	if [ "$$(cat $$stamps/eco 2>/dev/null)" = "$$key" ]; then echo "lerma_fec eco: up to date"; exit 0; fi; \
	rm -f $$stamps/eco; rm -rf $(TOP_ECO_RESULTS) $(TOP_ECO_WORK); \
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_WORK) $(FLOW_BUILD)/lerma_fec/logs/ihp-sg13g2/lerma_fec/$(TOP_ECO_VARIANT); \
	cd $(PROJECT_DIR) && export SIGNOFF_MODE=func FLOW_HOME=$(FLOW_HOME) \
	  ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_SDC=constraints/lerma_fec.sdc \
	  ECO_LIBS_SLOW='$(TOP_CORNER_LIBS_slow)' ECO_LIBS_FAST='$(TOP_CORNER_LIBS_fast)' \
	  ECO_RC_RULES=$(ECO_RC_RULES) ECO_CUT_OHMS='$(ECO_CUT_OHMS)' \
	  ECO_HOLD_MARGIN=0.1 ECO_DONT_USE='sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2' \
	  ECO_FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  ECO_OUT=$(TOP_ECO_WORK) ECO_RESULTS=$(TOP_ECO_RESULTS); \
	openroad -exit -no_init -threads $(ORFS_CORES) flow/lerma_fec/eco.tcl \
	  > $(TOP_ECO_WORK)/eco.log 2>&1 || { tail -20 $(TOP_ECO_WORK)/eco.log; exit 1; }; \
	round=1; while [ -f $(TOP_ECO_WORK)/antenna_route.odb ]; do \
	  ECO_ANTENNA_ROUND=$$round openroad -exit -no_init -threads $(ORFS_CORES) flow/lerma_fec/eco_route.tcl \
	    > $(TOP_ECO_WORK)/eco_route_$$round.log 2>&1 || { tail -20 $(TOP_ECO_WORK)/eco_route_$$round.log; exit 1; }; \
	  round=$$((round + 1)); \
	done; test -f $(TOP_ECO_RESULTS)/6_1_fill.odb; \
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc; \
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc; \
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT_DIR)/flow/lerma_fec/config.mk WORK_HOME=$(FLOW_BUILD)/lerma_fec \
	  NUM_CORES=$(ORFS_CORES) FLOW_VARIANT=$(TOP_ECO_VARIANT) SKIP_REPORT_METRICS=1 do-6_report do-gds \
	  > $(TOP_ECO_WORK)/finish.log 2>&1 || { tail -20 $(TOP_ECO_WORK)/finish.log; exit 1; }; \
	echo $$key > $$stamps/eco; grep -hE '^(before|repaired|antenna violations|diodes added|wires removed|ECO: antenna)' $(TOP_ECO_WORK)/eco*.log

# The second timing and limits round on the routed top, on the first
# round's database: repair with a margin for the route, judged on the
# incremental global route's estimate of the changed nets (eco2.tcl). Its
# sessions run at 10 threads.
TOP_ECO2_VARIANT = eco2
TOP_ECO2_RESULTS = $(FLOW_BUILD)/lerma_fec/results/ihp-sg13g2/lerma_fec/$(TOP_ECO2_VARIANT)
TOP_ECO2_WORK    = $(FLOW_BUILD)/lerma_fec/eco2
TOP_ECO2_CORES   = 10

.PHONY: lerma_fec-eco2

lerma_fec-eco2: lerma_fec-eco
	@stamps=$(FLOW_BUILD)/lerma_fec/stamps/$(FLOW_VARIANT); \
	key=$$(cat $$stamps/eco $(addprefix $(PROJECT_DIR)/flow/,lerma_fec/eco2.tcl lerma_fec/eco_finish.tcl lerma_fec/eco_route.tcl lib/antenna_diodes.tcl lib/signoff_rc.tcl \
	  lib/eco_parasitics.tcl lib/routing_layers.tcl lib/route_layers.tcl) \
	  $(PROJECT_DIR)/constraints/lerma_fec.sdc | sha256sum | cut -c1-16); \
	if [ "$$(cat $$stamps/eco2 2>/dev/null)" = "$$key" ]; then echo "lerma_fec eco2: up to date"; exit 0; fi; \
	rm -f $$stamps/eco2; rm -rf $(TOP_ECO2_RESULTS) $(TOP_ECO2_WORK); \
	mkdir -p $(TOP_ECO2_RESULTS) $(TOP_ECO2_WORK) $(FLOW_BUILD)/lerma_fec/logs/ihp-sg13g2/lerma_fec/$(TOP_ECO2_VARIANT); \
	cd $(PROJECT_DIR) && export SIGNOFF_MODE=func FLOW_HOME=$(FLOW_HOME) \
	  ECO_ODB=$(TOP_ECO_RESULTS)/6_final.odb ECO_SDC=constraints/lerma_fec.sdc \
	  ECO_LIBS_SLOW='$(TOP_CORNER_LIBS_slow)' ECO_LIBS_FAST='$(TOP_CORNER_LIBS_fast)' \
	  ECO_RC_RULES=$(ECO_RC_RULES) ECO_CUT_OHMS='$(ECO_CUT_OHMS)' \
	  ECO_HOLD_MARGIN=0.1 ECO_DONT_USE='sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2' \
	  ECO_FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  ECO_OUT=$(TOP_ECO2_WORK) ECO_RESULTS=$(TOP_ECO2_RESULTS); \
	openroad -exit -no_init -threads $(TOP_ECO2_CORES) flow/lerma_fec/eco2.tcl \
	  > $(TOP_ECO2_WORK)/eco2.log 2>&1 || { tail -20 $(TOP_ECO2_WORK)/eco2.log; exit 1; }; \
	round=1; while [ -f $(TOP_ECO2_WORK)/antenna_route.odb ]; do \
	  ECO_ANTENNA_ROUND=$$round openroad -exit -no_init -threads $(TOP_ECO2_CORES) flow/lerma_fec/eco_route.tcl \
	    > $(TOP_ECO2_WORK)/eco_route_$$round.log 2>&1 || { tail -20 $(TOP_ECO2_WORK)/eco_route_$$round.log; exit 1; }; \
	  round=$$((round + 1)); \
	done; test -f $(TOP_ECO2_RESULTS)/6_1_fill.odb; \
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO2_RESULTS)/6_1_fill.sdc; \
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO2_RESULTS)/6_final.sdc; \
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT_DIR)/flow/lerma_fec/config.mk WORK_HOME=$(FLOW_BUILD)/lerma_fec \
	  NUM_CORES=$(TOP_ECO2_CORES) FLOW_VARIANT=$(TOP_ECO2_VARIANT) SKIP_REPORT_METRICS=1 do-6_report do-gds \
	  > $(TOP_ECO2_WORK)/finish.log 2>&1 || { tail -20 $(TOP_ECO2_WORK)/finish.log; exit 1; }; \
	echo $$key > $$stamps/eco2; grep -hE '^(before|re-read|design|setup|repaired|global route|ECO: [0-9]|ECO: .*(legalization|estimate)|antenna violations|ECO: antenna)' $(TOP_ECO2_WORK)/eco*.log

# The third round: buffers on the long wires over the slew limit, which
# repair_design leaves, and a setup repair with a wider margin for the
# reroute (eco3.tcl).
TOP_ECO3_VARIANT = eco3
TOP_ECO3_RESULTS = $(FLOW_BUILD)/lerma_fec/results/ihp-sg13g2/lerma_fec/$(TOP_ECO3_VARIANT)
TOP_ECO3_WORK    = $(FLOW_BUILD)/lerma_fec/eco3
TOP_ECO3_CORES   = 10

.PHONY: lerma_fec-eco3

lerma_fec-eco3: lerma_fec-eco2
	@stamps=$(FLOW_BUILD)/lerma_fec/stamps/$(FLOW_VARIANT); \
	key=$$(cat $$stamps/eco2 $(addprefix $(PROJECT_DIR)/flow/,lerma_fec/eco3.tcl lerma_fec/eco_finish.tcl lerma_fec/eco_route.tcl lib/antenna_diodes.tcl lib/signoff_rc.tcl \
	  lib/eco_parasitics.tcl lib/routing_layers.tcl lib/route_layers.tcl) \
	  $(PROJECT_DIR)/constraints/lerma_fec.sdc | sha256sum | cut -c1-16); \
	if [ "$$(cat $$stamps/eco3 2>/dev/null)" = "$$key" ]; then echo "lerma_fec eco3: up to date"; exit 0; fi; \
	rm -f $$stamps/eco3; rm -rf $(TOP_ECO3_RESULTS) $(TOP_ECO3_WORK); \
	mkdir -p $(TOP_ECO3_RESULTS) $(TOP_ECO3_WORK) $(FLOW_BUILD)/lerma_fec/logs/ihp-sg13g2/lerma_fec/$(TOP_ECO3_VARIANT); \
	cd $(PROJECT_DIR) && export SIGNOFF_MODE=func FLOW_HOME=$(FLOW_HOME) \
	  ECO_ODB=$(TOP_ECO2_RESULTS)/6_final.odb ECO_SDC=constraints/lerma_fec.sdc \
	  ECO_LIBS_SLOW='$(TOP_CORNER_LIBS_slow)' ECO_LIBS_FAST='$(TOP_CORNER_LIBS_fast)' \
	  ECO_RC_RULES=$(ECO_RC_RULES) ECO_CUT_OHMS='$(ECO_CUT_OHMS)' \
	  ECO_HOLD_MARGIN=0.1 ECO_DONT_USE='sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2' \
	  ECO_FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  ECO_OUT=$(TOP_ECO3_WORK) ECO_RESULTS=$(TOP_ECO3_RESULTS); \
	openroad -exit -no_init -threads $(TOP_ECO3_CORES) flow/lerma_fec/eco3.tcl \
	  > $(TOP_ECO3_WORK)/eco3.log 2>&1 || { tail -20 $(TOP_ECO3_WORK)/eco3.log; exit 1; }; \
	round=1; while [ -f $(TOP_ECO3_WORK)/antenna_route.odb ]; do \
	  ECO_ANTENNA_ROUND=$$round openroad -exit -no_init -threads $(TOP_ECO3_CORES) flow/lerma_fec/eco_route.tcl \
	    > $(TOP_ECO3_WORK)/eco_route_$$round.log 2>&1 || { tail -20 $(TOP_ECO3_WORK)/eco_route_$$round.log; exit 1; }; \
	  round=$$((round + 1)); \
	done; test -f $(TOP_ECO3_RESULTS)/6_1_fill.odb; \
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO3_RESULTS)/6_1_fill.sdc; \
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO3_RESULTS)/6_final.sdc; \
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT_DIR)/flow/lerma_fec/config.mk WORK_HOME=$(FLOW_BUILD)/lerma_fec \
	  NUM_CORES=$(TOP_ECO3_CORES) FLOW_VARIANT=$(TOP_ECO3_VARIANT) SKIP_REPORT_METRICS=1 do-6_report do-gds \
	  > $(TOP_ECO3_WORK)/finish.log 2>&1 || { tail -20 $(TOP_ECO3_WORK)/finish.log; exit 1; }; \
	echo $$key > $$stamps/eco3; grep -hE '^(before|repaired|global route|ECO: [0-9]|ECO: .*estimate|antenna violations|ECO: antenna)' $(TOP_ECO3_WORK)/eco*.log

# The fourth round: SRAM outputs buffered on the third round's wires, its
# other steps again, and a whole reroute with its post-route diodes routed
# in the same session (eco4.tcl). Its variant is the top's final database.
TOP_ECO4_VARIANT = eco4
TOP_ECO4_RESULTS = $(FLOW_BUILD)/lerma_fec/results/ihp-sg13g2/lerma_fec/$(TOP_ECO4_VARIANT)
TOP_ECO4_WORK    = $(FLOW_BUILD)/lerma_fec/eco4
TOP_ECO4_CORES   = 10

.PHONY: lerma_fec-eco4

lerma_fec-eco4: lerma_fec-eco3
	@stamps=$(FLOW_BUILD)/lerma_fec/stamps/$(FLOW_VARIANT); \
	key=$$(cat $$stamps/eco3 $(addprefix $(PROJECT_DIR)/flow/,lerma_fec/eco4.tcl lerma_fec/eco_finish.tcl lerma_fec/eco_route.tcl lib/antenna_diodes.tcl lib/signoff_rc.tcl \
	  lib/eco_parasitics.tcl lib/routing_layers.tcl lib/route_layers.tcl) \
	  $(PROJECT_DIR)/constraints/lerma_fec.sdc | sha256sum | cut -c1-16); \
	if [ "$$(cat $$stamps/eco4 2>/dev/null)" = "$$key" ]; then echo "lerma_fec eco4: up to date"; exit 0; fi; \
	rm -f $$stamps/eco4; rm -rf $(TOP_ECO4_RESULTS) $(TOP_ECO4_WORK); \
	mkdir -p $(TOP_ECO4_RESULTS) $(TOP_ECO4_WORK) $(FLOW_BUILD)/lerma_fec/logs/ihp-sg13g2/lerma_fec/$(TOP_ECO4_VARIANT); \
	cd $(PROJECT_DIR) && export SIGNOFF_MODE=func FLOW_HOME=$(FLOW_HOME) \
	  ECO_ODB=$(TOP_ECO3_RESULTS)/6_final.odb ECO_SDC=constraints/lerma_fec.sdc \
	  ECO_LIBS_SLOW='$(TOP_CORNER_LIBS_slow)' ECO_LIBS_FAST='$(TOP_CORNER_LIBS_fast)' \
	  ECO_RC_RULES=$(ECO_RC_RULES) ECO_CUT_OHMS='$(ECO_CUT_OHMS)' \
	  ECO_HOLD_MARGIN=0.1 ECO_DONT_USE='sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2' \
	  ECO_FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  ECO_OUT=$(TOP_ECO4_WORK) ECO_RESULTS=$(TOP_ECO4_RESULTS); \
	openroad -exit -no_init -threads $(TOP_ECO4_CORES) flow/lerma_fec/eco4.tcl \
	  > $(TOP_ECO4_WORK)/eco4.log 2>&1 || { tail -20 $(TOP_ECO4_WORK)/eco4.log; exit 1; }; \
	round=1; while [ -f $(TOP_ECO4_WORK)/antenna_route.odb ]; do \
	  ECO_ANTENNA_ROUND=$$round openroad -exit -no_init -threads $(TOP_ECO4_CORES) flow/lerma_fec/eco_route.tcl \
	    > $(TOP_ECO4_WORK)/eco_route_$$round.log 2>&1 || { tail -20 $(TOP_ECO4_WORK)/eco_route_$$round.log; exit 1; }; \
	  round=$$((round + 1)); \
	done; test -f $(TOP_ECO4_RESULTS)/6_1_fill.odb; \
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO4_RESULTS)/6_1_fill.sdc; \
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO4_RESULTS)/6_final.sdc; \
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT_DIR)/flow/lerma_fec/config.mk WORK_HOME=$(FLOW_BUILD)/lerma_fec \
	  NUM_CORES=$(TOP_ECO4_CORES) FLOW_VARIANT=$(TOP_ECO4_VARIANT) SKIP_REPORT_METRICS=1 do-6_report do-gds \
	  > $(TOP_ECO4_WORK)/finish.log 2>&1 || { tail -20 $(TOP_ECO4_WORK)/finish.log; exit 1; }; \
	echo $$key > $$stamps/eco4; grep -hE '^(before|repaired|global route|ECO: [0-9]|ECO: .*estimate|antenna violations|ECO: antenna)' $(TOP_ECO4_WORK)/eco*.log

# ============================================================================
# Extrinsic-scaling ECO on the frozen partition
# ============================================================================

# The ECO RTL (make eco-rtl) is synthesized with the partition's own
# settings into build/eco/turbo_engine, and the cells of its ext_scale
# module replace the frozen ones in the frozen routed database (the hold
# ECO's, which is read and never written). The result is the variant "eco",
# with its GDS, abstract and timing views, which sign-off reads as
# signoff/turbo_engine-eco.toml. The stage checks that the LEF equals the
# frozen one and that 95% of the frozen instances are unmoved, and reruns
# when the content of an input changes. It runs on four threads, pinned.
SCALE_VARIANT  = eco
SCALE_RESULTS  = $(FLOW_BUILD)/turbo_engine/results/ihp-sg13g2/turbo_engine/$(SCALE_VARIANT)
SCALE_WORK     = $(FLOW_BUILD)/turbo_engine/eco
SCALE_SYNTH    = $(PROJECT_DIR)/build/eco/turbo_engine
SCALE_STAMP    = $(FLOW_BUILD)/turbo_engine/stamps/$(SCALE_VARIANT)/scale
SCALE_THREADS := 4
SCALE_CPUS    ?= 0-3
SCALE_INPUTS   = $(addprefix $(PROJECT_DIR)/flow/turbo_engine/,eco_scale.sh eco_scale.tcl eco_lib.tcl eco_patch.py eco_timing.tcl \
                   config.mk synth.tcl) \
                 $(addprefix $(PROJECT_DIR)/flow/lib/,abstract.tcl routing_layers.tcl route_layers.tcl antenna_diodes.tcl) \
                 $(PROJECT_DIR)/constraints/turbo_engine.sdc $(PROJECT_DIR)/scripts/check_unmoved.py
# Settings of the ECO round; sign-off's RC: the kit's IHP_rcx rules, the via
# resistances of the technology LEF, capacitance x1.12 slow and x0.88 fast
SCALE_SETTINGS = SIGNOFF_MODE=func ECO_SDC=constraints/turbo_engine.sdc \
	ECO_RC_RULES=$(ECO_RC_RULES) ECO_CUT_OHMS='$(ECO_CUT_OHMS)' ECO_CAP_SCALE='slow 1.12 fast 0.88' \
	ECO_HOLD_MARGIN=0.1 ECO_SETUP_MARGIN=0.0 ECO_HOLD_FLOOR=0.0 ECO_ROUNDS=3 ECO_FILL_MARGIN=10 \
	ECO_DONT_USE='sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2' \
	ECO_FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5
SCALE_MIN_UNMOVED = 0.95

# Timing of a database at each corner and mode, a session each, two at a
# time on two threads: ODB, OUT folder, report prefix
scale_timing = cd $(PROJECT_DIR) && for mode in func shift; do \
	  for corner in slow fast; do \
	    case $$corner in slow) libs='$(ENGINE_CORNER_LIBS_slow)'; cpus=0-1;; *) libs='$(ENGINE_CORNER_LIBS_fast)'; cpus=2-3;; esac; \
	    $(SCALE_SETTINGS) SIGNOFF_MODE=$$mode ECO_CORNER=$$corner ECO_LIBS="$$libs" ECO_ODB=$(1) ECO_OUT=$(2) \
	    taskset -c $$cpus openroad -exit -no_init -threads 2 flow/turbo_engine/eco_timing.tcl \
	    > $(2)/$(3)_$${mode}_$$corner.rpt 2>&1 & \
	  done; wait; \
	done; for mode in func shift; do for corner in slow fast; do \
	  grep -E '^(setup wns|hold wns)' $(2)/$(3)_$${mode}_$$corner.rpt | sed 's/^/$(3) /'; done; done

.PHONY: turbo_engine-eco turbo_engine-eco-timing turbo_engine-eco-unmoved turbo_engine-eco-unmoved-bad

# The stage's key: the frozen partition's, the ECO RTL's, the inputs' content
# and the settings
scale_key = { cat $(FLOW_BUILD)/turbo_engine/stamps/base/abstract $(PROJECT_DIR)/build/eco/rtl.key $(SCALE_INPUTS); \
	  echo "$(SCALE_SETTINGS) $(SCALE_MIN_UNMOVED)"; } | sha256sum | cut -c1-16

.PHONY: turbo_engine-eco-key
turbo_engine-eco-key:
	@echo "key $$($(scale_key)), stamp $$(cat $(SCALE_STAMP) 2>/dev/null)"

turbo_engine-eco: turbo_engine-abstract eco-rtl
	@key=$$($(scale_key)); \
	if [ "$$(cat $(SCALE_STAMP) 2>/dev/null)" = "$$key" ]; then echo "turbo_engine eco: up to date ($$key)"; exit 0; fi; \
	set -e; start=$$(date +%s); \
	rm -f $(SCALE_STAMP); rm -rf $(SCALE_RESULTS) $(SCALE_WORK) $(SCALE_SYNTH); \
	mkdir -p $(dir $(SCALE_STAMP)) $(SCALE_RESULTS) $(SCALE_WORK) $(SCALE_SYNTH) \
	  $(FLOW_BUILD)/turbo_engine/logs/ihp-sg13g2/turbo_engine/$(SCALE_VARIANT); \
	echo "turbo_engine eco: synthesis of the ECO RTL"; \
	rtl=$$(ls $(PROJECT_DIR)/build/eco/rtl/engine/*.sv | sort; ls $(PROJECT_DIR)/build/eco/rtl/common/*.sv | sort); \
	rtl=$$(echo $$rtl); \
	env -u MAKEFLAGS -u MAKELEVEL taskset -c $(SCALE_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT_DIR)/flow/turbo_engine/config.mk WORK_HOME=$(SCALE_SYNTH)/orfs \
	  NUM_CORES=$(SCALE_THREADS) FLOW_VARIANT=$(SCALE_VARIANT) SKIP_REPORT_METRICS=1 ENGINE_RTL="$$rtl" synth \
	  > $(SCALE_WORK)/synth.log 2>&1 || { tail -20 $(SCALE_WORK)/synth.log; exit 1; }; \
	cp $(SCALE_SYNTH)/orfs/results/ihp-sg13g2/turbo_engine/$(SCALE_VARIANT)/1_2_yosys.v $(SCALE_SYNTH)/1_2_yosys.v; \
	if cmp -s $(SCALE_SYNTH)/1_2_yosys.v $(ENGINE_RESULTS)/1_2_yosys.v; then echo "the ECO netlist equals the frozen one"; exit 1; fi; \
	cp $(SCALE_SYNTH)/orfs/results/ihp-sg13g2/turbo_engine/$(SCALE_VARIANT)/1_2_yosys.sdc $(SCALE_SYNTH)/1_2_yosys.sdc; \
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/turbo_engine/eco_patch.py $(SCALE_SYNTH)/1_2_yosys.v $(SCALE_SYNTH)/patch.tcl; \
	echo "turbo_engine eco: patch, placement, repair and route on the frozen database"; \
	cd $(PROJECT_DIR) && $(SCALE_SETTINGS) FLOW_HOME=$(FLOW_HOME) \
	  ECO_ODB=$(ENGINE_VIEWS)/6_final.odb ECO_PATCH=$(SCALE_SYNTH)/patch.tcl \
	  ECO_LIBS_SLOW='$(ENGINE_CORNER_LIBS_slow)' ECO_LIBS_FAST='$(ENGINE_CORNER_LIBS_fast)' \
	  ECO_OUT=$(SCALE_WORK) ECO_RESULTS=$(SCALE_RESULTS) \
	  taskset -c $(SCALE_CPUS) flow/turbo_engine/eco_scale.sh $(SCALE_THREADS) \
	  > $(SCALE_WORK)/eco_scale.log 2>&1 || { tail -20 $(SCALE_WORK)/eco_scale.log; exit 1; }; \
	test -f $(SCALE_RESULTS)/6_1_fill.odb; \
	echo "turbo_engine eco: final report and GDS merge of the variant"; \
	cp $(ENGINE_VIEWS)/6_final.sdc $(SCALE_RESULTS)/6_1_fill.sdc; \
	cp $(ENGINE_VIEWS)/6_final.sdc $(SCALE_RESULTS)/6_final.sdc; \
	env -u MAKEFLAGS -u MAKELEVEL taskset -c $(SCALE_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT_DIR)/flow/turbo_engine/config.mk WORK_HOME=$(FLOW_BUILD)/turbo_engine \
	  NUM_CORES=$(SCALE_THREADS) FLOW_VARIANT=$(SCALE_VARIANT) SKIP_REPORT_METRICS=1 do-6_report do-gds \
	  > $(SCALE_WORK)/finish.log 2>&1 || { tail -20 $(SCALE_WORK)/finish.log; exit 1; }; \
	echo "turbo_engine eco: abstract and timing views, a corner a session"; \
	for corner in slow fast typ; do \
	  lef=0; [ $$corner = slow ] && lef=1; \
	  case $$corner in slow) libs='$(ENGINE_CORNER_LIBS_slow)';; fast) libs='$(ENGINE_CORNER_LIBS_fast)';; \
	    *) libs='$(ENGINE_CORNER_LIBS_typ)';; esac; \
	  cd $(PROJECT_DIR) && ABSTRACT_ODB=$(SCALE_RESULTS)/6_final.odb ABSTRACT_SPEF=$(SCALE_RESULTS)/6_final.spef \
	    ABSTRACT_SDC=constraints/turbo_engine.sdc ABSTRACT_OPEN_LAYERS=TopMetal1 \
	    ABSTRACT_CORNER=$$corner ABSTRACT_LIBS="$$libs" ABSTRACT_OUT=$(SCALE_RESULTS) ABSTRACT_LEF=$$lef \
	    taskset -c $(SCALE_CPUS) openroad -exit -no_init -threads $(SCALE_THREADS) flow/lib/abstract.tcl \
	    > $(SCALE_WORK)/abstract_$$corner.log 2>&1 || { tail $(SCALE_WORK)/abstract_$$corner.log; exit 1; }; \
	done; \
	if ! cmp -s $(ENGINE_VIEWS)/turbo_engine.lef $(SCALE_RESULTS)/turbo_engine.lef; then \
	  diff $(ENGINE_VIEWS)/turbo_engine.lef $(SCALE_RESULTS)/turbo_engine.lef | head -20; \
	  echo "FAIL turbo_engine eco: the LEF differs from the frozen one"; exit 1; \
	fi; echo "PASS turbo_engine eco: the LEF equals the frozen one"; \
	$(PROJECT_DIR)/scripts/check_unmoved.py $(ENGINE_VIEWS)/6_final.odb $(SCALE_RESULTS)/6_final.odb \
	  --min $(SCALE_MIN_UNMOVED) > $(SCALE_WORK)/unmoved.log 2>&1 || { cat $(SCALE_WORK)/unmoved.log; exit 1; }; \
	grep -E '^(PASS|FAIL|frozen instances)' $(SCALE_WORK)/unmoved.log; \
	echo "turbo_engine eco: timing, a corner and mode a session"; \
	$(call scale_timing,$(ENGINE_VIEWS)/6_final.odb,$(SCALE_WORK),frozen); \
	$(call scale_timing,$(SCALE_RESULTS)/6_final.odb,$(SCALE_WORK),eco); \
	grep -E '^(before|after|ECO: (frozen|cells|dead|repair|nets|wires)|ECO round [0-9]: repair added)' $(SCALE_WORK)/eco_scale.log; \
	echo $$key > $(SCALE_STAMP); echo "turbo_engine eco: done in $$(( $$(date +%s) - start )) s ($$key)"

# Timing of any partition database, each corner and mode a session
SCALE_TIMING_ODB ?= $(SCALE_RESULTS)/6_final.odb
turbo_engine-eco-timing:
	mkdir -p $(SCALE_WORK)/timing
	$(call scale_timing,$(SCALE_TIMING_ODB),$(SCALE_WORK)/timing,report)

turbo_engine-eco-unmoved:
	$(PROJECT_DIR)/scripts/check_unmoved.py $(ENGINE_VIEWS)/6_final.odb $(SCALE_RESULTS)/6_final.odb --min $(SCALE_MIN_UNMOVED)

# A copy of the frozen database with a tenth of its logic cells moved by a
# site must fail the unmoved check
turbo_engine-eco-unmoved-bad:
	mkdir -p $(SCALE_WORK)/bad
	$(PROJECT_DIR)/scripts/check_unmoved.py --spoil $(ENGINE_VIEWS)/6_final.odb $(SCALE_WORK)/bad/moved.odb --fraction 0.10
	if $(PROJECT_DIR)/scripts/check_unmoved.py $(ENGINE_VIEWS)/6_final.odb $(SCALE_WORK)/bad/moved.odb \
	    --min $(SCALE_MIN_UNMOVED) > $(SCALE_WORK)/bad/unmoved.log 2>&1; then \
	  cat $(SCALE_WORK)/bad/unmoved.log; echo "unmoved check passed a spoiled copy"; exit 1; \
	fi; grep -E '^(FAIL|PASS|frozen instances)' $(SCALE_WORK)/bad/unmoved.log; \
	echo "turbo_engine-eco-unmoved-bad: the spoiled copy failed the check"; rm -f $(SCALE_WORK)/bad/moved.odb
