# Physical flow through placement

FLOW_BUILD ?= build/flow
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SYNTH_SDC ?= $(FUNC_SDC)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
PLACED_DEF := $(FLOW_BUILD)/3_3_place.def
export FLOW_BUILD FUNC_SDC SHIFT_SDC

.PHONY: synth floorplan place flow-ci equivalence floorplan-check-bad pin-plan

# The pin plan of release 1.0, written again from its abstract (RELEASE_LEF, built from a checkout of abc71a8)
pin-plan:
	$(PYTHON) scripts/pin_plan.py $(RELEASE_LEF) "1.0 (commit abc71a8)" flow/pin_plan.tcl

$(FLOW_BUILD):
	mkdir -p $@

# Synthesis. The layout is release 1.9's, laid out from release 1.9's RTL: this RTL with eco/release19_rtl.patch
# applied, in a copy in the build folder. Release 1.10's change is then made on its routed database (below), and
# the synthesis of this RTL is the reference that sign-off proves the final netlist equal to.
LAYOUT_SRC := $(FLOW_BUILD)/release19
LAYOUT_RTL_FILES = $(addprefix $(LAYOUT_SRC)/,$(RTL_FILES))
CHANGE_SYNTH := $(FLOW_BUILD)/change/synth.v

synth: $(FLOW_BUILD)/synth.v $(CHANGE_SYNTH)

$(LAYOUT_SRC)/.patched: eco/release19_rtl.patch $(RTL_FILES) | $(FLOW_BUILD)
	rm -rf $(LAYOUT_SRC)
	mkdir -p $(LAYOUT_SRC)
	cp -r rtl $(LAYOUT_SRC)/
	patch -s -p1 -d $(LAYOUT_SRC) --no-backup-if-mismatch < eco/release19_rtl.patch
	touch $@

$(FLOW_BUILD)/synth.v: tools/synth.tcl $(LAYOUT_SRC)/.patched $(SYNTH_SDC) | $(FLOW_BUILD)
	$(call synthesize,$(FLOW_BUILD),$(LAYOUT_RTL_FILES))

$(CHANGE_SYNTH): tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC)
	$(call synthesize,$(FLOW_BUILD)/change,$(RTL_FILES))

# Stages, each from the database of the one before
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/synth.v flow/setup.tcl $(DESIGN_SETTINGS) $(FLOORPLAN_FILES) $(FUNC_SDC)
	$(PNR) -log $(FLOW_BUILD)/2_1_floorplan.log $(firstword $(FLOORPLAN_FILES))

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/scan_swap.tcl flow/observe_points.tcl
	$(PNR) -log $(FLOW_BUILD)/2_2_scan.log flow/scan_swap.tcl

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/2_2_scan.odb flow/pdn.tcl
	$(PNR) -log $(FLOW_BUILD)/2_3_pdn.log flow/pdn.tcl

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_3_pdn.odb flow/global_place.tcl
	$(PNR) -log $(FLOW_BUILD)/3_1_global_place.log flow/global_place.tcl

$(FLOW_BUILD)/3_2_scan_stitch.odb: $(FLOW_BUILD)/3_1_global_place.odb flow/scan_stitch.tcl
	$(PNR) -log $(FLOW_BUILD)/3_2_scan_stitch.log flow/scan_stitch.tcl

$(FLOW_BUILD)/3_3_place.odb: $(FLOW_BUILD)/3_2_scan_stitch.odb flow/place.tcl
	$(PNR) -log $(FLOW_BUILD)/3_3_place.log flow/place.tcl

place: $(FLOW_BUILD)/3_3_place.odb

# Flow through placement with its checks
flow-ci: $(FLOW_BUILD)/check_func.ok $(FLOW_BUILD)/check_shift.ok $(FLOW_BUILD)/floorplan_check.ok

$(FLOW_BUILD)/check_%.ok: $(FLOW_BUILD)/3_3_place.odb flow/check.tcl $(CHECK_SDC_DIR)/%.sdc
	$(check_placed)
	touch $@

$(FLOW_BUILD)/check_%.ok: CHECK_SDC = $(CHECK_SDC_DIR)/$*.sdc
$(FLOW_BUILD)/check_%.ok: CHECK_MODE = $*

# Equivalence of the last netlist of the flow with the RTL
PLACED_NETLIST := $(FLOW_BUILD)/3_3_place.v

equivalence: $(FLOW_BUILD)/3_3_place.odb
	$(equivalence_check)

# Floorplan and scan targets, at the floorplan and on the placed design
$(FLOW_BUILD)/floorplan_check.ok: $(FLOW_BUILD)/3_3_place.odb scripts/check_floorplan.tcl $(DESIGN_SETTINGS)
	CHECK_DEF=$(FLOW_BUILD)/2_1_floorplan.def CHECK_STAGE=floorplan \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/floorplan_check.log 2>&1 \
	  || { grep -E "^FAIL|^Error" $(FLOW_BUILD)/floorplan_check.log; exit 1; }
	CHECK_DEF=$(FLOW_BUILD)/3_3_place.def CHECK_STAGE=placed \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl >> $(FLOW_BUILD)/floorplan_check.log 2>&1 \
	  || { grep -E "^FAIL|^Error" $(FLOW_BUILD)/floorplan_check.log; exit 1; }
	grep -E "^die|^chain|targets met" $(FLOW_BUILD)/floorplan_check.log
	touch $@

