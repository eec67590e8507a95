# Physical flow through placement

FLOW_BUILD ?= build/flow
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLACED_DEF := $(FLOW_BUILD)/3_3_place.def
export FLOW_BUILD FUNC_SDC SHIFT_SDC

.PHONY: synth floorplan place flow-ci eqcheck floorplan-check-bad

$(FLOW_BUILD):
	mkdir -p $@

# Synthesis
synth: $(FLOW_BUILD)/synth.v

$(FLOW_BUILD)/synth.v: tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) | $(FLOW_BUILD)
	$(synthesize)

# Stages, each from the database of the one before
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/synth.v flow/setup.tcl flow/settings.tcl flow/floorplan.tcl $(FUNC_SDC)
	$(PNR) -log $(FLOW_BUILD)/2_1_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/scan_swap.tcl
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

$(FLOW_BUILD)/check_%.ok: $(FLOW_BUILD)/3_3_place.odb flow/check.tcl constraints/%.sdc
	$(check_placed)
	touch $@

$(FLOW_BUILD)/check_%.ok: CHECK_SDC = constraints/$*.sdc
$(FLOW_BUILD)/check_%.ok: CHECK_MODE = $*

# Equivalence of the last netlist of the flow with the RTL
PLACED_NETLIST := $(FLOW_BUILD)/3_3_place.v

eqcheck: $(FLOW_BUILD)/3_3_place.odb
	$(equivalence_check)

# Floorplan and scan targets, at the floorplan and on the placed design
$(FLOW_BUILD)/floorplan_check.ok: $(FLOW_BUILD)/3_3_place.odb scripts/check_floorplan.tcl flow/settings.tcl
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
