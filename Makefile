# Charlock-CPE build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

BUILD := build
TOP := charlock_cpe
CONFIG := signoff/$(TOP).toml
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk

.PHONY: help test ci model-test vectors bench signoff signoff-early

help:
	@echo "make test      the checks that CI runs (model, bench, mutants, coverage, flow to placement, equivalence,"
	@echo "               early sign-off, floorplan), and release 1.5's patched design: model, bench, coverage,"
	@echo "               mutants and its planted faults"
	@echo "make bench     sign-off of the design and the bench on the RTL"
	@echo "make signoff   the whole flow to GDS and the whole sign-off with the project's own scripts, for release 1.4"
	@echo "               and for release 1.5's metal-only change on it"
	@echo "make vectors   regenerate tests/cases from the reference model"

# reference model and vectors
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

vectors:
	$(PYTHON) tests/gen_cases.py

# function on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench

CI_JOBS ?= 8

test ci: model-test
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS)
	$(MAKE) flow-ci
	$(MAKE) equivalence
	$(MAKE) signoff-early
	$(MAKE) eco-test

signoff-early:
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(CI_JOBS)

# Whole sign-off: the flow to GDS, the hand-off views, the sign-off command and the project's own checks, for
# release 1.4's layout and then for release 1.5's change on it. The checks run even when the sign-off command fails,
# and any failure fails the target. SIGNOFF_FLAGS passes --record or --release to the sign-off command.
signoff: final views eco-views
	status=0; \
	signoff run $(CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks || status=1; \
	signoff run $(ECO_CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-lef-compare eco-masks || status=1; \
	exit $$status
