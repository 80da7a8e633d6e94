# ============================================================================
# lowpower.mk : low-power implementation of turbo_engine and lerma_fec
# ============================================================================

# The variant "lowpower" of both levels: the same function, clocks, outline,
# pins and limits as the ECO design, built again from synthesis with its own
# clock networks. The frozen and ECO designs' stages and scripts are not
# changed by it. Its ORFS runs use eight threads, always.
LP_VARIANT   = lowpower
LP_CORES    := 8
LP_ENGINE    = $(FLOW_BUILD)/turbo_engine/results/ihp-sg13g2/turbo_engine/$(LP_VARIANT)
# The partition's views for the top, sign-off and hand-off come from its
# hold ECO on the routed database, as in the frozen design.
LP_HOLD_VARIANT = lowpower_hold
LP_VIEWS     = $(FLOW_BUILD)/turbo_engine/results/ihp-sg13g2/turbo_engine/$(LP_HOLD_VARIANT)
LP_HOLD_WORK = $(FLOW_BUILD)/turbo_engine/lowpower_hold
LP_ENGINE_DIR = $(PROJECT_DIR)/flow/turbo_engine/lowpower

lp_orfs_make = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/lowpower/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(LP_CORES) FLOW_VARIANT=$(LP_VARIANT) SKIP_REPORT_METRICS=1
lp_run_stage = FLOW_VARIANT=$(LP_VARIANT) ORFS_MAKE_BLOCK='$(call lp_orfs_make,$(1))' ORFS_SETTINGS= \
	$(PROJECT_DIR)/flow/lib/run_stage.sh $(1)

# ============================================================================
# Pin positions of the frozen levels
# ============================================================================

# Written once from the frozen databases and committed; the low-power
# floorplans place every pin where the frozen design has it.
.PHONY: turbo_engine-lowpower-pins

turbo_engine-lowpower-pins: turbo_engine-place
	cd $(PROJECT_DIR) && PINS_ODB=$(ENGINE_RESULTS)/3_place.odb PINS_OUT=$(LP_ENGINE_DIR)/pin_positions.tcl \
	  PINS_TARGET=$@ openroad -exit -no_init flow/lib/pin_positions.tcl

# ============================================================================
# turbo_engine
# ============================================================================

LP_ENGINE_SYNTH_INPUTS = $(PROJECT_DIR)/build/lowpower/rtl.key $(ENGINE_SYNTH_INPUTS) $(LP_ENGINE_DIR)/config.mk
LP_ENGINE_FLOORPLAN_INPUTS = $(ENGINE_FLOORPLAN_INPUTS) $(LP_ENGINE_DIR)/pin_positions.tcl

.PHONY: turbo_engine-lowpower-synth turbo_engine-lowpower-floorplan turbo_engine-lowpower-place \
        turbo_engine-lowpower-cts turbo_engine-lowpower-route turbo_engine-lowpower-final \
        turbo_engine-lowpower-hold turbo_engine-lowpower-abstract turbo_engine-lowpower

turbo_engine-lowpower-synth: lowpower-rtl
	$(call lp_run_stage,turbo_engine) synth clean_synth synth "" -- $(LP_ENGINE_SYNTH_INPUTS)

turbo_engine-lowpower-floorplan: turbo_engine-lowpower-synth
	$(call lp_run_stage,turbo_engine) floorplan clean_floorplan do-floorplan synth -- $(LP_ENGINE_FLOORPLAN_INPUTS)

turbo_engine-lowpower-place: turbo_engine-lowpower-floorplan
	$(call lp_run_stage,turbo_engine) place clean_place do-place floorplan -- $(ENGINE_PLACE_INPUTS)

turbo_engine-lowpower-cts: turbo_engine-lowpower-place
	$(call lp_run_stage,turbo_engine) cts clean_cts do-cts place -- $(LP_ENGINE_DIR)/clock.tcl

turbo_engine-lowpower-route: turbo_engine-lowpower-cts
	$(call lp_run_stage,turbo_engine) route clean_route do-route cts -- $(ENGINE_ROUTE_INPUTS)

turbo_engine-lowpower-final: turbo_engine-lowpower-route
	$(call lp_run_stage,turbo_engine) final clean_finish "do-finish do-gds" route --

