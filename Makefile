# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: all cases bench xcheck ci ci-model ci-function ci-early ci-flow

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

ci-flow: flow-ci lerma_fec-synth

ci-early: ci-flow
	$(SIGNOFF) run signoff/turbo_engine.toml --early $(ENGINE_PLACED) --out build/signoff/ci/turbo_engine.early
	$(SIGNOFF) run signoff/lerma_fec.toml --early $(TOP_SYNTH) --out build/signoff/ci/lerma_fec.early

ci: ci-model xcheck ci-function ci-flow ci-early
	@echo "ci: all steps passed"
