# charlock_cpe_tpl2, the derivative with two 1024x64 template SRAMs. Its functional constraints add the two-cycle
# template reads to the base's, in one file that the flow reads.
DESIGN_FILE := designs/charlock_cpe_tpl2.json
DESIGN_TOP := charlock_cpe_tpl2
DESIGN_PREFIX := u_cpe.
DESIGN_DEFINES := CPE_TPL2
DESIGN_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
DESIGN_SETTINGS := flow/tpl2/settings.tcl
FLOW_BUILD ?= build/tpl2
FUNC_SDC := $(FLOW_BUILD)/func.sdc
# Synthesis sees the hierarchy, where the flat names of the read multicycles match nothing; the paths they relax
# hold no logic
SYNTH_SDC := constraints/func.sdc
SHIFT_SDC := $(FLOW_BUILD)/shift.sdc

$(FLOW_BUILD)/func.sdc: constraints/func.sdc constraints/tpl2_reads.sdc | $(FLOW_BUILD)
	cat $^ > $@

$(FLOW_BUILD)/shift.sdc: constraints/shift.sdc constraints/tpl2_reads.sdc | $(FLOW_BUILD)
	cat $^ > $@
FLOORPLAN_FILES := flow/tpl2/floorplan.tcl flow/tpl2/pin_plan.tcl
MODE_SDC_EXTRA := constraints/tpl2_reads.sdc
CHECK_SDC_DIR := $(FLOW_BUILD)

# Build folders of the derivative's checks and pattern sets
CHECKS_BUILD := $(FLOW_BUILD)/checks
ATPG_BUILD := $(FLOW_BUILD)/atpg
ATSPEED_BUILD := $(FLOW_BUILD)/atspeed
POWER_BUILD := $(FLOW_BUILD)/test_power
VERSION_EXPECTED := 0x01
SRAM_CONE_MACRO := RM_IHPSG13_1P_1024x64_c2_bm_bist