# The floorplan check must fail on a perturbed copy of the placed layout
floorplan-check-bad: $(FLOW_BUILD)/3_3_place.odb
	CHECK_DEF=$(FLOW_BUILD)/3_3_place.def BAD_DEF=$(FLOW_BUILD)/floorplan_bad.def \
	  openroad -no_init -no_splash -exit tests/floorplan_bad_rotated.tcl > $(FLOW_BUILD)/floorplan_bad.log 2>&1
	! CHECK_DEF=$(FLOW_BUILD)/floorplan_bad.def CHECK_STAGE=placed \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl >> $(FLOW_BUILD)/floorplan_bad.log 2>&1
	grep -q "is placed R90" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "is R0, not MX" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "chain 3: 0 scan loads after scan_in" $(FLOW_BUILD)/floorplan_bad.log
	grep "^FAIL" $(FLOW_BUILD)/floorplan_bad.log

# Clock trees, routing and the final layout
CTS_ODB := $(FLOW_BUILD)/4_1_cts.odb
GRT_ODB := $(FLOW_BUILD)/5_1_grt.odb
ROUTED_ODB := $(FLOW_BUILD)/5_2_route.odb
ECO_ODB := $(FLOW_BUILD)/5_3_eco.odb
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_ODB := $(FINAL_DIR)/$(DESIGN_TOP).odb
FINAL_GDS := $(FINAL_DIR)/$(DESIGN_TOP).gds
STAGE_SETUP := flow/setup.tcl $(DESIGN_SETTINGS)

.PHONY: cts route eco change final views picture congestion-picture spare-picture

$(CTS_ODB): $(FLOW_BUILD)/3_3_place.odb flow/cts.tcl $(STAGE_SETUP)
	$(PNR) -log $(FLOW_BUILD)/4_1_cts.log flow/cts.tcl

$(GRT_ODB): $(CTS_ODB) flow/global_route.tcl
	$(PNR) -log $(FLOW_BUILD)/5_1_grt.log flow/global_route.tcl

$(ROUTED_ODB): $(GRT_ODB) flow/detail_route.tcl
	$(PNR) -log $(FLOW_BUILD)/5_2_route.log flow/detail_route.tcl

# Antennas of the routed layout by sign-off's rule, in the open timer, which reads the DEF
ANTENNA_PINS := $(FLOW_BUILD)/5_2_antenna_pins.txt

$(ANTENNA_PINS): $(ROUTED_ODB) flow/antenna_check.tcl
	openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/antenna_check.tcl > $(FLOW_BUILD)/5_2_antenna_check.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/5_2_antenna_check.log; exit 1; }
	grep "^antennas:" $(FLOW_BUILD)/5_2_antenna_check.log

# Closing repairs on the routed layout, which leave a passing one as it is
$(ECO_ODB): $(ROUTED_ODB) $(ANTENNA_PINS) flow/eco.tcl $(STAGE_SETUP)
	$(PNR) -log $(FLOW_BUILD)/5_3_eco.log flow/eco.tcl

# Release 1.10's change on release 1.9's routed database. The database must be release 1.9's byte for byte
# (eco/release19_layout.md5, from the build of its release commit). eco/eco_plan.py finds the endpoints whose
# function the change alters, from both synthesized netlists and the routed one, and writes the edits;
# eco/change.tcl makes them, places the new cells with every other cell locked and routes the changed nets; and
# eco/change_repair.tcl repairs the new cells and nets alone.
BASE_CHECK := $(FLOW_BUILD)/5_3_eco_release19.ok
PLAN_TCL := $(FLOW_BUILD)/5_4_plan.tcl
CHANGE_ODB := $(FLOW_BUILD)/5_4_change.odb
CHANGE_REPAIRED_ODB := $(FLOW_BUILD)/5_5_change.odb

$(BASE_CHECK): $(ECO_ODB) eco/release19_layout.md5
	expected=$$(awk '$$2 == "$(DESIGN_TOP)" {print $$1}' eco/release19_layout.md5); \
	found=$$(md5sum < $(FLOW_BUILD)/5_3_eco.def | cut -d' ' -f1); \
	test -n "$$expected" && test "$$found" = "$$expected" \
	  || { echo "FAIL change: the rebuilt 5_3_eco.def ($$found) is not release 1.9's ($$expected)"; exit 1; }
	touch $@

$(PLAN_TCL): $(BASE_CHECK) $(FLOW_BUILD)/synth.v $(CHANGE_SYNTH) eco/eco_plan.py eco/netlist.tcl
	$(PNR) -log $(FLOW_BUILD)/5_4_netlist.log eco/netlist.tcl
	$(PYTHON) eco/eco_plan.py $(FLOW_BUILD)/synth.v $(CHANGE_SYNTH) $(FLOW_BUILD)/5_3_eco.v $(FLOW_BUILD)/5_3_eco.def \
	  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $@ $(FLOW_BUILD)/5_4_plan.json $(LAYOUT_LEFS) \
	  > $(FLOW_BUILD)/5_4_plan.log
	cat $(FLOW_BUILD)/5_4_plan.log

