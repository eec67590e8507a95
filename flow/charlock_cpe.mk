# charlock_cpe, release 1.8's macro
DESIGN_FILE := design.json
DESIGN_TOP := charlock_cpe
DESIGN_PREFIX :=
DESIGN_DEFINES :=
DESIGN_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
DESIGN_SETTINGS := flow/settings.tcl
FLOW_BUILD ?= build/flow
FLOORPLAN_FILES := flow/floorplan.tcl flow/pin_plan.tcl
MODE_SDC_EXTRA :=
CHECK_SDC_DIR := constraints