# Hold repair on the routed database, extracted as sign-off extracts it, with
# the frozen partition's script and settings
turbo_engine-lowpower-hold: turbo_engine-lowpower-final
	@stamps=$(FLOW_BUILD)/turbo_engine/stamps/$(LP_VARIANT); \
	key=$$(cat $$stamps/final $(PROJECT_DIR)/flow/turbo_engine/eco_hold.tcl $(PROJECT_DIR)/constraints/turbo_engine.sdc | sha256sum | cut -c1-16); \
	if [ "$$(cat $$stamps/hold 2>/dev/null)" = "$$key" ]; then echo "turbo_engine lowpower hold: up to date"; exit 0; fi; \
	rm -f $$stamps/hold; rm -rf $(LP_VIEWS) $(LP_HOLD_WORK); \
	mkdir -p $(LP_VIEWS) $(LP_HOLD_WORK) $(FLOW_BUILD)/turbo_engine/logs/ihp-sg13g2/turbo_engine/$(LP_HOLD_VARIANT); \
	cd $(PROJECT_DIR) && SIGNOFF_MODE=func FLOW_HOME=$(FLOW_HOME) \
	  ECO_ODB=$(LP_ENGINE)/6_final.odb ECO_SDC=constraints/turbo_engine.sdc \
	  ECO_LIBS_SLOW='$(ENGINE_CORNER_LIBS_slow)' ECO_LIBS_FAST='$(ENGINE_CORNER_LIBS_fast)' \
	  ECO_RC_RULES=$(ECO_RC_RULES) ECO_CUT_OHMS='$(ECO_CUT_OHMS)' \
	  ECO_HOLD_MARGIN=0.1 ECO_DONT_USE='sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2' \
	  ECO_FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  ECO_OUT=$(LP_HOLD_WORK) ECO_RESULTS=$(LP_VIEWS) \
	  openroad -exit -no_init -threads $(LP_CORES) flow/turbo_engine/eco_hold.tcl \
	  > $(LP_HOLD_WORK)/eco_hold.log 2>&1 || { tail -20 $(LP_HOLD_WORK)/eco_hold.log; exit 1; }; \
	if [ -f $(LP_VIEWS)/6_1_fill.odb ]; then \
	  cp $(LP_ENGINE)/6_final.sdc $(LP_VIEWS)/6_1_fill.sdc; \
	  cp $(LP_ENGINE)/6_final.sdc $(LP_VIEWS)/6_final.sdc; \
	  $(call lp_orfs_make,turbo_engine) FLOW_VARIANT=$(LP_HOLD_VARIANT) do-6_report do-gds \
	    > $(LP_HOLD_WORK)/finish.log 2>&1 || { tail -20 $(LP_HOLD_WORK)/finish.log; exit 1; }; \
	else \
	  for view in odb def v spef sdc gds; do cp $(LP_ENGINE)/6_final.$$view $(LP_VIEWS)/; done; \
	fi; \
	echo $$key > $$stamps/hold; grep -E '^(before|after)|hold repair added|wires removed' $(LP_HOLD_WORK)/eco_hold.log

# Abstract and timing views, one corner a session. The LEF must keep the
# frozen partition's outline, pins and pin order.
turbo_engine-lowpower-abstract: turbo_engine-lowpower-hold
	@stamps=$(FLOW_BUILD)/turbo_engine/stamps/$(LP_VARIANT); \
	key=$$(cat $$stamps/hold $(PROJECT_DIR)/flow/lib/abstract.tcl $(PROJECT_DIR)/constraints/turbo_engine.sdc | sha256sum | cut -c1-16); \
	if [ "$$(cat $$stamps/abstract 2>/dev/null)" = "$$key" ]; then echo "turbo_engine lowpower abstract: up to date"; exit 0; fi; \
	rm -f $$stamps/abstract; \
	for corner in slow fast typ; do \
	  lef=0; [ $$corner = slow ] && lef=1; \
	  case $$corner in slow) libs='$(ENGINE_CORNER_LIBS_slow)';; fast) libs='$(ENGINE_CORNER_LIBS_fast)';; \
	    *) libs='$(ENGINE_CORNER_LIBS_typ)';; esac; \
	  cd $(PROJECT_DIR) && ABSTRACT_ODB=$(LP_VIEWS)/6_final.odb ABSTRACT_SPEF=$(LP_VIEWS)/6_final.spef \
	    ABSTRACT_SDC=constraints/turbo_engine.sdc ABSTRACT_OPEN_LAYERS=TopMetal1 \
	    ABSTRACT_CORNER=$$corner ABSTRACT_LIBS="$$libs" ABSTRACT_OUT=$(LP_VIEWS) ABSTRACT_LEF=$$lef \
	    openroad -exit -no_init -threads $(LP_CORES) flow/lib/abstract.tcl \
	    > $(LP_HOLD_WORK)/abstract_$$corner.log 2>&1 || { tail $(LP_HOLD_WORK)/abstract_$$corner.log; exit 1; }; \
	done; echo $$key > $$stamps/abstract; echo "turbo_engine lowpower abstract: written ($$key)"

turbo_engine-lowpower: turbo_engine-lowpower-abstract

# ============================================================================
# lerma_fec
# ============================================================================

