# Charlock-CPE build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

BUILD := build
PYTHON ?= python3

# The macro that a call builds: charlock_cpe, or the derivative with DESIGN=charlock_cpe_tpl2. Each has its design
# file, build folder and flow settings; the derivative is charlock_cpe's body compiled with CPE_TPL2 under u_cpe.
DESIGN ?= charlock_cpe
include flow/$(DESIGN).mk
TOP := $(DESIGN)
CONFIG := signoff/$(TOP).toml
export DESIGN_TOP DESIGN_PREFIX DESIGN_DEFINES DESIGN_MACROS DESIGN_SETTINGS

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk
include dft/dft.mk

.PHONY: help test ci model-test vectors bench signoff signoff-macro signoff-early

help:
	@echo "make test      the checks that CI runs (model, SRAM models, bench, coverage, mutants, planted faults, flow to"
	@echo "               placement, equivalence, early sign-off, floorplan), at both macros"
	@echo "DESIGN=charlock_cpe_tpl2  any target for the derivative (build/tpl2, signoff/charlock_cpe_tpl2.toml)"
	@echo "make bench     sign-off of the design and the bench on the RTL"
	@echo "make signoff   for both macros: the whole flow to GDS, the hand-off views and the whole sign-off with the"
	@echo "               project's own checks"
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
	$(MAKE) make-nesting-check make-nesting-check-bad
	$(MAKE) sram-model-compare sram-model-compare-bad atpg-test atspeed-test
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(CI_JOBS)
	$(MAKE) flow-ci
	$(MAKE) equivalence
	$(MAKE) signoff-early
	$(MAKE) DESIGN=charlock_cpe_tpl2 sram-model-compare sram-model-compare-bad
	signoff run signoff/charlock_cpe_tpl2.toml --only lock,design,bench,coverage,mutants,faults -j $(CI_JOBS)
	$(MAKE) DESIGN=charlock_cpe_tpl2 flow-ci
	$(MAKE) DESIGN=charlock_cpe_tpl2 equivalence
	$(MAKE) DESIGN=charlock_cpe_tpl2 signoff-early

signoff-early: $(CHANGE_SYNTH)
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(CI_JOBS)

# Whole sign-off: the flow to GDS, the hand-off views, the sign-off command and the project's own checks. The
# checks run even when the sign-off command fails, and any failure fails the target. SIGNOFF_FLAGS passes --record
# or --release to the sign-off command. The pattern sets need only the final netlist, so they are made beside the
# sign-off run (their log in build/patterns.log).
# Both macros, charlock_cpe first; each is signed off whole, and a failure of either fails the target
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-macro DESIGN=charlock_cpe || status=1; \
	$(MAKE) --no-print-directory signoff-macro DESIGN=charlock_cpe_tpl2 || status=1; \
	exit $$status

signoff-macro: final views $(MODE_SDCS)
	status=0; \
	$(MAKE) atspeed > $(FLOW_BUILD)/patterns.log 2>&1 & patterns=$$!; \
	signoff run $(CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$patterns || { status=1; tail -20 $(FLOW_BUILD)/patterns.log; }; \
	$(MAKE) checks || status=1; \
	exit $$status