$(CHANGE_ODB): $(PLAN_TCL) eco/change.tcl eco/eco_state.tcl $(STAGE_SETUP)
	ECO_PLAN=$(PLAN_TCL) $(PNR) -log $(FLOW_BUILD)/5_4_change.log eco/change.tcl

$(CHANGE_REPAIRED_ODB): $(CHANGE_ODB) eco/change_repair.tcl eco/eco_state.tcl $(STAGE_SETUP)
	$(PNR) -log $(FLOW_BUILD)/5_5_change.log eco/change_repair.tcl

change: $(CHANGE_REPAIRED_ODB)

$(FINAL_ODB): $(CHANGE_REPAIRED_ODB) flow/finish.tcl
	$(PNR) -log $(FLOW_BUILD)/6_final.log flow/finish.tcl

cts: $(CTS_ODB)
route: $(ROUTED_ODB)
eco: $(ECO_ODB)
final: $(FINAL_GDS)

# GDS: the routed DEF streamed by KLayout with the platform's layer properties, and merged with the layouts of the
# cells and SRAMs. The technology file names its LEFs relative to the DEF's folder, or the vias are lost. Warnings
# on the SRAM LEFs' bit-cell kit cells, which have no layout, and on blockages, which have no layer, are expected.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
              $(foreach macro,$(DESIGN_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
LAYOUT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(DESIGN_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
PYTHON_EXE ?= python3

$(FINAL_GDS): $(FINAL_ODB)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(FINAL_DIR)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(FINAL_DIR) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_.*' klayout -zz -rd design_name=$(DESIGN_TOP) \
	  -rd in_def=$(FINAL_DIR)/$(DESIGN_TOP).def -rd in_files="$(LAYOUT_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	! grep -v -e "Matches GDS_ALLOW_EMPTY" -e "purpose 'BLOCKAGE'" -e "purpose 'REGION'" $(FINAL_DIR)/gds.log | grep -iE "error|warning"

# Hand-off views. The constraints of both modes are written for the chip without the sign-off command's helper.
# Liberty is written one session a corner, from the functional constraints without the driving cells, which would
# otherwise be counted into every arc of the timing model.
VIEWS_DIR := $(FLOW_BUILD)/views
HANDOFF_SDC := $(foreach mode,func shift capture atspeed,$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc)
MODEL_SDC := $(FLOW_BUILD)/timing_model.sdc
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN_TOP).gds $(VIEWS_DIR)/$(DESIGN_TOP).v $(HANDOFF_SDC) \
              $(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib $(VIEWS_DIR)/$(DESIGN_TOP)_fast.lib

views: $(VIEW_FILES)
	ls $(VIEWS_DIR)

$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: constraints/%.sdc $(MODE_SDC_EXTRA) flow/handoff_sdc.tcl | $(VIEWS_DIR)
	tclsh flow/handoff_sdc.tcl $@ $< $(MODE_SDC_EXTRA)

$(MODEL_SDC): $(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc
	grep -v set_driving_cell $< > $@

# The slow session also writes the LEF abstract, and each session its corner's SPEF
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(FINAL_ODB) $(MODEL_SDC) flow/views.tcl flow/spef_scale.tcl | $(VIEWS_DIR)
	VIEW_CORNER=$* VIEW_SDC=$(MODEL_SDC) $(PNR) -log $(VIEWS_DIR)/views_$*.log flow/views.tcl

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(FINAL_GDS) | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).v: $(FINAL_ODB) | $(VIEWS_DIR)
	cp $(FINAL_DIR)/$(DESIGN_TOP).v $@

$(VIEWS_DIR):
	mkdir -p $@

# Picture of the routed layout, drawn by KLayout from the GDS
LAYOUT_PICTURE ?= runs/layout.png
picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(FINAL_GDS) scripts/layout_picture.py
	mkdir -p runs
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_GDS) $(PLATFORM_DIR)/sg13g2.lyp $@ 1000 $(FINAL_DIR)/$(DESIGN_TOP).def

# Congestion map of the final layout's global routing, and the places of the spare flops
congestion-picture: runs/congestion.png

runs/congestion.png: $(FINAL_GDS) scripts/congestion_picture.py
	$(PYTHON_EXE) scripts/congestion_picture.py $(FINAL_DIR)/charlock_cpe.def $(FLOW_BUILD)/5_1_congestion.rpt $@ 800

spare-picture: runs/spares.png

runs/spares.png: $(FINAL_GDS) scripts/congestion_picture.py scripts/spare_cells.py
	$(PYTHON) scripts/spare_cells.py $(FINAL_DIR)/charlock_cpe.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --max-distance 1e9 --points $(FLOW_BUILD)/spare_flops.txt > /dev/null
	$(PYTHON_EXE) scripts/congestion_picture.py $(FINAL_DIR)/charlock_cpe.def $(FLOW_BUILD)/spare_flops.txt $@ 800
