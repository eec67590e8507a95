# The project's own checks beside sign-off

include tools/checks-tools.mk

CHECKS_BUILD ?= build/checks
UNGATED_GROUPS ?= scripts/ungated_groups.txt
CHECK_THREADS ?= 3
MODE_SDCS ?=
SRAM_CONE_MACRO ?= RM_IHPSG13_1P_512x64_c2_bm_bist
PORT_PATH_TOP ?= $(DESIGN_TOP)
FLOW_BUILD ?= build/flow
FINAL_BUILD ?= $(FLOW_BUILD)/final
SIGNOFF_BUILD ?= build/signoff/$(DESIGN_TOP)

CHECK_NETLIST ?= $(FINAL_BUILD)/$(DESIGN_TOP).v
CHECK_DEF ?= $(FINAL_BUILD)/$(DESIGN_TOP).def
CHECK_GDS ?= $(FINAL_BUILD)/$(DESIGN_TOP).gds
FLOORPLAN_DEF ?= $(FLOW_BUILD)/2_1_floorplan.def
SCAN_DEF ?= $(FLOW_BUILD)/2_2_scan.def
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
LANE_SPEF ?= $(SIGNOFF_BUILD)/parasitics/slow_1p08V_125C.spef
LANE_SDC ?= constraints/func.sdc
LANE_PATTERN ?= $(DESIGN_PREFIX)u_mac_array.g_lane[%d].u_lane.accumulator[*]*

PLACED_NETLIST_FILE = $(FLOW_BUILD)/3_3_place.v
PLACED_DEF_FILE = $(FLOW_BUILD)/3_3_place.def

CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
RUN_CHECK = scripts/run_check.sh
CHECK_PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

SRAM_NAMES = $(DESIGN_MACROS)
CELL_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(foreach name,$(SRAM_NAMES),$(CHECK_KIT)/sg13g2_sram/verilog/$(name).v) \
              $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SLOW_LIBERTY = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach name,$(SRAM_NAMES),$(CHECK_KIT)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)
CHECK_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
             $(foreach name,$(SRAM_NAMES),$(CHECK_KIT)/sg13g2_sram/lef/$(name).lef)

.PHONY: sram-model-compare sram-model-compare-bad
.PHONY: checks checks-bad checks-placed path-groups power-groups scan-check xcheck lane-slack utilization sram-cone-check tm2-check \
        port-path cell-kinds clock-gating spare-check version-ties clock-tree overflow port-margin scan-check-bad xcheck-bad \
        lane-slack-bad utilization-bad sram-cone-check-bad tm2-check-bad port-path-bad cell-kinds-bad clock-gating-bad \
        spare-check-bad version-ties-bad clock-tree-bad overflow-bad port-margin-bad lane-compare lane-compare-bad clock-slew-picture \
        overflow-report-bad

# Each check runs, and any failure fails the target at the end; the derivative's list is in its make file
CHECKS ?= scan-check xcheck lane-slack utilization sram-cone-check tm2-check port-path cell-kinds clock-gating spare-check \
          version-ties clock-tree overflow views-check views-check-release17 port-margin lef-compare lane-compare \
          atpg-coverage pattern-sim pattern-sim-forced pattern-sim-swapped stil-check atspeed-coverage atspeed-sim \
          atspeed-sim-forced atspeed-sim-no-capture atspeed-sim-swapped atspeed-stil-check test-power scan-enable-settle

# A check's failure that signoff/pending lists stays open and does not fail the target
checks: $(MODE_SDCS)
	@status=0; for check in $(CHECKS); do PENDING_FILE=signoff/pending $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

checks-bad: scan-check-bad xcheck-bad lane-slack-bad utilization-bad sram-cone-check-bad tm2-check-bad port-path-bad \
            cell-kinds-bad clock-gating-bad spare-check-bad version-ties-bad clock-tree-bad overflow-bad views-check-bad \
            port-margin-bad overflow-report-bad lane-compare-bad lef-compare-bad window-check-bad scan-enable-settle-bad \
            test-power-bad

# The checks that the placed design can take before the final layout exists
checks-placed:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-check xcheck sram-cone-check clock-gating \
	  CHECK_NETLIST=$(PLACED_NETLIST_FILE)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-slack utilization CHECK_DEF=$(PLACED_DEF_FILE) LANE_SPEF=

# The project's SRAM models against the kit's, on random traffic with the self-test enables switching. The kit's
# models are copied under other names into the build folder, so that both kinds can stand in one simulation.
SRAM_COMPARE ?= $(BUILD)/sram_compare
SRAM_MODELS = $(foreach name,$(SRAM_NAMES),tb/models/$(name).sv)
KIT_SRAM_1P ?= $(CHECK_PLATFORM)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
KIT_SRAM_2P = $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

sram_compare = mkdir -p $(2) && \
	sed 's/^module RM_/module kit_RM_/' $(KIT_SRAM_1P) > $(2)/kit_1p.v && \
	sed 's/^module RM_/module kit_RM_/' $(KIT_SRAM_2P) > $(2)/kit_2p.v && \
	$(CHECK_SIM) $(addprefix +define+,$(DESIGN_DEFINES)) --top sram_model_compare_tb tests/sram_model_compare_tb.sv $(1) $(2)/kit_1p.v $(2)/kit_2p.v \
	  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v > $(2)/compare.log 2>&1

