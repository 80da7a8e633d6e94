# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: all cases model-test bench xcheck ci ci-function ci-early ci-flow signoff clean

all: ci

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# ----------------------------------------------------------------------------
# Own simulations
# ----------------------------------------------------------------------------

bench:
	bash tests/bench/run.sh

xcheck:
	bash tests/xcheck/run.sh

-include flow/flow.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-function:
	$(SIGNOFF) run signoff/lerma_fec.toml --only lock,design,bench,mutants

ci: ci-function
