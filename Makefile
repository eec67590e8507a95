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

.PHONY: help test ci model-test vectors bench signoff-quick signoff-early

help:
	@echo "make test      the checks that CI runs (model, bench, mutants, coverage, flow to placement, equivalence, early sign-off, floorplan)"
	@echo "make bench     sign-off of the design and the bench on the RTL"
	@echo "make signoff   the whole flow to GDS and the whole sign-off with the project's own scripts"
	@echo "make vectors   regenerate tests/cases from the reference model"

# reference model and vectors
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

vectors:
	$(PYTHON) tests/gen_cases.py

# function on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench

test ci: model-test
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) flow-ci
	$(MAKE) eqcheck
	$(MAKE) signoff-early

signoff-early:
	signoff run $(CONFIG) --early $(PLACED_DEF)