sram-model-compare:
	@$(call sram_compare,$(SRAM_MODELS),$(SRAM_COMPARE)) || { tail -12 $(SRAM_COMPARE)/compare.log; exit 1; }
	@grep "differences" $(SRAM_COMPARE)/compare.log
	@grep -q "^SRAM MODELS EQUAL" $(SRAM_COMPARE)/compare.log

# A copy of the single-port model whose masked writes store every bit
SRAM_MODEL_1P = tb/models/$(firstword $(SRAM_NAMES)).sv
sram-model-compare-bad:
	@mkdir -p $(SRAM_COMPARE)/bad
	sed 's/(old & ~mask) | (data & mask)/data/' $(SRAM_MODEL_1P) > $(SRAM_COMPARE)/bad/model_1p.sv
	@! grep -q "(old & ~mask)" $(SRAM_COMPARE)/bad/model_1p.sv
	@! ( $(call sram_compare,$(SRAM_COMPARE)/bad/model_1p.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv,$(SRAM_COMPARE)/bad) )
	@grep -q "x64 reads" $(SRAM_COMPARE)/bad/compare.log
	@echo "PASS sram-model-compare-bad: the comparison fails on a model whose masked writes store every bit"

# Scan shift through every chain, lengths from the stitching record
scan_shift = $(RUN_CHECK) scan-check $(2)/scan_check.log '^chain' \
	$(CHECK_SIM) $(addprefix +define+,$(DESIGN_DEFINES)) --top scan_shift_tb scripts/scan_shift_tb.sv $(1) $(CELL_MODELS) \
	$$(awk '/^chain/ {printf "+length%s=%s ", $$2, $$6}' $(SCAN_CHAINS))

scan-check:
	@$(call scan_shift,$(CHECK_NETLIST),$(CHECKS_BUILD))

# One link of chain 3 cut in a copy
scan-check-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	$(CHECK_PYTHON) scripts/tie_pin.py $(CHECK_NETLIST) $(CHECKS_BUILD)/bad/scan_cut.v \
	  "$$(awk '/^chain/ {chain = $$2; next} chain == 3 && ++n == 300 {print $$1}' $(SCAN_CHAINS))" SCD 0
	@! $(call scan_shift,$(CHECKS_BUILD)/bad/scan_cut.v,$(CHECKS_BUILD)/bad)
	@grep -q "^chain 3: .* wrong" $(CHECKS_BUILD)/bad/scan_check.log
	@echo "PASS scan-check-bad: the scan check fails on chain 3 cut at its 300th flop"

# Control outputs after a minimum-length reset from X
reset_x = $(RUN_CHECK) xcheck $(2)/xcheck.log '^unknown' \
	$(CHECK_SIM) $(addprefix +define+,$(DESIGN_DEFINES)) --top xcheck_tb scripts/xcheck_tb.sv $(1) $(CELL_MODELS)

xcheck:
	@$(call reset_x,$(CHECK_NETLIST),$(CHECKS_BUILD))

# The APB bridge's error flag without its reset in a copy. It loads only behind its clock gate at the end of an
# access, so it stays unknown after reset.
xcheck-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	$(CHECK_PYTHON) scripts/tie_pin.py $(CHECK_NETLIST) $(CHECKS_BUILD)/bad/reset_tied.v '$(DESIGN_PREFIX)u_apb_bridge.apb_pslverr*' RESET_B 1
	@! $(call reset_x,$(CHECKS_BUILD)/bad/reset_tied.v,$(CHECKS_BUILD)/bad)
	@grep -q "^unknown .*apb_pslverr x" $(CHECKS_BUILD)/bad/xcheck.log
	@echo "PASS xcheck-bad: the reset X check fails with the bridge's error flag not reset"

# Accumulator loop slack per lane, slow corner; an empty LANE_SPEF takes the placement estimate
lane_slack = $(RUN_CHECK) lane-slack $(2)/lane_slack.log '^[0-9]|^lane|^Accum|^Layout' \
	env LANE_DEF=$(CHECK_DEF) LANE_SPEF=$(LANE_SPEF) LANE_SDC=$(3) LANE_PATTERN='$(4)' LANE_REPORT=$(2)/lane_slack.txt \
	$(CHECK_OPENROAD) scripts/lane_slack.tcl

lane-slack:
	@$(call lane_slack,,$(CHECKS_BUILD),$(LANE_SDC),$(LANE_PATTERN))

# A lane pattern that matches nothing, and a clock tightened to 6 ns
lane-slack-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	@! $(call lane_slack,,$(CHECKS_BUILD)/bad,$(LANE_SDC),$(DESIGN_PREFIX)u_mac_array.g_lane[%d].u_lane.acumulator[*]*)
	@grep -q "^lane 15: no register matches" $(CHECKS_BUILD)/bad/lane_slack.log
	sed 's/-period 7.60 /-period 6.0 /' $(LANE_SDC) > $(CHECKS_BUILD)/bad/func_6ns.sdc
	@grep -q -- "-period 6.0 " $(CHECKS_BUILD)/bad/func_6ns.sdc
	@! $(call lane_slack,,$(CHECKS_BUILD)/bad,$(CHECKS_BUILD)/bad/func_6ns.sdc,$(LANE_PATTERN))
	@grep -q "^lane [0-9]*: slack -" $(CHECKS_BUILD)/bad/lane_slack.log
	@echo "PASS lane-slack-bad: the lane slack check fails on a wrong lane pattern and on a 6 ns clock"

