# Abstract of this layout against an earlier release's, for a drop-in replacement. BASE_LEF is that release's LEF,
# built from its own commit (release 1.3: `make eco-views` at 9afdb6a, build/eco1/views/charlock_cpe.lef).

BASE_LEF ?= build/base/charlock_cpe.lef
LAYOUT_LEF ?= $(FLOW_BUILD)/views/charlock_cpe.lef

.PHONY: lef-compare lef-compare-bad

lef-compare:
	$(PYTHON) eco/lef_compare.py $(BASE_LEF) $(LAYOUT_LEF)

# The compare must fail on a copy with the pin m_axis_tdata[0] moved 1 um north
lef-compare-bad:
	mkdir -p $(CHECKS_BUILD)/bad
	sed 's/RECT  1910.16 334.22 1910.88 334.42 ;/RECT  1910.16 335.22 1910.88 335.42 ;/' \
	  $(LAYOUT_LEF) > $(CHECKS_BUILD)/bad/charlock_cpe.lef
	! $(PYTHON) eco/lef_compare.py $(BASE_LEF) $(CHECKS_BUILD)/bad/charlock_cpe.lef > $(CHECKS_BUILD)/bad/lef_compare.log
	grep -q "^FAIL lef: pin m_axis_tdata\[0\] differs in its shapes" $(CHECKS_BUILD)/bad/lef_compare.log
	@echo "PASS lef-compare-bad: the abstract compare fails on a pin moved by 1 um"

