# ============================================================================
# checks.mk : scan shift, flat timing, reset and antenna checks
# ============================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_DIR  ?= $(PROJECT_DIR)/build/checks
SCAN_SHIFT  = $(PROJECT_DIR)/scripts/scan_shift/scan_shift.py
FLAT_TIMING = $(PROJECT_DIR)/scripts/flat_timing.py
XCHECK_RUN  = $(PROJECT_DIR)/tests/xcheck/run.sh

XCHECK_TOP_NETLIST    ?= $(PROJECT_DIR)/build/flow/lerma_fec/results/ihp-sg13g2/lerma_fec/frozen_fix/6_final.v
XCHECK_ENGINE_NETLIST ?= $(PROJECT_DIR)/build/flow/turbo_engine/results/ihp-sg13g2/turbo_engine/eco_hold/6_final.v

.PHONY: scan-shift scan-shift-eco flat-timing flat-timing-eco xcheck-final xcheck-final-eco checks-bad

# ============================================================================
# Checks
# ============================================================================

# Each level is shifted on its final database (eco_hold for the partition,
# frozen_fix for the top), whose chains its placement stage stitched.
scan-shift:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	FLOW_VARIANT=eco_hold STITCH_VARIANT=base $(SCAN_SHIFT) turbo_engine \
	  > $(CHECKS_DIR)/scan_shift_turbo_engine.log 2>&1 || status=1; \
	cat $(CHECKS_DIR)/scan_shift_turbo_engine.log; \
	FLOW_VARIANT=frozen_fix ENGINE_VARIANT=eco_hold STITCH_VARIANT=frozen ENGINE_STITCH_VARIANT=base $(SCAN_SHIFT) lerma_fec \
	  > $(CHECKS_DIR)/scan_shift_lerma_fec.log 2>&1 || status=1; \
	cat $(CHECKS_DIR)/scan_shift_lerma_fec.log; \
	exit $$status

# The top with the ECO partition
scan-shift-eco:
	mkdir -p $(CHECKS_DIR)
	FLOW_VARIANT=frozen_fix ENGINE_VARIANT=eco STITCH_VARIANT=frozen ENGINE_STITCH_VARIANT=base $(SCAN_SHIFT) lerma_fec --work $(CHECKS_DIR)/scan_shift_eco \
	  > $(CHECKS_DIR)/scan_shift_lerma_fec_eco.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/scan_shift_lerma_fec_eco.log; exit $$status

# Both read the netlists and parasitics of the levels' sign-off runs
# (build/signoff/LEVEL-VARIANT): the frozen design's, and the ECO's
flat-timing:
	mkdir -p $(CHECKS_DIR)
	$(FLAT_TIMING) --require-signoff > $(CHECKS_DIR)/flat_timing.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/flat_timing.log; exit $$status

flat-timing-eco:
	mkdir -p $(CHECKS_DIR)
	$(FLAT_TIMING) --require-signoff --engine-variant eco --top-variant eco \
	  --work $(CHECKS_DIR)/flat_timing_eco > $(CHECKS_DIR)/flat_timing_eco.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/flat_timing_eco.log; exit $$status

# The four-state reset check of the RTL, run on the final netlists of the
# frozen design
xcheck-final:
	mkdir -p $(CHECKS_DIR)
	XCHECK_BUILD=$(CHECKS_DIR)/xcheck_final bash $(XCHECK_RUN) --gate $(XCHECK_TOP_NETLIST) $(XCHECK_ENGINE_NETLIST) \
	  > $(CHECKS_DIR)/xcheck_final.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/xcheck_final.log; exit $$status

# The same on the top with the ECO partition
xcheck-final-eco:
	mkdir -p $(CHECKS_DIR)
	XCHECK_BUILD=$(CHECKS_DIR)/xcheck_final_eco bash $(XCHECK_RUN) --gate $(XCHECK_TOP_NETLIST) \
	  $(PROJECT_DIR)/build/flow/turbo_engine/results/ihp-sg13g2/turbo_engine/eco/6_final.v \
	  > $(CHECKS_DIR)/xcheck_final_eco.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/xcheck_final_eco.log; exit $$status