LP_TOP        = $(FLOW_BUILD)/lerma_fec/results/ihp-sg13g2/lerma_fec/$(LP_VARIANT)
LP_TOP_DIR    = $(PROJECT_DIR)/flow/lerma_fec/lowpower
LP_FIT_WORK   = $(FLOW_BUILD)/lerma_fec/fit_rc

.PHONY: lerma_fec-lowpower-pins lerma_fec-lowpower-fit-rc

lerma_fec-lowpower-pins: lerma_fec-place
	cd $(PROJECT_DIR) && PINS_ODB=$(TOP_RESULTS)/3_place.odb PINS_OUT=$(LP_TOP_DIR)/pin_positions.tcl \
	  PINS_TARGET=$@ openroad -exit -no_init flow/lib/pin_positions.tcl

# Per-layer RC of the global route's estimates, fitted to sign-off's
# extraction of the frozen top's routed database (the route stage, whose
# wires the later ECO rounds keep but for the nets that they touched).
# Written once and committed.
lerma_fec-lowpower-fit-rc: lerma_fec-final
	mkdir -p $(LP_FIT_WORK)
	cd $(PROJECT_DIR) && SIGNOFF_MODE=func ECO_CORNER=slow ECO_LIBS='$(TOP_CORNER_LIBS_slow)' \
	  ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_RC_RULES=$(ECO_RC_RULES) ECO_CUT_OHMS='$(ECO_CUT_OHMS)' \
	  ECO_WRITE_SPEF=$(LP_FIT_WORK)/routed.spef ECO_SDC=constraints/lerma_fec.sdc \
	  openroad -exit -no_init -threads $(LP_CORES) flow/turbo_engine/eco_hold.tcl > $(LP_FIT_WORK)/extract.log 2>&1
	test -s $(LP_FIT_WORK)/routed.spef
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/fit_layer_rc.py $(TOP_RESULTS)/6_final.def $(LP_FIT_WORK)/routed.spef \
	  $(LP_TOP_DIR)/fitted_rc.tcl --source "the frozen top's routed database (make $@)" \
	  --cut-ohms "$(ECO_CUT_OHMS)"

LP_TOP_SYNTH_INPUTS     = $(TOP_SYNTH_INPUTS) $(LP_TOP_DIR)/config.mk
LP_TOP_FLOORPLAN_INPUTS = $(TOP_FLOORPLAN_INPUTS) $(LP_TOP_DIR)/pin_positions.tcl $(LP_VIEWS)/turbo_engine.lef
LP_TOP_PLACE_INPUTS     = $(TOP_PLACE_INPUTS) $(addprefix $(LP_VIEWS)/turbo_engine_,slow.lib fast.lib typ.lib)
LP_TOP_CTS_INPUTS       = $(PROJECT_DIR)/flow/lerma_fec/clock_gates.tcl $(addprefix $(LP_TOP_DIR)/,clock_entry.tcl clock.tcl)
LP_TOP_GRT_INPUTS       = $(TOP_GRT_INPUTS) $(addprefix $(LP_TOP_DIR)/,route.tcl fitted_rc.tcl)

.PHONY: lerma_fec-lowpower-synth lerma_fec-lowpower-floorplan lerma_fec-lowpower-place lerma_fec-lowpower-cts \
        lerma_fec-lowpower-grt lerma_fec-lowpower-route lerma_fec-lowpower-final

lerma_fec-lowpower-synth: turbo_engine-lowpower-abstract
	$(call lp_run_stage,lerma_fec) synth clean_synth synth "" -- $(LP_TOP_SYNTH_INPUTS) $(LP_VIEWS)/turbo_engine_slow.lib

lerma_fec-lowpower-floorplan: lerma_fec-lowpower-synth
	$(call lp_run_stage,lerma_fec) floorplan clean_floorplan do-floorplan synth -- $(LP_TOP_FLOORPLAN_INPUTS)

lerma_fec-lowpower-place: lerma_fec-lowpower-floorplan
	$(call lp_run_stage,lerma_fec) place clean_place do-place floorplan -- $(LP_TOP_PLACE_INPUTS)

lerma_fec-lowpower-cts: lerma_fec-lowpower-place
	$(call lp_run_stage,lerma_fec) cts clean_cts do-cts place -- $(LP_TOP_CTS_INPUTS)

lerma_fec-lowpower-grt: lerma_fec-lowpower-cts
	$(call lp_run_stage,lerma_fec) grt clean_route do-grt cts -- $(LP_TOP_GRT_INPUTS)

lerma_fec-lowpower-route: lerma_fec-lowpower-grt
	$(call lp_run_stage,lerma_fec) route clean_finish "do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" grt -- \
	  $(PROJECT_DIR)/flow/lerma_fec/antennas_routed.tcl

lerma_fec-lowpower-final: lerma_fec-lowpower-route
	$(call lp_run_stage,lerma_fec) final clean_finish "do-finish do-gds" route -- $(LP_VIEWS)/6_final.gds