# Release 1.5: STATUS.EDGE_PEAK and version 0x03, a metal-only change on release 1.4's routed database. The
# patched sources are a copy in the build; rtl/ and the locked files stay release 1.4's.
ECO_BUILD := build/eco2
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/charlock_cpe_eco2.toml
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/models/* tests/*.sv tests/*.py model/*.py)
BASE_BUILD := build/flow

.PHONY: eco-src eco-model-test eco-bench eco-test eco eco-final eco-views eco-signoff eco-checks

eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-model-test: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q tests/test_model.py

eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/charlock_cpe_eco2-bench

# What CI runs of release 1.5: the patched model's tests, and the patched design, bench, coverage, mutants and the
# change's planted faults
eco-test: eco-model-test
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(CI_JOBS) \
	  --out build/signoff/charlock_cpe_eco2-ci

# The stages below are not defined again when the flow's own rules run on the change's build folder
ifneq ($(FLOW_BUILD),$(ECO_BUILD))

# Synthesis of the patched RTL with release 1.4's script: the reference that sign-off's equiv compares the
# change's netlist with, register by register
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(ECO_SRC)/.patched tools/synth.tcl $(FUNC_SDC)
	$(synthesize)

$(ECO_BUILD)/synth.v: FLOW_BUILD = $(ECO_BUILD)
$(ECO_BUILD)/synth.v: RTL_FILES = $(ECO_RTL_FILES)

# The change starts from release 1.4's routed database as this checkout rebuilds it, and only if its final DEF is
# R24's byte for byte (eco/release14_def.md5)

base_def_check = sed 's|FINAL_DEF|$(1)|' eco/release14_def.md5 | md5sum -c - \
	  || { echo "FAIL change: the rebuilt release 1.4 DEF is not R24's; the change does not apply"; false; }

$(ECO_BUILD)/base.ok: $(FINAL_GDS) eco/release14_def.md5
	mkdir -p $(ECO_BUILD)
	$(call base_def_check,$(FINAL_DIR)/charlock_cpe.def)
	touch $@

# The goal on nets_rerouted is the count of the nets whose pins the edit touched
nets_goal_check = touched=$$(wc -l < $(1)); \
	goal=$$(awk '/figure = "nets_rerouted"/ {found = 1; next} found && /^max/ {print $$3; exit}' $(ECO_CONFIG)); \
	echo "nets whose pins the change touches: $$touched; goal nets_rerouted at most $$goal"; \
	test "$$touched" = "$$goal" || { echo "FAIL change: the goal in $(ECO_CONFIG) is not the edit's count"; false; }

# The spare groups that the patched RTL takes, which the edit must choose too
ECO_GROUPS = $(shell sed -n 's/^ *localparam int \(EDGE_EVENT_GROUP\|EDGE_FLAG_GROUP\) = \([0-9]*\);/\1=\2/p' \
               $(ECO_SRC)/rtl/charlock_cpe.sv | sed 's/EDGE_EVENT_GROUP/EVENT_GROUP/; s/EDGE_FLAG_GROUP/FLAG_GROUP/')

# Edit, route of the changed nets alone and splice; then the final database and its timing
$(ECO_BUILD)/6_3_patched.def: $(ECO_BUILD)/base.ok $(ECO_SRC)/.patched eco/change.sh eco/edge_peak.tcl \
                              eco/edge_peak_route.tcl eco/blocked_pins.py eco/def_splice.py flow/settings.tcl $(SHIFT_SDC)
	rm -rf $(ECO_BUILD)/final $(ECO_BUILD)/views
	test -n "$(ECO_GROUPS)"
	BASE_BUILD=$(BASE_BUILD) FLOW_BUILD=$(ECO_BUILD) $(ECO_GROUPS) PNR="$(PNR)" eco/change.sh

ECO_FINAL := $(ECO_BUILD)/final/charlock_cpe.odb

$(ECO_FINAL): $(ECO_BUILD)/6_3_patched.def eco/edge_peak_final.tcl eco/edge_peak_antenna.tcl
	FLOW_BUILD=$(ECO_BUILD) $(PNR) -log $(ECO_BUILD)/6_3_final.log eco/edge_peak_final.tcl
	grep "^worst setup" $(ECO_BUILD)/6_3_timing.txt
	@$(call nets_goal_check,$(ECO_BUILD)/eco_nets.txt)
	FLOW_BUILD=$(ECO_BUILD) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit eco/edge_peak_antenna.tcl \
	  > $(ECO_BUILD)/6_3_antenna_check.log 2>&1 || { tail -20 $(ECO_BUILD)/6_3_antenna_check.log; exit 1; }
	grep "^antennas:" $(ECO_BUILD)/6_3_antenna_check.log

eco: $(ECO_FINAL)

endif

# GDS and hand-off views of the change by the flow's own rules, on its final database
eco-final: $(ECO_FINAL)
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) -o $(ECO_FINAL) final

eco-views: eco-final $(ECO_BUILD)/synth.v
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) -o $(ECO_FINAL) views

# The project's checks on the change's layout, as on the base. Floorplan, scan swap and synthesis are release
# 1.4's; the scan chains, the routing log and the sign-off extraction are the change's. The spare check records
# its distance without the base's bar, and the version check expects 0x03.
ECO_CHECKS_BUILD := build/checks-eco2
ECO_SIGNOFF_BUILD := build/signoff/charlock_cpe_eco2

ECO_CHECK_VARS = FLOW_BUILD=$(ECO_BUILD) CHECKS_BUILD=$(ECO_CHECKS_BUILD) SIGNOFF_BUILD=$(ECO_SIGNOFF_BUILD) \
  FLOORPLAN_DEF=$(BASE_BUILD)/2_1_floorplan.def SCAN_DEF=$(BASE_BUILD)/2_2_scan.def SYNTH_NETLIST=$(BASE_BUILD)/synth.v \
  GRT_LOG=$(ECO_BUILD)/6_2_route.log VERSION_EXPECTED=0x03 SPARE_FLAGS=--changed

# Every check as on the base, and each lane's loop within 0.02 ns of R24's
eco-checks:
	status=0; \
	$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory lane-compare $(ECO_CHECK_VARS) || status=1; \
	exit $$status

# Pictures of the change: its new wiring and the spare cells it takes, over the die; and the mask layers of its GDS
# that differ from release 1.4's
eco-picture: runs/eco2_change.png runs/eco2_spares_used.png

runs/eco2_change.png: $(ECO_BUILD)/final/charlock_cpe.gds scripts/change_picture.py scripts/spare_cells.py
	$(PYTHON) scripts/spare_cells.py $(ECO_BUILD)/final/charlock_cpe.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --max-distance 1e9 --changed --taken $(ECO_BUILD)/spares_taken.txt > /dev/null
	$(PYTHON_EXE) scripts/change_picture.py $(ECO_BUILD)/final/charlock_cpe.def $(ECO_BUILD)/eco_nets.txt \
	  $(ECO_BUILD)/spares_taken.txt $@ 1000

runs/eco2_spares_used.png: runs/eco2_change.png scripts/congestion_picture.py
	$(PYTHON_EXE) scripts/congestion_picture.py $(ECO_BUILD)/final/charlock_cpe.def $(ECO_BUILD)/spares_taken.txt $@ 800

eco-masks: $(ECO_BUILD)/mask_layers.txt

$(ECO_BUILD)/mask_layers.txt: $(ECO_BUILD)/final/charlock_cpe.gds $(FINAL_GDS) scripts/gds_layer_diff.py
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(FINAL_GDS) $(ECO_BUILD)/final/charlock_cpe.gds $(PLATFORM_DIR)/sg13g2.lyp > $@
	grep "^layers that differ" $@

# Slack of the paths into and out of each spare cell that the change takes, in both modes at each corner, on the
# sign-off run's extraction (a report for the run record)
ECO_PATHS := $(ECO_CHECKS_BUILD)/change_paths.txt

eco-paths:
	mkdir -p $(ECO_CHECKS_BUILD)
	: > $(ECO_PATHS)
	for mode in func shift; do for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  PATHS_DEF=$(ECO_BUILD)/final/charlock_cpe.def PATHS_SDC=constraints/$$mode.sdc PATHS_MODE=$$mode \
	  PATHS_CORNER=$${corner%%:*} PATHS_SPEF=$(ECO_SIGNOFF_BUILD)/parasitics/$${corner#*:}.spef \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit eco/change_paths.tcl 2>&1 \
	  | grep -E "^paths:|^g_spare" >> $(ECO_PATHS) || exit 1; done; done
	cat $(ECO_PATHS)

# The change's abstract against release 1.4's: pins, supply straps and obstructions equal
eco-lef-compare: eco-views
	$(MAKE) --no-print-directory lef-compare BASE_LEF=$(BASE_BUILD)/views/charlock_cpe.lef \
	  LAYOUT_LEF=$(ECO_BUILD)/views/charlock_cpe.lef

# The change's own checks on damaged inputs, where each must fail: release 1.4's DEF with one coordinate moved, the
# edit's net list one net short, the version check on a version it does not read, a final congestion report with
# tracks over the capacity, and a lane 0.05 ns below its reference
ECO_BAD := $(ECO_CHECKS_BUILD)/bad

eco-checks-bad:
	mkdir -p $(ECO_BAD)
	sed '0,/^DIEAREA ( 0 0 )/s//DIEAREA ( 0 10 )/' $(FINAL_DIR)/charlock_cpe.def > $(ECO_BAD)/base_moved.def
	! { $(call base_def_check,$(ECO_BAD)/base_moved.def); } > $(ECO_BAD)/base_check.log 2>&1
	grep -q "^FAIL change: the rebuilt release 1.4 DEF is not R24's" $(ECO_BAD)/base_check.log
	sed '$$d' $(ECO_BUILD)/eco_nets.txt > $(ECO_BAD)/eco_nets.txt
	! { $(call nets_goal_check,$(ECO_BAD)/eco_nets.txt); } > $(ECO_BAD)/nets_goal.log 2>&1
	grep -q "^FAIL change: the goal" $(ECO_BAD)/nets_goal.log
	@echo "PASS eco-checks-bad: the base DEF check fails on a moved outline and the goal check on a short net list"
	$(MAKE) --no-print-directory version-ties-bad overflow-report-bad lane-compare-bad $(ECO_CHECK_VARS)
