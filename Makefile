# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: all cases bench bench-eco xcheck ci ci-model ci-function ci-function-top ci-function-engine ci-eco ci-lowpower ci-early ci-flow ci-views

all: ci

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

# ----------------------------------------------------------------------------
# Own simulations
# ----------------------------------------------------------------------------

bench:
	bash tests/bench/run.sh

bench-eco: eco-rtl
	BENCH_VARIANT=eco bash tests/bench/run.sh

xcheck:
	bash tests/xcheck/run.sh

# ----------------------------------------------------------------------------
# ECO RTL: the frozen RTL with the patches of eco/ applied to a copy
# ----------------------------------------------------------------------------

ECO_RTL = build/eco/rtl

.PHONY: eco-rtl

# The copy is made again only when the RTL or a patch changes.
eco-rtl:
	@key=$$(cat $$(find rtl eco -type f | sort) | sha256sum | cut -c1-16); \
	if [ "$$(cat build/eco/rtl.key 2>/dev/null)" = "$$key" ]; then echo "eco-rtl: up to date ($$key)"; exit 0; fi; \
	rm -rf build/eco/rtl build/eco/rtl.key && mkdir -p build/eco && cp -r rtl build/eco/rtl && \
	for patch in eco/*.patch; do patch -s -p1 -d build/eco < $$patch || exit 1; done; \
	echo $$key > build/eco/rtl.key; echo "eco-rtl: patched copy in $(ECO_RTL) ($$key)"

# ----------------------------------------------------------------------------
# Low-power RTL: the ECO RTL with the clock gates of lowpower/ applied
# ----------------------------------------------------------------------------

LOWPOWER_RTL = build/lowpower/rtl

.PHONY: lowpower-rtl bench-lowpower

lowpower-rtl:
	@key=$$(cat $$(find rtl eco lowpower -name '*.sv' -o -name '*.patch' | sort) | sha256sum | cut -c1-16); \
	if [ "$$(cat build/lowpower/rtl.key 2>/dev/null)" = "$$key" ]; then echo "lowpower-rtl: up to date ($$key)"; exit 0; fi; \
	rm -rf build/lowpower/rtl build/lowpower/rtl.key && mkdir -p build/lowpower && cp -r rtl build/lowpower/rtl && \
	for patch in eco/*.patch lowpower/*.patch; do patch -s -p1 -d build/lowpower < $$patch || exit 1; done; \
	echo $$key > build/lowpower/rtl.key; echo "lowpower-rtl: patched copy in $(LOWPOWER_RTL) ($$key)"

bench-lowpower: lowpower-rtl
	BENCH_VARIANT=lowpower bash tests/bench/run.sh

# ----------------------------------------------------------------------------
# Discards bench: the testbench with a step of its own
# ----------------------------------------------------------------------------

# The testbench is a locked file, so the step that writes discarded beats in
# front of stored groups stands in a patch (tests/bench/ingest_discards.patch)
# applied to a copy. Sign-off runs the copy as an extra bench
# (signoff/lerma_fec.toml).
DISCARDS_BENCH = build/bench/discards

.PHONY: discards-bench bench-discards

discards-bench:
	@key=$$(cat tb/lerma_fec_tb.sv tests/bench/ingest_discards.patch | sha256sum | cut -c1-16); \
	if [ "$$(cat $(DISCARDS_BENCH)/key 2>/dev/null)" = "$$key" ]; then echo "discards-bench: up to date ($$key)"; exit 0; fi; \
	rm -rf $(DISCARDS_BENCH) && mkdir -p $(DISCARDS_BENCH)/tb && cp tb/lerma_fec_tb.sv $(DISCARDS_BENCH)/tb/ && \
	patch -s -p1 -d $(DISCARDS_BENCH) < tests/bench/ingest_discards.patch && \
	echo $$key > $(DISCARDS_BENCH)/key && echo "discards-bench: patched copy in $(DISCARDS_BENCH) ($$key)"

# Its run ingest_errors on the frozen, ECO and low-power RTL
bench-discards: discards-bench eco-rtl lowpower-rtl
	BENCH_TB=discards bash tests/bench/run.sh
	BENCH_TB=discards BENCH_VARIANT=eco bash tests/bench/run.sh
	BENCH_TB=discards BENCH_VARIANT=lowpower bash tests/bench/run.sh

-include flow/flow.mk
-include flow/lowpower.mk
-include flow/checks.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ENGINE_PLACED = $(ENGINE_RESULTS)/3_place.odb
TOP_SYNTH     = $(TOP_RESULTS)/1_2_yosys.v

ci-model:
	$(PYTHON) model/test_model.py

# Bench, coverage and mutants of the frozen RTL, both levels side by side
CI_FUNCTION_CORES ?= 4

ci-function: ci-function-top ci-function-engine

ci-function-top: discards-bench
	$(SIGNOFF) run signoff/lerma_fec.toml --only lock,design,bench,coverage,mutants,faults -j $(CI_FUNCTION_CORES) \
	  --out build/signoff/ci/lerma_fec

ci-function-engine:
	$(SIGNOFF) run signoff/turbo_engine.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) \
	  --out build/signoff/ci/turbo_engine

# ECO bench at both levels
CI_ECO_CORES ?= 3

ci-eco: eco-rtl discards-bench
	$(SIGNOFF) run signoff/lerma_fec.toml -D variant=eco --only lock,design,bench -j $(CI_ECO_CORES) \
	  --out build/signoff/ci/lerma_fec-eco
	$(SIGNOFF) run signoff/turbo_engine.toml -D variant=eco --only lock,design,bench -j $(CI_ECO_CORES) \
	  --out build/signoff/ci/turbo_engine-eco

# Low-power bench at both levels
ci-lowpower: lowpower-rtl discards-bench
	$(SIGNOFF) run signoff/lerma_fec.toml -D variant=lowpower --only lock,design,bench -j $(CI_ECO_CORES) \
	  --out build/signoff/ci/lerma_fec-lowpower
	$(SIGNOFF) run signoff/turbo_engine.toml -D variant=lowpower --only lock,design,bench -j $(CI_ECO_CORES) \
	  --out build/signoff/ci/turbo_engine-lowpower

# The top's synthesis reads the engine's timing views. CI writes them from the
# clocked partition with placement parasitics, into a folder of their own, so
# that it need not route the partition first.
CI_VIEWS = $(FLOW_BUILD)/turbo_engine/ci_views

ci-views: flow-ci
	mkdir -p $(CI_VIEWS)
	for corner in slow fast typ; do \
	  lef=0; [ $$corner = slow ] && lef=1; \
	  case $$corner in slow) libs='$(ENGINE_CORNER_LIBS_slow)';; fast) libs='$(ENGINE_CORNER_LIBS_fast)';; \
	    *) libs='$(ENGINE_CORNER_LIBS_typ)';; esac; \
	  ABSTRACT_ODB=$(ENGINE_RESULTS)/4_cts.odb ABSTRACT_SDC=constraints/turbo_engine.sdc ABSTRACT_SPEF= ABSTRACT_OPEN_LAYERS=TopMetal1 \
	    ABSTRACT_CORNER=$$corner ABSTRACT_LIBS="$$libs" ABSTRACT_OUT=$(CI_VIEWS) ABSTRACT_LEF=$$lef \
	    openroad -exit -no_init -threads $(FLOW_CORES) flow/lib/abstract.tcl \
	    > $(CI_VIEWS)/abstract_$$corner.log 2>&1 || { tail $(CI_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done

ci-flow: ci-views
	$(MAKE) lerma_fec-synth ORFS_SETTINGS=ENGINE=$(CI_VIEWS)

ci-early: ci-flow
	$(SIGNOFF) run signoff/turbo_engine.toml --early $(ENGINE_PLACED) --out build/signoff/ci/turbo_engine.early
	$(SIGNOFF) run signoff/lerma_fec.toml --early $(TOP_SYNTH) --out build/signoff/ci/lerma_fec.early

# The function checks of the three designs and the flow's steps run side by
# side; each signoff run keeps its own output folder.
ci: ci-model xcheck antenna-cases bench-discards
	$(MAKE) --no-print-directory -j5 ci-function ci-eco ci-lowpower ci-early
	@echo "ci: all steps passed"
