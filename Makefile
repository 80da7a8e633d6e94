# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: all cases bench xcheck ci ci-model ci-function ci-early ci-flow ci-views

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

xcheck:
	bash tests/xcheck/run.sh

-include flow/flow.mk
-include flow/checks.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ENGINE_PLACED = $(ENGINE_RESULTS)/3_place.odb
TOP_SYNTH     = $(TOP_RESULTS)/1_2_yosys.v

ci-model:
	$(PYTHON) model/test_model.py

ci-function:
	$(SIGNOFF) run signoff/lerma_fec.toml --only lock,design,bench,mutants --out build/signoff/ci/lerma_fec
	$(SIGNOFF) run signoff/turbo_engine.toml --only lock,design,bench,mutants --out build/signoff/ci/turbo_engine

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

ci: ci-model xcheck ci-function ci-flow ci-early
	@echo "ci: all steps passed"