# Each lane's loop against a reference table, within LANE_TOLERANCE_NS: at a base layout R19's figures less the
# release bar of 0.10 ns, with R24's beside them; a metal-only change's layout would take its base's table and 0.02
LANE_REFERENCE ?= runs/r19_lane_slack.txt
LANE_TOLERANCE_NS ?= 0.10
LANE_BESIDE ?= R24=runs/r24_lane_slack.txt
lane_compare = $(RUN_CHECK) lane-compare $(2)/lane_compare.log '^lane' \
	$(CHECK_PYTHON) scripts/lane_compare.py $(LANE_REFERENCE) $(1) $(LANE_TOLERANCE_NS) --beside $(LANE_BESIDE)

lane-compare:
	@$(call lane_compare,$(CHECKS_BUILD)/lane_slack.txt,$(CHECKS_BUILD))

# R24's table against R19's, which six lanes miss by more than 0.10 ns
lane-compare-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	@! $(call lane_compare,runs/r24_lane_slack.txt,$(CHECKS_BUILD)/bad)
	@grep -q "^FAIL lane compare: lane 4 lies 0.296 ns below its reference" $(CHECKS_BUILD)/bad/lane_compare.log
	@echo "PASS lane-compare-bad: the lane compare fails on R24's lanes against R19's"

# Utilization at the floorplan and on the final layout
utilization = $(RUN_CHECK) utilization $(2)/utilization.log '\.def:' \
	$(CHECK_PYTHON) scripts/utilization.py $(addprefix --lef ,$(CHECK_LEFS)) --floorplan $(1) --scan $(SCAN_DEF) --final $(CHECK_DEF)

utilization:
	@$(call utilization,$(FLOORPLAN_DEF),$(CHECKS_BUILD))

# The placed layout, after scan and repair, given as the floorplan
utilization-bad:
	@! $(call utilization,$(PLACED_DEF_FILE),$(CHECKS_BUILD)/bad)
	@grep -q "^FAIL utilization: floorplan" $(CHECKS_BUILD)/bad/utilization.log
	@echo "PASS utilization-bad: the utilization check fails on a floorplan above 53.5%"

# Flops at the template SRAMs' inputs and one register level behind them
SRAM_CONE_ALLOW ?=
sram_cone = $(RUN_CHECK) sram-cone-check $(2)/sram_cone.log '^asynchronous|instances of' \
	$(CHECK_PYTHON) scripts/sram_cone.py $(1) $(addprefix --liberty ,$(SLOW_LIBERTY)) --macro $(SRAM_CONE_MACRO) \
	$(addprefix --allow ,$(3))

sram-cone-check:
	@$(call sram_cone,$(CHECK_NETLIST),$(CHECKS_BUILD),$(SRAM_CONE_ALLOW))

# A pin register, a flop behind a pin register's data input, and the self-test enable, each on the core reset
sram-cone-check-bad:
	@! $(call sram_cone,tests/bad/sram_cone_reset.v,$(CHECKS_BUILD)/bad,)
	@grep -q "^asynchronous reset in use: address_reg_0 (.*pin register" $(CHECKS_BUILD)/bad/sram_cone.log
	@grep -q "^asynchronous reset in use: data_source_reg (.*behind data_reg" $(CHECKS_BUILD)/bad/sram_cone.log
	@grep -q "^asynchronous reset in use: bist_enable_reg (.*pin register" $(CHECKS_BUILD)/bad/sram_cone.log
	@echo "PASS sram-cone-check-bad: the SRAM cone check fails on a pin register, a flop behind one and the" \
	  "self-test enable with a reset"

# TopMetal2 outside the SRAMs, and its wide-line spacing where there is any
tm2_check = $(RUN_CHECK) tm2-check $(2)/tm2_check.log '^space|shapes' \
	$(KLAYOUT_PYTHON) scripts/tm2_check.py $(1)

tm2-check:
	@$(call tm2_check,$(CHECK_GDS),$(CHECKS_BUILD))

tm2-check-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	$(KLAYOUT_PYTHON) tests/bad/tm2_lines.py $(CHECKS_BUILD)/bad/tm2_lines.gds
	@! $(call tm2_check,$(CHECKS_BUILD)/bad/tm2_lines.gds,$(CHECKS_BUILD)/bad)
	@grep -q "^space 3.000 um over 100.0 um" $(CHECKS_BUILD)/bad/tm2_check.log
	@echo "PASS tm2-check-bad: the TopMetal2 check fails on wide lines 3 um apart"

# One buffer between each output pin and its flip-flop, as the spectrum interface demands for s_axis_tready
port_path = $(RUN_CHECK) port-path $(2)/port_path.log '^wrong|^scan|^ports' \
	$(CHECK_PYTHON) scripts/port_path.py $(1) --top $(PORT_PATH_TOP)

port-path:
	@$(call port_path,$(CHECK_NETLIST),$(CHECKS_BUILD))

port-path-bad:
	@! $(call port_path,tests/bad/port_path_extra_buffer.v,$(CHECKS_BUILD)/bad)
	@grep -q "^wrong path s_axis_tready: sg13g2_buf_1 output1 <- sg13g2_buf_2 rebuffer1" $(CHECKS_BUILD)/bad/port_path.log
	@echo "PASS port-path-bad: the port path check fails on a ready output behind two buffers"

