# Release 1.3: the change of eco/ on the routed database of release 1.2

ECO_BUILD := build/eco1
RELEASE_BUILD := build/flow
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/charlock_cpe_eco1.toml
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/template_access.patch
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/models/* tests/*.sv model/*.py)
ECO_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
           $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

.PHONY: eco-src eco-synth eco eco-final eco-views eco-bench eco-test eco-signoff eco-checks eco-lef-check \
        eco-lef-check-bad eco-views-check

# Patched copy of the sources; the frozen design's own files stay as they are
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The stages below are not defined again when the flow's own rules run on the change's build folder
ifneq ($(FLOW_BUILD),$(ECO_BUILD))

# Synthesis of the patched RTL with the script of release 1.2
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(ECO_SRC)/.patched tools/synth.tcl $(FUNC_SDC)
	$(synthesize)

$(ECO_BUILD)/synth.v: FLOW_BUILD = $(ECO_BUILD)
$(ECO_BUILD)/synth.v: RTL_FILES = $(ECO_RTL_FILES)

# The edits: changed cones copied in, dead cells out, new flops stitched and clocked
$(ECO_BUILD)/plan.tcl: $(ECO_BUILD)/synth.v $(RELEASE_BUILD)/synth.v $(RELEASE_BUILD)/final/charlock_cpe.odb \
                       eco/eco_plan.py
	$(PYTHON) eco/eco_plan.py $(RELEASE_BUILD)/synth.v $(ECO_BUILD)/synth.v $(RELEASE_BUILD)/final/charlock_cpe.v \
	  $(RELEASE_BUILD)/final/charlock_cpe.def $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $@ $(ECO_BUILD)/plan.json \
	  $(ECO_LEFS) | tee $(ECO_BUILD)/plan.log

# Edits, placement of the new cells and routing of the changed nets
$(ECO_BUILD)/5_2_route.odb: $(ECO_BUILD)/plan.tcl eco/eco1_patch.tcl eco/eco_state.tcl $(STAGE_SETUP)
	rm -rf $(ECO_BUILD)/final $(ECO_BUILD)/views
	FLOW_BUILD=$(ECO_BUILD) ECO_PLAN=$(ECO_BUILD)/plan.tcl $(PNR) -log $(ECO_BUILD)/5_2_route.log eco/eco1_patch.tcl

# Timing repair of the new cells and nets alone
$(ECO_BUILD)/5_3_eco.odb: $(ECO_BUILD)/5_2_route.odb eco/eco1_repair.tcl eco/eco_state.tcl $(STAGE_SETUP)
	rm -rf $(ECO_BUILD)/final $(ECO_BUILD)/views
	FLOW_BUILD=$(ECO_BUILD) $(PNR) -log $(ECO_BUILD)/5_3_eco.log eco/eco1_repair.tcl

eco: $(ECO_BUILD)/5_3_eco.odb

endif

# Fill, final database, GDS and views by the stages of release 1.2
eco-final: $(ECO_BUILD)/5_3_eco.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/5_3_eco.odb final

eco-views: eco-final
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/5_3_eco.odb views

# Checks of the patched design on its RTL, as CI runs them
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/charlock_cpe_eco1-bench

eco-test: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q tests/test_model.py
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	  --out build/signoff/charlock_cpe_eco1-ci

# Whole sign-off of the change and the project's checks on its layout
eco-signoff: eco-views
	status=0; \
	signoff run $(ECO_CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

eco-checks:
	$(MAKE) --no-print-directory checks FLOW_BUILD=$(ECO_BUILD) CHECKS_BUILD=build/checks-eco1 \
	  SIGNOFF_BUILD=build/signoff/charlock_cpe_eco1 FLOORPLAN_DEF=$(RELEASE_BUILD)/2_1_floorplan.def \
	  SCAN_DEF=$(RELEASE_BUILD)/2_2_scan.def SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt UNGATED_GROUPS=eco/ungated_groups.txt \
	  SYNTH_NETLIST="$(ECO_BUILD)/synth.v --also $(RELEASE_BUILD)/synth.v"

# The change's abstract against release 1.2's: pins, supply straps and obstructions equal
eco-lef-check:
	$(PYTHON) eco/lef_compare.py $(RELEASE_BUILD)/views/charlock_cpe.lef $(ECO_BUILD)/views/charlock_cpe.lef

# The compare must fail on a copy with the pin m_axis_tdata[0] moved 1 um north
eco-lef-check-bad:
	mkdir -p build/checks-eco1/bad
	sed 's/RECT  1910.16 334.22 1910.88 334.42 ;/RECT  1910.16 335.22 1910.88 335.42 ;/' \
	  $(ECO_BUILD)/views/charlock_cpe.lef > build/checks-eco1/bad/charlock_cpe.lef
	! $(PYTHON) eco/lef_compare.py $(RELEASE_BUILD)/views/charlock_cpe.lef build/checks-eco1/bad/charlock_cpe.lef \
	  > build/checks-eco1/bad/lef_compare.log
	grep -q "^FAIL lef: pin m_axis_tdata\[0\] differs in its shapes" build/checks-eco1/bad/lef_compare.log
	@echo "PASS eco-lef-check-bad: the abstract compare fails on a pin moved by 1 um"

# The change's hand-off views read back as the chip reads them, and its abstract against release 1.2's
eco-views-check: eco-views
	$(MAKE) --no-print-directory views-check FLOW_BUILD=$(ECO_BUILD) CHECKS_BUILD=build/checks-eco1
	$(MAKE) --no-print-directory eco-lef-check
