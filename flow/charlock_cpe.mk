# charlock_cpe, release 1.8's macro
DESIGN_FILE := design.json
DESIGN_TOP := charlock_cpe
DESIGN_PREFIX :=
DESIGN_DEFINES :=
DESIGN_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
DESIGN_SETTINGS := flow/settings.tcl
FLOW_BUILD := build/flow
# Set here, not defaulted, since a make of the other macro exports its own to the make that it calls
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
export CHECK_PREFIX :=
FLOORPLAN_FILES := flow/floorplan.tcl flow/pin_plan.tcl
MODE_SDC_EXTRA :=
CHECK_SDC_DIR := constraints