# Placed cells against the synthesized netlists, release 1.9's that the layout was made from and this RTL's that its
# change starts from, by the step that added them
SYNTH_NETLIST ?= $(FLOW_BUILD)/synth.v
cell_kinds = $(RUN_CHECK) cell-kinds $(2)/cell_kinds.log '^synth|^  |^added|^placed|^fill|^unknown|^hold' \
	$(CHECK_PYTHON) scripts/cell_kinds.py $(SYNTH_NETLIST) $(1) --also $(CHANGE_SYNTH)

cell-kinds:
	@$(call cell_kinds,$(CHECK_DEF),$(CHECKS_BUILD))

# A hold buffer renamed so that no step's pattern matches it
cell-kinds-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	sed '0,/^\( *- \)hold\([0-9]*\) /s//\1unnamed\2 /' $(CHECK_DEF) > $(CHECKS_BUILD)/bad/cell_kinds.def
	@! $(call cell_kinds,$(CHECKS_BUILD)/bad/cell_kinds.def,$(CHECKS_BUILD)/bad)
	@grep -q "^unknown kind: unnamed" $(CHECKS_BUILD)/bad/cell_kinds.log
	@echo "PASS cell-kinds-bad: the cell count fails on a cell that no step's name pattern matches"

# Hand-off views read back in fresh sessions as the chip reads them: the LEF against the die and the pin plan, the
# Liberty of each corner against the port budgets, the netlist against the routed database, and the SPEF of each
# corner against the netlist
VIEWS_REPORT ?= $(CHECKS_BUILD)/views
VIEWS_BAD ?= $(CHECKS_BUILD)/bad/views

views_lef = $(RUN_CHECK) views-lef $(2)/views_lef.log '^\|' \
	env VIEWS_LEF=$(1)/$(DESIGN_TOP).lef VIEWS_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) scripts/views_lef.tcl

VIEWS_HOLD_BAR ?= 0.080
views_timing = $(RUN_CHECK) views-$(2) $(3)/views_$(2).log '^\|' \
	env VIEWS_DIR=$(1) VIEW_CORNER=$(2) VIEWS_REPORT=$(3) VIEWS_HOLD_BAR=$(VIEWS_HOLD_BAR) $(CHECK_OPENROAD) scripts/views_timing.tcl

views_netlist = { $(RUN_CHECK) views-netlist $(2)/views_netlist_read.log '^\|' \
	env NETLIST_SOURCE=verilog NETLIST_FILE=$(1)/$(DESIGN_TOP).v NETLIST_DUMP=$(2)/netlist_records.txt \
	$(CHECK_OPENROAD) scripts/views_netlist.tcl && \
	$(RUN_CHECK) views-netlist $(2)/views_netlist.log '^\||^only' \
	env NETLIST_SOURCE=db NETLIST_FILE=$(FINAL_BUILD)/$(DESIGN_TOP).odb NETLIST_DUMP=$(2)/netlist_records.txt \
	$(PNR) scripts/views_netlist.tcl; }

views_spef = $(RUN_CHECK) views-spef-$(2) $(3)/views_spef_$(2).log '^\||^unannotated' \
	env VIEWS_DIR=$(1) VIEW_CORNER=$(2) $(CHECK_OPENROAD) scripts/views_spef.tcl

.PHONY: views-check views-check-bad views-check-release16 views-check-release17

# The port groups' margins with the chip balanced to release 1.6's views (R31): the largest insertion delay of each
# clock at the slow and the fast corner
RELEASE16_BALANCE := clk slow 1.685 clk fast 0.764 pclk slow 0.940 pclk fast 0.413

views-check-release16:
	@mkdir -p $(VIEWS_REPORT)/release16
	@status=0; \
	VIEWS_BALANCE="$(RELEASE16_BALANCE)" $(call views_timing,$(VIEWS_DIR),slow,$(VIEWS_REPORT)/release16) || status=1; \
	VIEWS_BALANCE="$(RELEASE16_BALANCE)" $(call views_timing,$(VIEWS_DIR),fast,$(VIEWS_REPORT)/release16) || status=1; \
	exit $$status

# The same with the chip balanced to release 1.7's views (R41)
RELEASE17_BALANCE := clk slow 1.744 clk fast 0.793 pclk slow 0.875 pclk fast 0.377

views-check-release17:
	@mkdir -p $(VIEWS_REPORT)/release17
	@status=0; \
	VIEWS_BALANCE="$(RELEASE17_BALANCE)" $(call views_timing,$(VIEWS_DIR),slow,$(VIEWS_REPORT)/release17) || status=1; \
	VIEWS_BALANCE="$(RELEASE17_BALANCE)" $(call views_timing,$(VIEWS_DIR),fast,$(VIEWS_REPORT)/release17) || status=1; \
	exit $$status

views-check:
	@mkdir -p $(VIEWS_REPORT)
	@status=0; \
	$(call views_lef,$(VIEWS_DIR),$(VIEWS_REPORT)) || status=1; \
	$(call views_timing,$(VIEWS_DIR),slow,$(VIEWS_REPORT)) || status=1; \
	$(call views_timing,$(VIEWS_DIR),fast,$(VIEWS_REPORT)) || status=1; \
	$(call views_netlist,$(VIEWS_DIR),$(VIEWS_REPORT)) || status=1; \
	$(call views_spef,$(VIEWS_DIR),slow,$(VIEWS_REPORT)) || status=1; \
	$(call views_spef,$(VIEWS_DIR),fast,$(VIEWS_REPORT)) || status=1; \
	exit $$status

