# charlock_cpe_tpl2, the derivative with two 1024x64 template SRAMs. Its functional constraints add the two-cycle
# template reads to the base's, in one file that the flow reads.
DESIGN_FILE := designs/charlock_cpe_tpl2.json
DESIGN_TOP := charlock_cpe_tpl2
DESIGN_PREFIX := u_cpe.
DESIGN_DEFINES := CPE_TPL2
DESIGN_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
DESIGN_SETTINGS := flow/tpl2/settings.tcl
FLOW_BUILD := build/tpl2
FUNC_SDC := $(FLOW_BUILD)/func.sdc
# Synthesis sees the hierarchy, where the flat names of the read multicycles match nothing; the paths they relax
# hold no logic
SYNTH_SDC := constraints/func.sdc
SHIFT_SDC := $(FLOW_BUILD)/shift.sdc

$(FLOW_BUILD)/func.sdc: constraints/func.sdc constraints/tpl2_reads.sdc | $(FLOW_BUILD)
	cat $^ > $@

$(FLOW_BUILD)/shift.sdc: constraints/shift.sdc constraints/tpl2_reads.sdc | $(FLOW_BUILD)
	cat $^ > $@

$(FLOW_BUILD)/capture.sdc: constraints/capture.sdc constraints/tpl2_reads.sdc | $(FLOW_BUILD)
	cat $^ > $@

$(FLOW_BUILD)/atspeed.sdc: constraints/atspeed.sdc constraints/tpl2_reads.sdc | $(FLOW_BUILD)
	cat $^ > $@

# The checks time each mode with the same files
LANE_SDC := $(FLOW_BUILD)/func.sdc
TREE_SHIFT_SDC := $(FLOW_BUILD)/shift.sdc
TREE_CAPTURE_SDC := $(FLOW_BUILD)/capture.sdc
TREE_ATSPEED_SDC := $(FLOW_BUILD)/atspeed.sdc
POWER_SDC := $(FLOW_BUILD)/func.sdc
MODE_SDCS := $(LANE_SDC) $(TREE_SHIFT_SDC) $(TREE_CAPTURE_SDC) $(TREE_ATSPEED_SDC)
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
# A register access waits for the array's read of the next cycle, which comes from the next state of the
# sequencer, the input stage's completed spectrum and the output stage's pointers. That term reaches the template
# address and the memory and read enables alone and is masked for writes, so a core reset can change only a
# register read, which the reset abandons.
SRAM_CONE_ALLOW := 'u_cpe.u_sequencer.*|u_cpe.u_output.head_q*|u_cpe.u_output.tail_q*|u_cpe.u_input.done_q*|u_cpe.u_input.done_half_q*=u_cpe.u_template_store.g_address*|u_cpe.u_template_store.memory_enable_q*|u_cpe.u_template_store.read_enable_q*'
# The bad copy of the window check moves template SRAM 1's clock pin
WINDOW_BAD_SRAM := u_sram1

# The derivative's checks: charlock_cpe's, with its pin order against release 1.4's in place of the shape-for-shape
# compare, and its views at its own balance point alone (it has no earlier release)
CHECKS := scan-check xcheck lane-slack utilization sram-cone-check tm2-check port-path cell-kinds clock-gating \
          spare-check version-ties clock-tree overflow views-check port-margin pin-order lane-compare \
          atpg-coverage pattern-sim pattern-sim-forced pattern-sim-swapped stil-check atspeed-coverage atspeed-sim \
          atspeed-sim-forced atspeed-sim-no-capture atspeed-sim-swapped atspeed-stil-check test-power scan-enable-settle

# The derivative's own checks are listed in signoff/pending under this prefix
export CHECK_PREFIX := tpl2-
LAYOUT_PICTURE := runs/layout_tpl2.png
CLOCK_SLEW_PICTURE := runs/clock_slew_tpl2.png
SRAM_COMPARE := $(FLOW_BUILD)/sram_compare
KIT_SRAM_1P := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
