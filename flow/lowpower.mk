# ============================================================================
# lowpower.mk : low-power implementation of turbo_engine and lerma_fec
# ============================================================================

# The variant "lowpower" of both levels: the same function, clocks, outline,
# pins and limits as the ECO design, built again from synthesis with its own
# clock networks. Its top's stages also lay out the frozen top, with the
# frozen partition's views (make lerma_fec-frozen). Its ORFS runs use eight
# threads, always.
LP_VARIANT   = lowpower
LP_CORES    := 8
LP_ENGINE    = $(FLOW_BUILD)/turbo_engine/results/ihp-sg13g2/turbo_engine/$(LP_VARIANT)
# The partition's views for the top, sign-off and hand-off come from its
# hold ECO on the routed database, as in the frozen design.
LP_HOLD_VARIANT = lowpower_hold
LP_VIEWS     = $(FLOW_BUILD)/turbo_engine/results/ihp-sg13g2/turbo_engine/$(LP_HOLD_VARIANT)
LP_HOLD_WORK = $(FLOW_BUILD)/turbo_engine/lowpower_hold
LP_ENGINE_DIR = $(PROJECT_DIR)/flow/turbo_engine/lowpower

LP_CONFIG_turbo_engine = $(PROJECT_DIR)/flow/turbo_engine/lowpower/config.mk
LP_CONFIG_lerma_fec    = $(PROJECT_DIR)/flow/lerma_fec/lowpower/config.mk

lp_orfs_make = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(LP_CONFIG_$(1)) WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(LP_CORES) FLOW_VARIANT=$(LP_VARIANT) SKIP_REPORT_METRICS=1 ENGINE=$(LP_VIEWS)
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
LP_TOP_ENGINE_ABSTRACT = turbo_engine-lowpower-abstract
# Settings files of a top laid out by these stages with a config of its own
LP_TOP_OWN_INPUTS =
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

LP_TOP_SYNTH_INPUTS     = $(TOP_SYNTH_INPUTS) $(LP_TOP_DIR)/config.mk $(LP_TOP_OWN_INPUTS)
LP_TOP_FLOORPLAN_INPUTS = $(TOP_FLOORPLAN_INPUTS) $(LP_TOP_DIR)/pin_positions.tcl $(LP_VIEWS)/turbo_engine.lef
LP_TOP_PLACE_INPUTS     = $(TOP_PLACE_INPUTS) $(addprefix $(LP_VIEWS)/turbo_engine_,slow.lib fast.lib typ.lib)
LP_TOP_CTS_INPUTS       = $(PROJECT_DIR)/flow/lerma_fec/clock_gates.tcl $(addprefix $(LP_TOP_DIR)/,clock_entry.tcl clock.tcl fitted_rc.tcl)
LP_TOP_GRT_INPUTS       = $(TOP_GRT_INPUTS) $(addprefix $(LP_TOP_DIR)/,route.tcl fitted_rc.tcl) $(LP_TOP_OWN_INPUTS)

.PHONY: lerma_fec-lowpower-synth lerma_fec-lowpower-floorplan lerma_fec-lowpower-place lerma_fec-lowpower-cts \
        lerma_fec-lowpower-grt lerma_fec-lowpower-route lerma_fec-lowpower-final

lerma_fec-lowpower-synth: $(LP_TOP_ENGINE_ABSTRACT)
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

# ============================================================================
# Repair on the routed top
# ============================================================================