# A pin moved to the east edge, a setup arc 3 ns too long, the slow view under the fast name, two swapped NAND
# inputs and a net without parasitics, each in a copy made from the real views
views-check-bad:
	$(CHECK_PYTHON) tests/bad/views_damage.py $(VIEWS_DIR) $(VIEWS_BAD) $(DESIGN_TOP)
	@! $(call views_lef,$(VIEWS_BAD),$(VIEWS_BAD))
	@grep -q "^FAIL views-lef: pin s_axis_tdata\[0\] on the east edge, planned west" $(VIEWS_BAD)/views_lef.log
	@grep -q "^FAIL views-lef: 67 pins on the west edge, planned 68" $(VIEWS_BAD)/views_lef.log
	@! $(call views_timing,$(VIEWS_BAD),slow,$(VIEWS_BAD))
	@grep -q "^FAIL views-slow: spectrum in: setup misses its share" $(VIEWS_BAD)/views_slow.log
	@! $(call views_timing,$(VIEWS_BAD),fast,$(VIEWS_BAD))
	@grep -q "^FAIL views-fast: results out: fast .* the slow corner's delay" $(VIEWS_BAD)/views_fast.log
	@! $(call views_netlist,$(VIEWS_BAD),$(VIEWS_BAD))
	@grep -q "^FAIL views-netlist: the netlist and the routed database differ in 4 records" $(VIEWS_BAD)/views_netlist.log
	@! $(call views_spef,$(VIEWS_BAD),slow,$(VIEWS_BAD))
	@grep -q "^FAIL views-spef-slow: 1 loaded nets unannotated" $(VIEWS_BAD)/views_spef_slow.log
	@echo "PASS views-check-bad: each part of the views readback fails on its damaged view"

# Worst setup path of each group of the closing report, slow corner, extracted (a report, not a check)
PATHS_SPEF ?= $(SIGNOFF_BUILD)/parasitics/slow_1p08V_125C.spef

# Power of the sign-off workload by group of cells, from the sign-off run's power table
power-groups:
	@$(RUN_CHECK) power-groups $(CHECKS_BUILD)/power_groups.log '^[A-Za-z]' \
	  $(CHECK_PYTHON) scripts/power_groups.py $(SIGNOFF_BUILD)/power/instances.tsv

path-groups:
	@$(RUN_CHECK) path-groups $(CHECKS_BUILD)/path_groups.log '^[a-z]' \
	  env PATHS_DEF=$(CHECK_DEF) PATHS_SPEF=$(PATHS_SPEF) PATHS_SDC=constraints/func.sdc \
	  PATHS_REPORT=$(CHECKS_BUILD)/path_groups.rpt $(CHECK_OPENROAD) scripts/path_groups.tcl

# Register groups held on enable multiplexers, and the share of flops behind a clock gate
clock_gating = $(RUN_CHECK) clock-gating $(2)/clock_gating.log '^[a-z0-9 ]' \
	$(CHECK_PYTHON) scripts/clock_gating.py $(1) $(addprefix --liberty ,$(SLOW_LIBERTY)) --ungated $(3)

clock-gating:
	@$(call clock_gating,$(CHECK_NETLIST),$(CHECKS_BUILD),$(UNGATED_GROUPS))

# Eight flops held on a multiplexer beside eight behind a gate, and the gated group listed as ungated
clock-gating-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	$(CHECK_PYTHON) tests/bad/clock_gating_netlist.py $(CHECKS_BUILD)/bad/clock_gating.v
	echo "gated_q_reg stays on its multiplexers" > $(CHECKS_BUILD)/bad/ungated_groups.txt
	@! $(call clock_gating,$(CHECKS_BUILD)/bad/clock_gating.v,$(CHECKS_BUILD)/bad,$(CHECKS_BUILD)/bad/ungated_groups.txt)
	@grep -q "^ungated: held_q_reg, 8 of 8 bits" $(CHECKS_BUILD)/bad/clock_gating.log
	@grep -q "^listed but not held: gated_q_reg" $(CHECKS_BUILD)/bad/clock_gating.log
	@grep -q "^share: 8 of 16 flops" $(CHECKS_BUILD)/bad/clock_gating.log
	@echo "PASS clock-gating-bad: the clock gating check fails on an ungated group of eight held bits and on a wrong listing"

# Spare cells by kind, and the farthest control-logic cell from a spare flop
SPARE_DISTANCE_UM ?= 210
SPARE_FLAGS ?=
spare_check = $(RUN_CHECK) spare-check $(2)/spare_cells.log '^[a-z]' \
	$(CHECK_PYTHON) scripts/spare_cells.py $(1) $(addprefix --lef ,$(CHECK_LEFS)) --max-distance $(SPARE_DISTANCE_UM) \
	$(SPARE_FLAGS)

spare-check:
	@$(call spare_check,$(CHECK_DEF),$(CHECKS_BUILD))