# ============================================================================
# Antenna ratios on the final GDS
# ============================================================================

# Each level's final GDS, with the partitions' and SRAMs' cells merged into
# the top's, through the PDK's antenna deck with diodes and drivers counted
# only from the metal that joins them (scripts/antenna_check.py). The three
# tops take about half an hour each.
ANTENNA_CHECK   = $(PYTHON) $(PROJECT_DIR)/scripts/antenna_check.py
ANTENNA_THREADS = 4
ANTENNA_RESULTS = $(PROJECT_DIR)/build/flow
ANTENNA_GDS_turbo_engine          = turbo_engine/results/ihp-sg13g2/turbo_engine/eco_hold/6_final.gds
ANTENNA_GDS_turbo_engine-eco      = turbo_engine/results/ihp-sg13g2/turbo_engine/eco/6_final.gds
ANTENNA_GDS_turbo_engine-lowpower = turbo_engine/results/ihp-sg13g2/turbo_engine/lowpower_hold/6_final.gds
ANTENNA_GDS_lerma_fec             = lerma_fec/results/ihp-sg13g2/lerma_fec/frozen_fix/6_final.gds
ANTENNA_GDS_lerma_fec-eco         = lerma_fec/results/ihp-sg13g2/lerma_fec/scale/6_final.gds
ANTENNA_GDS_lerma_fec-lowpower    = lerma_fec/results/ihp-sg13g2/lerma_fec/lowpower_fix/6_final.gds
ANTENNA_DESIGNS = turbo_engine turbo_engine-eco turbo_engine-lowpower lerma_fec lerma_fec-eco lerma_fec-lowpower

.PHONY: antenna antenna-eco antenna-lowpower antenna-cases $(addprefix antenna-,$(ANTENNA_DESIGNS))

antenna: antenna-turbo_engine antenna-lerma_fec
antenna-eco: antenna-turbo_engine-eco antenna-lerma_fec-eco
antenna-lowpower: antenna-turbo_engine-lowpower antenna-lerma_fec-lowpower

$(addprefix antenna-,$(ANTENNA_DESIGNS)): antenna-%:
	mkdir -p $(CHECKS_DIR)/antenna
	$(ANTENNA_CHECK) $(ANTENNA_RESULTS)/$(ANTENNA_GDS_$*) $(firstword $(subst -, ,$*)) --name $* \
	  --work $(CHECKS_DIR)/antenna/$* --threads $(ANTENNA_THREADS) > $(CHECKS_DIR)/antenna/$*.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/antenna/$*.log; exit $$status

# Six small layouts (tests/antenna): wires of 5, 153, 170 and 400 um on an
# inverter's input (ratios 209 and 232 on either side of the bar of 220),
# and the long one with a diode that Metal1 joins, and with one that only a
# Metal2 strap joins. The PDK's own deck passes the last.
ANTENNA_CASES = $(CHECKS_DIR)/antenna_cases