# One scripted round on the routed database, extracted as sign-off extracts
# it: limits, setup, hold and antennas, with the frozen top's first ECO
# script (flow/lerma_fec/eco.tcl, run by lowpower/repair.tcl without buffer
# removal in its timing repair) and its route rounds. Its variant holds
# the low-power top's signed-off and hand-off views.
LP_REPAIR_VARIANT = lowpower_repair
LP_REPAIR         = $(FLOW_BUILD)/lerma_fec/results/ihp-sg13g2/lerma_fec/$(LP_REPAIR_VARIANT)
LP_REPAIR_WORK    = $(FLOW_BUILD)/lerma_fec/$(LP_REPAIR_VARIANT)
LP_TOP_LIBS_slow  = $(ENGINE_CORNER_LIBS_slow) $(SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(LP_VIEWS)/turbo_engine_slow.lib
LP_TOP_LIBS_fast  = $(ENGINE_CORNER_LIBS_fast) $(SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
	$(LP_VIEWS)/turbo_engine_fast.lib
LP_TOP_LIBS_typ   = $(ENGINE_CORNER_LIBS_typ) $(SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(LP_VIEWS)/turbo_engine_typ.lib

.PHONY: lerma_fec-lowpower-repair lerma_fec-lowpower-abstract lerma_fec-lowpower

lerma_fec-lowpower-repair: lerma_fec-lowpower-final
	@stamps=$(FLOW_BUILD)/lerma_fec/stamps/$(LP_VARIANT); \
	key=$$(cat $$stamps/final $(addprefix $(PROJECT_DIR)/flow/,lerma_fec/lowpower/repair.tcl lerma_fec/eco.tcl lerma_fec/eco_finish.tcl lerma_fec/eco_route.tcl \
	  lib/antenna_diodes.tcl lib/signoff_rc.tcl lib/routing_layers.tcl lib/route_layers.tcl) \
	  $(PROJECT_DIR)/constraints/lerma_fec.sdc | sha256sum | cut -c1-16); \
	if [ "$$(cat $$stamps/repair 2>/dev/null)" = "$$key" ]; then echo "lerma_fec lowpower repair: up to date"; exit 0; fi; \
	rm -f $$stamps/repair; rm -rf $(LP_REPAIR) $(LP_REPAIR_WORK); \
	mkdir -p $(LP_REPAIR) $(LP_REPAIR_WORK) $(FLOW_BUILD)/lerma_fec/logs/ihp-sg13g2/lerma_fec/$(LP_REPAIR_VARIANT); \
	start=$$(date +%s); \
	cd $(PROJECT_DIR) && export SIGNOFF_MODE=func FLOW_HOME=$(FLOW_HOME) \
	  ECO_ODB=$(LP_TOP)/6_final.odb ECO_SDC=constraints/lerma_fec.sdc \
	  ECO_LIBS_SLOW='$(LP_TOP_LIBS_slow)' ECO_LIBS_FAST='$(LP_TOP_LIBS_fast)' \
	  ECO_RC_RULES=$(ECO_RC_RULES) ECO_CUT_OHMS='$(ECO_CUT_OHMS)' \
	  ECO_HOLD_MARGIN=0.1 ECO_DONT_USE='sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2' \
	  ECO_FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  ECO_OUT=$(LP_REPAIR_WORK) ECO_RESULTS=$(LP_REPAIR); \
	openroad -exit -no_init -threads $(LP_CORES) flow/lerma_fec/lowpower/repair.tcl \
	  > $(LP_REPAIR_WORK)/eco.log 2>&1 || { tail -20 $(LP_REPAIR_WORK)/eco.log; exit 1; }; \
	round=1; while [ -f $(LP_REPAIR_WORK)/antenna_route.odb ]; do \
	  ECO_ANTENNA_ROUND=$$round openroad -exit -no_init -threads $(LP_CORES) flow/lerma_fec/eco_route.tcl \
	    > $(LP_REPAIR_WORK)/eco_route_$$round.log 2>&1 || { tail -20 $(LP_REPAIR_WORK)/eco_route_$$round.log; exit 1; }; \
	  round=$$((round + 1)); \
	done; test -f $(LP_REPAIR)/6_1_fill.odb; \
	cp $(LP_TOP)/6_final.sdc $(LP_REPAIR)/6_1_fill.sdc; \
	cp $(LP_TOP)/6_final.sdc $(LP_REPAIR)/6_final.sdc; \
	$(call lp_orfs_make,lerma_fec) FLOW_VARIANT=$(LP_REPAIR_VARIANT) do-6_report do-gds \
	  > $(LP_REPAIR_WORK)/finish.log 2>&1 || { tail -20 $(LP_REPAIR_WORK)/finish.log; exit 1; }; \
	echo $$key > $$stamps/repair; \
	grep -hE '^(before|repaired|antenna violations|diodes added|wires removed|ECO: antenna)' $(LP_REPAIR_WORK)/eco*.log; \
	echo "lerma_fec lowpower repair: done in $$(( $$(date +%s) - start )) s ($$key)"

# The electrical limits and antenna faults that the repair stage leaves:
# nets within 10% of a limit in mode func or shift get a buffer beside their
# driver, register clock pins above 135 ps at the typical corner a leaf
# buffer of their own, and gates over the antenna rule more diodes (fix_find.tcl and fix_clock.tcl
# find the nets, fix.tcl buffers and routes them in a session of its own).
# Nets on paths near the setup target are buffered the same way, ends
# near the hold target at either corner get a delay cell, and port
# registers listed for clock slew or more than 0.45 ns later than their
# clock's mean arrival a buffer of their own beside their net's driver. Routing the changed nets moves other
# wires, and a leaf buffer clocks its registers later, so the stage runs in
# rounds until nothing is listed, at most LP_FIX_ROUNDS of them, and the last
# listing is left in the log.
# Its variant holds the low-power top's signed-off and hand-off views.
LP_FIX_VARIANT = lowpower_fix
LP_FIX         = $(FLOW_BUILD)/lerma_fec/results/ihp-sg13g2/lerma_fec/$(LP_FIX_VARIANT)
LP_FIX_WORK    = $(FLOW_BUILD)/lerma_fec/$(LP_FIX_VARIANT)
LP_FIX_ROUNDS  = 4

.PHONY: lerma_fec-lowpower-fix

lerma_fec-lowpower-fix: lerma_fec-lowpower-repair
	@stamps=$(FLOW_BUILD)/lerma_fec/stamps/$(LP_VARIANT); \
	key=$$(cat $$stamps/repair $(addprefix $(LP_TOP_DIR)/,fix_find.tcl fix_clock.tcl fix.tcl) $(addprefix $(PROJECT_DIR)/flow/lib/,antenna_diodes.tcl eco_parasitics.tcl \
	  signoff_rc.tcl routing_layers.tcl route_layers.tcl) $(PROJECT_DIR)/constraints/lerma_fec.sdc | sha256sum | cut -c1-16); \
	if [ "$$(cat $$stamps/fix 2>/dev/null)" = "$$key" ]; then echo "lerma_fec lowpower fix: up to date"; exit 0; fi; \
	rm -f $$stamps/fix; rm -rf $(LP_FIX) $(LP_FIX_WORK); \
	mkdir -p $(LP_FIX) $(LP_FIX_WORK) $(FLOW_BUILD)/lerma_fec/logs/ihp-sg13g2/lerma_fec/$(LP_FIX_VARIANT); \
	start=$$(date +%s); \
	cd $(PROJECT_DIR) && export SIGNOFF_MODE=func FLOW_HOME=$(FLOW_HOME) \
	  ECO_SDC=constraints/lerma_fec.sdc ECO_LIBS_SLOW='$(LP_TOP_LIBS_slow)' ECO_LIBS_FAST='$(LP_TOP_LIBS_fast)' \
	  ECO_LIBS_TYP='$(LP_TOP_LIBS_typ)' ECO_RC_RULES=$(ECO_RC_RULES) ECO_CUT_OHMS='$(ECO_CUT_OHMS)' \
	  ECO_FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1; \
	odb=$(LP_REPAIR)/6_1_fill.odb; round=1; \
	while :; do \
	  out=$(LP_FIX_WORK)/round_$$round; mkdir -p $$out; \
	  ECO_ODB=$$odb ECO_OUT=$$out openroad -exit -no_init -threads $(LP_CORES) $(LP_TOP_DIR)/fix_find.tcl \
	    > $$out/fix_find.log 2>&1 || { tail -20 $$out/fix_find.log; exit 1; }; \
	  ECO_ODB=$$odb ECO_OUT=$$out openroad -exit -no_init -threads $(LP_CORES) $(LP_TOP_DIR)/fix_clock.tcl \
	    > $$out/fix_clock.log 2>&1 || { tail -20 $$out/fix_clock.log; exit 1; }; \
	  grep -hE '^(before|limits:|setup:|hold:|port skew:|clock slew:)' $$out/fix_find.log $$out/fix_clock.log | sed "s/^/round $$round: /"; \
	  if [ ! -s $$out/limit_nets.tsv ] && [ ! -s $$out/clock_nets.tsv ] && [ ! -s $$out/hold_pins.tsv ] && [ ! -s $$out/port_skew.tsv ]; then break; fi; \
	  if [ $$round -gt $(LP_FIX_ROUNDS) ]; then echo "lerma_fec lowpower fix: nets still listed after $(LP_FIX_ROUNDS) rounds"; break; fi; \
	  ECO_ODB=$$odb ECO_OUT=$$out ECO_RESULTS=$$out ECO_ROUND=$$round \
	    openroad -exit -no_init -threads $(LP_CORES) $(LP_TOP_DIR)/fix.tcl \
	    > $$out/fix.log 2>&1 || { tail -20 $$out/fix.log; exit 1; }; \
	  grep -hE '^(limits: [0-9]|clock slew: [0-9]|port clock:|hold: [0-9]|antenna fix)' $$out/fix.log | sed "s/^/round $$round: /"; \
	  odb=$$out/6_1_fill.odb; round=$$((round + 1)); \
	done; \
	cp $$odb $(LP_FIX)/6_1_fill.odb; \
	cp $(LP_TOP)/6_final.sdc $(LP_FIX)/6_1_fill.sdc; \
	cp $(LP_TOP)/6_final.sdc $(LP_FIX)/6_final.sdc; \
	$(call lp_orfs_make,lerma_fec) FLOW_VARIANT=$(LP_FIX_VARIANT) do-6_report do-gds \
	  > $(LP_FIX_WORK)/finish.log 2>&1 || { tail -20 $(LP_FIX_WORK)/finish.log; exit 1; }; \
	echo $$key > $$stamps/fix; \
	echo "lerma_fec lowpower fix: done in $$(( $$(date +%s) - start )) s ($$key)"

# The top's own views, one corner a session, with the low-power partition's
lerma_fec-lowpower-abstract: lerma_fec-lowpower-fix
	$(call top_abstract,$(LP_VIEWS),$(LP_FIX))

lerma_fec-lowpower: lerma_fec-lowpower-fix

# ============================================================================
# Outline, pins and pin order against the frozen design
# ============================================================================

# The partition's LEF must equal the frozen one, as the ECO's must. The
# frozen top's LEF is written at the end of its layout, hours into its build,
# so the reference here is a LEF written the same way from the frozen top's
# placed database, whose pins, outline and supply pins the later stages
# keep; obstructions are not compared.
LP_REFERENCE = $(FLOW_BUILD)/lerma_fec/reference
LP_REFERENCE_ODB = $(FLOW_BUILD)/lerma_fec/results/ihp-sg13g2/lerma_fec/frozen/3_place.odb
LEF_PINS     = $(PYTHON_EXE) $(PROJECT_DIR)/scripts/check_lef_pins.py

.PHONY: lowpower-lef-check lowpower-lef-check-bad

$(LP_REFERENCE)/lerma_fec.lef: lerma_fec-frozen-place
	mkdir -p $(LP_REFERENCE)
	cd $(PROJECT_DIR) && ABSTRACT_ODB=$(LP_REFERENCE_ODB) ABSTRACT_SDC=constraints/lerma_fec.sdc \
	  ABSTRACT_CORNER=slow ABSTRACT_LIBS='$(TOP_CORNER_LIBS_slow)' ABSTRACT_OUT=$(LP_REFERENCE) ABSTRACT_LEF=1 \
	  openroad -exit -no_init -threads $(LP_CORES) flow/lib/abstract.tcl > $(LP_REFERENCE)/abstract.log 2>&1 \
	  || { tail $(LP_REFERENCE)/abstract.log; exit 1; }

lowpower-lef-check: turbo_engine-abstract turbo_engine-lowpower-abstract lerma_fec-lowpower-abstract $(LP_REFERENCE)/lerma_fec.lef
	@status=0; \
	if cmp -s $(ENGINE_VIEWS)/turbo_engine.lef $(LP_VIEWS)/turbo_engine.lef; then \
	  echo "PASS turbo_engine lowpower: the LEF equals the frozen one"; \
	else \
	  diff $(ENGINE_VIEWS)/turbo_engine.lef $(LP_VIEWS)/turbo_engine.lef | head -20; \
	  echo "FAIL turbo_engine lowpower: the LEF differs from the frozen one"; status=1; \
	fi; \
	$(LEF_PINS) $(LP_REFERENCE)/lerma_fec.lef $(LP_FIX)/lerma_fec.lef || status=1; \
	exit $$status

# A copy of the low-power top's LEF with the clk pin moved by one track
# must fail the pin check
lowpower-lef-check-bad:
	mkdir -p $(LP_REFERENCE)/bad
	$(LEF_PINS) $(LP_REFERENCE)/lerma_fec.lef $(LP_FIX)/lerma_fec.lef --spoil $(LP_REFERENCE)/bad/lerma_fec.lef
	if $(LEF_PINS) $(LP_REFERENCE)/lerma_fec.lef $(LP_REFERENCE)/bad/lerma_fec.lef > $(LP_REFERENCE)/bad/check.log 2>&1; then \
	  cat $(LP_REFERENCE)/bad/check.log; echo "the pin check passed a moved pin"; exit 1; \
	fi; grep FAIL $(LP_REFERENCE)/bad/check.log; echo "lowpower-lef-check-bad: the spoiled LEF failed the check"

# ============================================================================
# Sign-off of the low-power design
# ============================================================================

.PHONY: signoff-lowpower turbo_engine-lowpower-signoff lerma_fec-lowpower-signoff \
        scan-shift-lowpower flat-timing-lowpower xcheck-final-lowpower

# The partition is built first. Its sign-off runs beside the top's stages;
# the top's sign-off reads the partition's report, so it comes next; then
# the own checks, which read both runs' netlists and parasitics, and the
# outline and pin check against the frozen design. A miss in one does not
# stop the others, and any miss fails the target.
signoff-lowpower:
	status=0; \
	$(MAKE) --no-print-directory turbo_engine-lowpower-abstract || exit 1; \
	$(MAKE) --no-print-directory -k -j2 lerma_fec-lowpower-abstract \
	  turbo_engine-lowpower-signoff SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) || status=1; \
	$(MAKE) --no-print-directory lerma_fec-lowpower-signoff || status=1; \
	for check in scan-shift-lowpower flat-timing-lowpower xcheck-final-lowpower lowpower-lef-check antenna-lowpower; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	echo "make signoff-lowpower: $$( [ $$status = 0 ] && echo all runs and checks passed || echo a run or check failed)"; \
	exit $$status

turbo_engine-lowpower-signoff: turbo_engine-lowpower-abstract
	cd $(PROJECT_DIR) && $(SIGNOFF) run $(SIGNOFF_BARS) $(ENGINE_SIGNOFF) -D variant=$(LP_VARIANT) -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/turbo_engine-$(LP_VARIANT)

lerma_fec-lowpower-signoff: lerma_fec-lowpower-fix discards-bench
	cd $(PROJECT_DIR) && $(SIGNOFF) run $(SIGNOFF_BARS) $(TOP_SIGNOFF) -D variant=$(LP_VARIANT) -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/lerma_fec-$(LP_VARIANT)

# Each level is shifted on its final database, whose chains its placement
# stage stitched
scan-shift-lowpower:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	FLOW_VARIANT=$(LP_HOLD_VARIANT) STITCH_VARIANT=$(LP_VARIANT) $(SCAN_SHIFT) turbo_engine --work $(CHECKS_DIR)/scan_shift_lowpower \
	  > $(CHECKS_DIR)/scan_shift_turbo_engine_lowpower.log 2>&1 || status=1; \
	cat $(CHECKS_DIR)/scan_shift_turbo_engine_lowpower.log; \
	FLOW_VARIANT=$(LP_FIX_VARIANT) ENGINE_VARIANT=$(LP_HOLD_VARIANT) STITCH_VARIANT=$(LP_VARIANT) $(SCAN_SHIFT) lerma_fec \
	  --work $(CHECKS_DIR)/scan_shift_lowpower > $(CHECKS_DIR)/scan_shift_lerma_fec_lowpower.log 2>&1 || status=1; \
	cat $(CHECKS_DIR)/scan_shift_lerma_fec_lowpower.log; \
	exit $$status

flat-timing-lowpower:
	mkdir -p $(CHECKS_DIR)
	$(FLAT_TIMING) --require-signoff --engine-variant $(LP_VARIANT) --top-variant $(LP_VARIANT) \
	  --work $(CHECKS_DIR)/flat_timing_lowpower > $(CHECKS_DIR)/flat_timing_lowpower.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/flat_timing_lowpower.log; exit $$status

xcheck-final-lowpower:
	mkdir -p $(CHECKS_DIR)
	XCHECK_BUILD=$(CHECKS_DIR)/xcheck_final_lowpower bash $(XCHECK_RUN) --gate $(LP_FIX)/6_final.v $(LP_VIEWS)/6_final.v \
	  > $(CHECKS_DIR)/xcheck_final_lowpower.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/xcheck_final_lowpower.log; exit $$status

# ============================================================================
# Hand-off views
# ============================================================================

.PHONY: handoff-lowpower turbo_engine-lowpower-handoff lerma_fec-lowpower-handoff

handoff-lowpower: turbo_engine-lowpower-handoff lerma_fec-lowpower-handoff

turbo_engine-lowpower-handoff: turbo_engine-lowpower-abstract
	$(call handoff_copy,turbo_engine,$(LP_VIEWS),lowpower,$(ENGINE_CORNER_LIBS_slow),$(ENGINE_CORNER_LIBS_fast))

lerma_fec-lowpower-handoff: lerma_fec-lowpower-abstract turbo_engine-lowpower-handoff
	$(call handoff_copy,lerma_fec,$(LP_FIX),lowpower,$(LP_TOP_LIBS_slow),$(LP_TOP_LIBS_fast))
	$(call handoff_budgets,lowpower)

# ============================================================================
# Reports
# ============================================================================

.PHONY: lerma_fec-lowpower-clock-groups lowpower-pictures

# Clock arrival of the top's gated and free registers, on the layout and
# slow-corner parasitics of the low-power top's sign-off run
lerma_fec-lowpower-clock-groups:
	$(MAKE) --no-print-directory lerma_fec-clock-groups GROUPS_RUN=$(SIGNOFF_OUT)/lerma_fec-$(LP_VARIANT) \
	  TOP_SLOW_LIBS='$(KIT_LIB) $(SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib $(LP_VIEWS)/turbo_engine_slow.lib'

# The routed pictures of both low-power levels, committed in runs/
lowpower-pictures: turbo_engine-lowpower-hold lerma_fec-lowpower-fix
	$(PICTURE) $(LP_VIEWS)/6_final.odb $(PROJECT_DIR)/runs/turbo_engine_lowpower_routed.png 1600
	$(PICTURE) $(LP_FIX)/6_final.odb $(PROJECT_DIR)/runs/lerma_fec_lowpower_routed.png 1600