# The layout with the spare group nearest the farthest control-logic cell taken out, and one with group 0's gate on the
# clock net of the register file's access gate
spare-check-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	$(CHECK_PYTHON) tests/bad/spare_group_removed.py $(CHECK_DEF) $(CHECKS_BUILD)/bad/spare_removed.def
	@! $(call spare_check,$(CHECKS_BUILD)/bad/spare_removed.def,$(CHECKS_BUILD)/bad)
	@grep -q "^FAIL spare cells: a control-logic cell lies" $(CHECKS_BUILD)/bad/spare_cells.log
	$(CHECK_PYTHON) tests/bad/spare_gate_on_gate_leaf.py $(CHECK_DEF) $(CHECKS_BUILD)/bad/spare_gate_leaf.def
	@! $(call spare_check,$(CHECKS_BUILD)/bad/spare_gate_leaf.def,$(CHECKS_BUILD)/bad)
	@grep -q "^FAIL spare cells: group 0's gate hangs on .*, which clocks no flop" $(CHECKS_BUILD)/bad/spare_cells.log
	@echo "PASS spare-check-bad: the spare check fails with one spare group taken out and with a spare gate on a leaf that clocks no flop"

# The clk and pclk trees at each corner on the sign-off extraction, in every mode: the worst slew on each tree, the
# sinks that a mode leaves unclocked, the skew over the flops and the largest insertion delay, and in the functional
# mode the clock window (every flop and SRAM clock pin within the flops' window, an SRAM pin at most
# TREE_SRAM_LEAD_MAX ahead as the specification plans, each gate's lead)
TREE_MAX_SKEW ?= 0.25
TREE_MAX_INSERTION ?= 1.87
TREE_MAX_SLEW ?= 0.130
TREE_SHIFT_SDC ?= constraints/shift.sdc
TREE_CAPTURE_SDC ?= constraints/capture.sdc
TREE_SPEF = $(SIGNOFF_BUILD)/parasitics/$(1).spef
TREE_ATSPEED_SDC ?= constraints/atspeed.sdc
TREE_SRAM_LEAD_MAX ?= 0.80
TREE_BIST_LEAD_MAX ?= 0.05
TREE_CORNERS := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C
# clock_tree: clock, mode, corner, SPEF, SDC, report folder, whether skew and insertion are judged, slew bar, skew bar,
# whether the window is judged, DEF
clock_tree = $(RUN_CHECK) clock-tree-$(1)-$(2)-$(3) $(6)/clock_tree_$(1)_$(2)_$(3).log '^[a-z]' \
	env TREE_CLOCK=$(1) TREE_CORNER=$(3) TREE_DEF=$(or $(11),$(CHECK_DEF)) TREE_SPEF=$(4) TREE_SDC=$(5) TREE_MAX_SKEW=$(9) \
	TREE_MAX_INSERTION=$(TREE_MAX_INSERTION) TREE_MAX_SLEW=$(8) TREE_JUDGE_SPREAD=$(7) TREE_WINDOW=$(or $(10),0) \
	TREE_SRAM_LEAD_MAX=$(TREE_SRAM_LEAD_MAX) TREE_BIST_LEAD_MAX=$(TREE_BIST_LEAD_MAX) $(CHECK_OPENROAD) scripts/clock_tree.tcl

clock-tree:
	@status=0; \
	for clock in clk pclk; do for mode in func shift capture atspeed; do for item in $(TREE_CORNERS); do \
	  corner=$${item%%:*}; spef=$(SIGNOFF_BUILD)/parasitics/$${item#*:}.spef; \
	  sdc=$$(case $$mode in func) echo $(LANE_SDC);; shift) echo $(TREE_SHIFT_SDC);; capture) echo $(TREE_CAPTURE_SDC);; *) echo $(TREE_ATSPEED_SDC);; esac); \
	  window=$$([ $$mode = func ] && echo 1 || echo 0); \
	  $(call clock_tree,$${clock},$${mode},$${corner},$${spef},$${sdc},$(CHECKS_BUILD),1,$(TREE_MAX_SLEW),$(TREE_MAX_SKEW),$${window}) || status=1; \
	done; done; done; exit $$status

# The template SRAM whose clock pin the bad copy moves: the lower west one of charlock_cpe
WINDOW_BAD_SRAM ?= u_sram2

# The window check on a copy of the layout whose lower west template SRAM's clock pins hang on the root net, as the
# tree stage of release 1.7 had put them: it must fail
window-check-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	$(CHECK_PYTHON) tests/bad/sram_clock_to_root.py $(CHECK_DEF) $(CHECKS_BUILD)/bad/sram_clock_root.def $(WINDOW_BAD_SRAM)
	@! $(call clock_tree,clk,func,slow,$(call TREE_SPEF,slow_1p08V_125C),$(LANE_SDC),$(CHECKS_BUILD)/bad,1,$(TREE_MAX_SLEW),$(TREE_MAX_SKEW),1,$(CHECKS_BUILD)/bad/sram_clock_root.def) > /dev/null
	@grep -q "^FAIL clock tree: window: $(DESIGN_PREFIX)u_template_store.$(WINDOW_BAD_SRAM).u_macro/A_CLK leads the flops" $(CHECKS_BUILD)/bad/clock_tree_clk_func_slow.log
	@echo "PASS window-check-bad: the window check fails with an SRAM clock pin moved to the root net"

