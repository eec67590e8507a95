# Tool commands of the flow; the rules that use them are in flow/flow.mk

FLOW_THREADS ?= 8
export FLOW_THREADS

# The port budgets' helper lies beside the sign-off command.
SIGNOFF_SDC_DIR := $(patsubst %/bin/,%,$(dir $(realpath $(shell command -v signoff))))
export SIGNOFF_SDC_DIR

PNR = laypnr -threads $(FLOW_THREADS) -no_splash -no_init -exit

# Synthesis of RTL files (2) into a folder (1); an SDC line that it cannot run is fatal
define synthesize
	mkdir -p $(1)
	rm -rf $(1)/stages
	TMPDIR=/tmp gatesyn tools/synth.tcl $(1) $(SYNTH_SDC) $(2) > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	! grep -E "SDC-0|^Error" $(1)/synth.log
endef

# Checks of the placed design in one mode; a warning from the timer while it reads the constraints is fatal
define check_placed
	CHECK_SDC=$(CHECK_SDC) $(PNR) -log $(FLOW_BUILD)/check_$(CHECK_MODE).log flow/check.tcl > /dev/null 2>&1 \
	  || { grep -E "^FAIL|ERROR" $(FLOW_BUILD)/check_$(CHECK_MODE).log; exit 1; }
	! grep -E "^\[WARNING (STA|SDC|ORD)-" $(FLOW_BUILD)/check_$(CHECK_MODE).log
endef

# Equivalence of the placed netlist with the RTL it was laid out from, release 1.9's (flow/flow.mk). The checker refuses paths through links and inputs in its own
# folder, so it runs in the build folder's real path with its inputs one level below. Scan is held off, and the
# scan outputs, which the RTL ties low, are taken off both sides.
EQ_DIR = $(realpath $(FLOW_BUILD))/eqcheck
KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
EQ_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
          $(foreach macro,$(DESIGN_MACROS),$(KIT_LIB)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

define equivalence_check
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	printf '`define %s\n' $(DESIGN_DEFINES) | grep -v '^`define $$' > $(EQ_DIR)/in/defines.sv || true
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/defines.sv $(LAYOUT_RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	perl -0777 -pe 's/^(module $(DESIGN_TOP) \(.*?\);)/$$1 =~ s{,\s*scan_out\b}{}r =~ s{\bscan_out,\s*}{}r/mse; s/^(\s*)output \[7:0\] scan_out;/$$1wire [7:0] scan_out;/m' \
	  $(PLACED_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(FLOW_BUILD)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_TOP)'" \
	  "verilog_design2_top: '$(DESIGN_TOP)'" \
	  "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'pclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(FLOW_THREADS)" \
	  "budget_wall_s: 900" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status
endef
comma := ,