antenna-cases:
	mkdir -p $(ANTENNA_CASES)
	$(PYTHON_EXE) $(PROJECT_DIR)/tests/antenna/antenna_cases.py $(ANTENNA_CASES)
	@status=0; \
	for case in clean:0 near:0 over:1 long:1 diode_metal1:0 diode_metal2:1; do \
	  name=$${case%:*}; expected=$${case#*:}; \
	  $(ANTENNA_CHECK) $(ANTENNA_CASES)/$$name.gds antenna_$$name --name $$name --work $(ANTENNA_CASES)/$$name \
	    --threads 1 > $(ANTENNA_CASES)/$$name.log 2>&1; result=$$?; \
	  tail -n 1 $(ANTENNA_CASES)/$$name.log; \
	  if [ $$expected = 0 ] && [ $$result != 0 ]; then echo "antenna check failed the case $$name"; status=1; fi; \
	  if [ $$expected = 1 ] && ! grep -q "^FAIL antenna $$name: [0-9]* gates over" $(ANTENNA_CASES)/$$name.log; then \
	    echo "antenna check did not find the fault of the case $$name"; status=1; fi; \
	done; \
	[ $$status = 0 ] && echo "antenna-cases: every case gave its expected result"; exit $$status

# ============================================================================
# Spoiled inputs, each of which must fail its check
# ============================================================================

# The bad SDC halves both periods, so that setup fails at the fast corner too.
# The bad top netlist feeds the second stage of the ctrl_clk reset
# synchronizer from its own output, so the AXI side never leaves X.
checks-bad:
	mkdir -p $(CHECKS_DIR)/bad
	for case in "turbo_engine swap 0" "turbo_engine enable 0" "lerma_fec cross 0"; do \
	  set -- $$case; level=$$1; kind=$$2; chain=$$3; \
	  log=$(CHECKS_DIR)/bad/scan_shift_$${level}_$$kind.log; \
	  if $(SCAN_SHIFT) $$level --perturb $$kind --work $(CHECKS_DIR)/bad > $$log 2>&1; then \
	    echo "scan shift passed a spoiled netlist ($$level, $$kind)"; exit 1; \
	  fi; \
	  grep -E "^perturbed" $$log; \
	  grep -E "^FAIL $$level chain +$$chain:" $$log || { echo "scan shift failed without the spoiled chain, see $$log"; exit 1; }; \
	  grep -E "passed, " $$log; \
	done
	sed -e '/set clk_period /s/9\.708/4.854/' -e '/set ctrl_clk_period /s/19\.416/9.708/' \
	  $(PROJECT_DIR)/constraints/lerma_fec.sdc > $(CHECKS_DIR)/bad/lerma_fec.sdc
	if cmp -s $(PROJECT_DIR)/constraints/lerma_fec.sdc $(CHECKS_DIR)/bad/lerma_fec.sdc; then \
	  echo "the periods of lerma_fec.sdc were not found"; exit 1; \
	fi
	log=$(CHECKS_DIR)/bad/flat_timing.log; \
	if $(FLAT_TIMING) --sdc $(CHECKS_DIR)/bad/lerma_fec.sdc --modes func --corners fast \
	    --work $(CHECKS_DIR)/bad/flat_timing > $$log 2>&1; then \
	  echo "flat timing passed halved periods"; exit 1; \
	fi; \
	grep -E "^FAIL func/fast: setup" $$log || { echo "flat timing failed without a setup miss, see $$log"; exit 1; }
	sed 's/\.D(\\u_ctrl_reset\.stage1_n )/.D(\\u_ctrl_reset.stage2_n )/' \
	  $(XCHECK_TOP_NETLIST) > $(CHECKS_DIR)/bad/lerma_fec_final.v
	if cmp -s $(XCHECK_TOP_NETLIST) $(CHECKS_DIR)/bad/lerma_fec_final.v; then \
	  echo "the ctrl_clk reset synchronizer was not found in $(XCHECK_TOP_NETLIST)"; exit 1; \
	fi
	log=$(CHECKS_DIR)/bad/xcheck_final.log; \
	if XCHECK_BUILD=$(CHECKS_DIR)/bad/xcheck_final bash $(XCHECK_RUN) --gate \
	    $(CHECKS_DIR)/bad/lerma_fec_final.v $(XCHECK_ENGINE_NETLIST) > $$log 2>&1; then \
	  echo "the reset check passed a broken reset synchronizer"; exit 1; \
	fi; \
	grep -E "^XCHECK FAIL: s_axi_[a-z]+ is " $$log | head -3; \
	grep -qE "^XCHECK FAIL: s_axi_[a-z]+ is " $$log || { echo "the reset check failed without an unknown AXI output, see $$log"; exit 1; }
	@echo "checks-bad: every spoiled input failed its check"