# Bad inputs, each of which the check must fail: the skew bar halved for clk; pclk's tree against a slew bar of
# 0.05 ns; and a shift-mode SDC that holds the register file's access gate shut, as a gate without its test enable
# would, so that its flops get no clock in shift mode
clock-tree-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	@! $(call clock_tree,clk,func,slow,$(call TREE_SPEF,slow_1p08V_125C),$(LANE_SDC),$(CHECKS_BUILD)/bad,1,$(TREE_MAX_SLEW),0.125) > /dev/null
	@grep -q "^FAIL clock tree: skew" $(CHECKS_BUILD)/bad/clock_tree_clk_func_slow.log
	@! $(call clock_tree,pclk,func,slow,$(call TREE_SPEF,slow_1p08V_125C),$(LANE_SDC),$(CHECKS_BUILD)/bad,0,0.05,$(TREE_MAX_SKEW)) > /dev/null
	@grep -q "^FAIL clock tree: slew .* over 0.050" $(CHECKS_BUILD)/bad/clock_tree_pclk_func_slow.log
	sed 's/^set_case_analysis 1 \[get_ports scan_en\]$$/&\nset_case_analysis 0 [get_pins {$(DESIGN_PREFIX)u_regs.u_access_gate.u_cell\/SCE $(DESIGN_PREFIX)u_regs.u_access_gate.u_cell\/GATE}]/' \
	  $(TREE_SHIFT_SDC) > $(CHECKS_BUILD)/bad/shift_gate_shut.sdc
	@grep -q "u_access_gate.u_cell/SCE" $(CHECKS_BUILD)/bad/shift_gate_shut.sdc
	@! $(call clock_tree,clk,shift,slow,$(call TREE_SPEF,slow_1p08V_125C),$(CHECKS_BUILD)/bad/shift_gate_shut.sdc,$(CHECKS_BUILD)/bad,0,$(TREE_MAX_SLEW),$(TREE_MAX_SKEW)) > /dev/null
	@grep -q "^FAIL clock tree: .* clock pins unclocked" $(CHECKS_BUILD)/bad/clock_tree_clk_shift_slow.log
	@echo "PASS clock-tree-bad: the clock tree check fails on a skew bar of 0.125 ns, on pclk's tree against 0.05 ns and on a shift mode with a gate held shut"

# Global routing ends with no track over the adjusted capacity
GRT_LOG ?= $(FLOW_BUILD)/5_1_grt.log

overflow:
	@$(call overflow_check,$(GRT_LOG),$(CHECKS_BUILD))

# The log cut after the first route, which left tracks over the capacity in every layout of R23
overflow-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	sed '/GRT-0752/,$$d' $(GRT_LOG) > $(CHECKS_BUILD)/bad/grt.log
	@! $(call overflow_check,$(CHECKS_BUILD)/bad/grt.log,$(CHECKS_BUILD)/bad)
	@grep -q "^FAIL overflow: global routing leaves" $(CHECKS_BUILD)/bad/overflow.log
	@echo "PASS overflow-bad: the overflow check fails on a route that leaves tracks over the capacity"

# A route that ends in its final congestion report (a change's route of a few nets) with 3 tracks over the capacity:
# the log's other route ends taken out and the report's Total row raised
overflow-report-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	grep -v -e "GRT-9010" -e "GRT-9038" -e "GRT-1279" $(GRT_LOG) \
	  | sed -E 's|^(Total +[0-9]+ +[0-9]+ +[0-9.]+% +)[0-9]+ */ *[0-9]+ */ *[0-9]+|\1 0 /  3 /  3|' > $(CHECKS_BUILD)/bad/grt_report.log
	@! $(call overflow_check,$(CHECKS_BUILD)/bad/grt_report.log,$(CHECKS_BUILD)/bad)
	@grep -q "^FAIL overflow: global routing leaves 3 tracks" $(CHECKS_BUILD)/bad/overflow.log
	@echo "PASS overflow-report-bad: the overflow check fails on a final congestion report with 3 tracks over the capacity"

# Margin of m_axis_tready beyond the block's share in the slow view's readback (views-check)
PORT_MARGIN_NS ?= 0.80
port_margin = $(RUN_CHECK) port-margin $(2)/port_margin.log '^results' \
	$(CHECK_PYTHON) scripts/port_margin.py $(1) "results in" $(PORT_MARGIN_NS)

port-margin:
	@$(call port_margin,$(VIEWS_REPORT)/views_slow.log,$(CHECKS_BUILD))

# The bar raised to 5 ns, beyond any share of the result port
port-margin-bad:
	@! $(MAKE) --no-print-directory port-margin PORT_MARGIN_NS=5 CHECKS_BUILD=$(CHECKS_BUILD)/bad VIEWS_REPORT=$(VIEWS_REPORT) \
	  > /dev/null
	@grep -q "^FAIL port margin: results in leaves" $(CHECKS_BUILD)/bad/port_margin.log
	@echo "PASS port-margin-bad: the port margin check fails on a bar of 5 ns"

# The version field's tie cells: side by side, one of each pair connected, and the version they give
VERSION_EXPECTED ?= 0x04
version_ties = $(RUN_CHECK) version-ties $(2)/version_ties.log '^bit|^version' $(CHECK_PYTHON) scripts/version_ties.py $(1) \
	$(VERSION_EXPECTED)

version-ties:
	@$(call version_ties,$(CHECK_DEF),$(CHECKS_BUILD))

# Bit 3's tie-low cell moved 9.6 um east in a copy
version-ties-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	$(CHECK_PYTHON) -c "import re, sys; t = open(sys.argv[1]).read(); \
	  t = re.sub(r'(g_bit\\\\\\[3\\\\\\]\.u_low \S+ .*?\( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 9600), t, count=1); \
	  open(sys.argv[2], 'w').write(t)" $(CHECK_DEF) $(CHECKS_BUILD)/bad/version_moved.def
	@! $(call version_ties,$(CHECKS_BUILD)/bad/version_moved.def,$(CHECKS_BUILD)/bad)
	@grep -q "^FAIL version ties: bit 3: the two cells are not side by side" $(CHECKS_BUILD)/bad/version_ties.log
	@! $(MAKE) --no-print-directory version-ties VERSION_EXPECTED=0xFF CHECKS_BUILD=$(CHECKS_BUILD)/bad > /dev/null
	@grep -q "^FAIL version ties: the connections give version 0x.., expected 0xFF" $(CHECKS_BUILD)/bad/version_ties.log
	@echo "PASS version-ties-bad: the version check fails with one tie cell moved out of its pair and on a version it does not read"

# Picture of the clk tree's slew at the slow corner on the sign-off extraction, each tree pin a dot coloured by band
CLOCK_SLEW_PICTURE ?= runs/clock_slew.png
clock-slew-picture: $(CLOCK_SLEW_PICTURE)

$(CLOCK_SLEW_PICTURE): scripts/clock_slew_picture.py scripts/clock_tree.tcl
	@mkdir -p $(CHECKS_BUILD)
	env TREE_CLOCK=clk TREE_CORNER=slow TREE_DEF=$(CHECK_DEF) TREE_SPEF=$(call TREE_SPEF,slow_1p08V_125C) \
	  TREE_SDC=$(LANE_SDC) TREE_MAX_SKEW=$(TREE_MAX_SKEW) TREE_MAX_INSERTION=$(TREE_MAX_INSERTION) \
	  TREE_MAX_SLEW=$(TREE_MAX_SLEW) TREE_JUDGE_SPREAD=1 TREE_DUMP=$(CHECKS_BUILD)/clock_slew_slow.txt \
	  $(CHECK_OPENROAD) scripts/clock_tree.tcl > $(CHECKS_BUILD)/clock_slew_picture.log 2>&1 \
	  || grep -qE "^FAIL clock tree: (slew|skew|insertion)" $(CHECKS_BUILD)/clock_slew_picture.log
	test -s $(CHECKS_BUILD)/clock_slew_slow.txt
	$(KLAYOUT_PYTHON) scripts/clock_slew_picture.py $(CHECK_DEF) $(CHECKS_BUILD)/clock_slew_slow.txt $@ 1000

# scan_en's settle before the launch pulse: its tree's latest arrival at every scan flop and clock gate at the slow
# corner against the settle time of one shift period (40 ns)
SETTLE_NS ?= 40
scan_enable_settle = $(RUN_CHECK) scan-enable-settle $(2)/scan_enable_settle.log '^scan_en|^latest' \
	env SETTLE_DEF=$(CHECK_DEF) SETTLE_SPEF=$(call TREE_SPEF,slow_1p08V_125C) SETTLE_NS=$(1) $(CHECK_OPENROAD) \
	scripts/scan_enable_settle.tcl

.PHONY: scan-enable-settle scan-enable-settle-bad

scan-enable-settle:
	@$(call scan_enable_settle,$(SETTLE_NS),$(CHECKS_BUILD))

# A settle time of 1 ns, shorter than the tree's own delay: the check must fail
scan-enable-settle-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	@! $(call scan_enable_settle,1,$(CHECKS_BUILD)/bad) > /dev/null
	@grep -q "^FAIL scan-enable-settle: the latest SCE pin leaves" $(CHECKS_BUILD)/bad/scan_enable_settle.log
	@echo "PASS scan-enable-settle-bad: the check fails on a settle time of 1 ns"

.PHONY: make-nesting-check make-nesting-check-bad
# Each macro's make variables are the same when a make of either macro calls its make, as make signoff does
make-nesting-check:
	scripts/make_nesting_check.sh

make-nesting-check-bad:
	@mkdir -p $(BUILD)
	! scripts/make_nesting_check.sh --bad > $(BUILD)/make_nesting_bad.log 2>&1
	grep -q "^FAIL make nesting: charlock_cpe_tpl2 called from a make of charlock_cpe differs in .*FLOW_BUILD" $(BUILD)/make_nesting_bad.log
	@echo "PASS make-nesting-check-bad: a build folder defaulted from the environment is found"


# The derivative's pins on release 1.4's edges in release 1.4's order, positions aside; a copy with two west pins
# swapped must fail
.PHONY: pin-order pin-order-bad
PIN_ORDER_LEF ?= $(VIEWS_DIR)/$(DESIGN_TOP).lef
pin-order:
	@$(RUN_CHECK) pin-order $(CHECKS_BUILD)/pin_order.log '^[a-z]' $(CHECK_PYTHON) scripts/pin_order.py eco/release14_pins.lef $(PIN_ORDER_LEF)

pin-order-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	sed 's/PIN s_axis_tdata\[0\]$$/PIN swap_placeholder/; s/PIN s_axis_tdata\[1\]$$/PIN s_axis_tdata[0]/; s/PIN swap_placeholder$$/PIN s_axis_tdata[1]/' \
	  $(PIN_ORDER_LEF) > $(CHECKS_BUILD)/bad/pins_swapped.lef
	@! $(CHECK_PYTHON) scripts/pin_order.py eco/release14_pins.lef $(CHECKS_BUILD)/bad/pins_swapped.lef > $(CHECKS_BUILD)/bad/pin_order.log
	@grep -q "^FAIL pin order: west edge" $(CHECKS_BUILD)/bad/pin_order.log
	@echo "PASS pin-order-bad: the pin order check fails with two west pins swapped"
