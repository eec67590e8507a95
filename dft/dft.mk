# Stuck-at and at-speed test generation, the pattern views and the serial pattern simulations

ATPG_BUILD ?= build/atpg
ATPG_NETLIST ?= $(CHECK_NETLIST)
ATPG_LIBERTY = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ATPG_THREADS ?= $(FLOW_THREADS)
ATPG_BAR ?= 98
ATPG_TEST ?= build/atpg_test
SWAP_CHAIN ?= 3
SWAP_POSITION ?= 300

.PHONY: atpg atpg-coverage pattern-sim pattern-sim-forced pattern-sim-swapped stil-check atpg-test \
        atspeed atspeed-coverage atspeed-sim atspeed-sim-forced atspeed-sim-no-capture atspeed-sim-swapped \
        atspeed-stil-check atspeed-test

$(ATPG_BUILD)/summary.json: $(ATPG_NETLIST) dft/atpg.py dft/circuit.py dft/patterns.py dft/faultsim.cpp
	mkdir -p $(ATPG_BUILD)
	$(CHECK_PYTHON) dft/atpg.py $(ATPG_NETLIST) $(ATPG_LIBERTY) $(ATPG_BUILD) --threads $(ATPG_THREADS) \
	  > $(ATPG_BUILD)/run.log 2>&1 || { tail -20 $(ATPG_BUILD)/run.log; exit 1; }

atpg: $(ATPG_BUILD)/summary.json

# Test coverage against its bar, with the classes and the pattern count
atpg-coverage: atpg
	@$(RUN_CHECK) atpg-coverage $(ATPG_BUILD)/coverage.log '^faults|^test' \
	  $(CHECK_PYTHON) dft/coverage.py $(ATPG_BUILD)/summary.json $(ATPG_BAR)

# Every pattern shifted in, captured and shifted out on the netlist. The testbench is compiled with cell models made
# from the kit's Liberty, whose clock gate Liberty leaves out (the project's model stands in), and the kit's SRAM
# models. With the kit's own cell models the event-driven simulator ran under 260 cycles a second here (132,000
# cycles of forced faults had not ended after 8.5 minutes); compiled, a million cycles take under a minute.
PATTERN_CELLS = $(ATPG_BUILD)/cells.v
PATTERN_MODELS = $(PATTERN_CELLS) tb/models/sg13g2_slgcp_1.sv \
                 $(foreach name,$(SRAM_NAMES),$(CHECK_KIT)/sg13g2_sram/verilog/$(name).v) \
                 $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

$(PATTERN_CELLS): $(ATPG_LIBERTY)
	mkdir -p $(ATPG_BUILD)
	yosys -q -p "read_liberty -ignore_miss_func $(ATPG_LIBERTY); write_verilog -noattr $@" > $(ATPG_BUILD)/cells.log 2>&1

# $(1) netlist, $(2) build folder of the compiled testbench, $(3) further options. The forced faults' builds alone
# take FORCES, which compiles in the forced pins' hierarchical references that only they use.
FORCES = +define+PATTERN_FORCES
pattern_build = rm -rf $(2) && $(CHECK_COMPILE) $(3) --top-module pattern_tb -Mdir $(2) $(ATPG_BUILD)/pattern_tb.sv $(1) \
	$(PATTERN_MODELS) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
# $(1) build folder, $(2) arguments, $(3) log
pattern_run = cd $(ATPG_BUILD) && $(abspath $(1))/Vpattern_tb $(2) > $(3) 2>&1
# The whole set in SIM_JOBS pieces side by side (dft/sim_chunks.py): $(1) build folder, $(2) vectors, $(3) pieces'
# folder, $(4) log, $(5) further arguments. With constant delays the compiled netlist runs about 45,000 cycles a second (R50).
SIM_JOBS ?= $(FLOW_THREADS)
pieces_run = $(CHECK_PYTHON) dft/sim_chunks.py $(1)/Vpattern_tb $(2) $(3) $(SIM_JOBS) $(5) > $(4) 2>&1
# Forced faults in pieces, with a verdict that signoff/pending can hold open: $(1) check name, $(2) build folder of
# the compiled testbench, $(3) vectors, $(4) pieces' folder, $(5) log
forced_run = $(RUN_CHECK) $(1) $(5) '^[0-9]+ forced|^piece' $(CHECK_PYTHON) dft/sim_chunks.py --name $(1) \
	$(2)/Vpattern_tb $(3) $(4) $(SIM_JOBS) +forces

pattern-sim: atpg $(PATTERN_CELLS)
	@$(call pattern_build,$(ATPG_NETLIST),$(ATPG_BUILD)/sim_final)
	@$(call pieces_run,$(ATPG_BUILD)/sim_final,$(ATPG_BUILD)/patterns.vec,$(ATPG_BUILD)/pieces,$(ATPG_BUILD)/sim.log) \
	  || { tail -20 $(ATPG_BUILD)/sim.log; exit 1; }
	@grep "mismatches" $(ATPG_BUILD)/sim.log
	@grep -q "^PATTERNS PASS" $(ATPG_BUILD)/sim.log

# Detected faults forced onto the netlist one at a time, each over the cycles of a pattern that detects it (or of
# the chain test), must each make a strobe fail
pattern-sim-forced: atpg $(PATTERN_CELLS)
	@$(call pattern_build,$(ATPG_NETLIST),$(ATPG_BUILD)/sim_forced,$(FORCES))
	@$(call forced_run,pattern-sim-forced,$(ATPG_BUILD)/sim_forced,$(ATPG_BUILD)/forced.vec,$(ATPG_BUILD)/forced_pieces,$(ATPG_BUILD)/forced.log)

# The patterns must fail on a copy of the netlist with two flops of one chain swapped
pattern-sim-swapped: atpg $(PATTERN_CELLS)
	$(CHECK_PYTHON) dft/swap_flops.py $(ATPG_NETLIST) $(ATPG_BUILD)/patterns.json $(SWAP_CHAIN) $(SWAP_POSITION) \
	  $(ATPG_BUILD)/swapped.v
	@$(call pattern_build,$(ATPG_BUILD)/swapped.v,$(ATPG_BUILD)/sim_swapped)
	@$(call pattern_run,$(ATPG_BUILD)/sim_swapped,+vectors=patterns.vec +stop_after=20,swapped.log) \
	  || { tail -20 $(ATPG_BUILD)/swapped.log; exit 1; }
	@! grep -q "^PATTERNS PASS" $(ATPG_BUILD)/swapped.log
	@grep "mismatches" $(ATPG_BUILD)/swapped.log
	@echo "PASS pattern-sim-swapped: the patterns fail with two flops of chain $(SWAP_CHAIN) swapped"

# The STIL view read back: its vectors equal the tester cycles
stil-check: atpg
	$(CHECK_PYTHON) dft/stil_check.py $(ATPG_BUILD)/$(DESIGN_TOP).stil $(ATPG_BUILD)/patterns.vec

# The generator's own test: a small circuit whose undetected faults are known, its patterns simulated and its
# detected faults forced, and a netlist with a broken chain, which it must refuse
atpg-test:
	rm -rf $(ATPG_TEST) && mkdir -p $(ATPG_TEST)
	$(CHECK_PYTHON) dft/atpg.py tests/atpg/small.v $(ATPG_LIBERTY) $(ATPG_TEST) --threads 1 --forced 20 \
	  > $(ATPG_TEST)/run.log 2>&1 || { tail -20 $(ATPG_TEST)/run.log; exit 1; }
	diff tests/atpg/expected.txt $(ATPG_TEST)/undetected.txt
	cd $(ATPG_TEST) && $(CHECK_SIM) --top pattern_tb pattern_tb.sv $(abspath tests/atpg/small.v) $(CELL_MODELS) \
	  +vectors=patterns.vec > sim.log 2>&1
	grep -q "^PATTERNS PASS" $(ATPG_TEST)/sim.log
	cd $(ATPG_TEST) && $(CHECK_SIM) --top pattern_tb pattern_tb.sv $(abspath tests/atpg/small.v) $(CELL_MODELS) \
	  $(FORCES) +vectors=forced.vec +forces > forced.log 2>&1
	grep -q "^FORCED FAULTS DETECTED" $(ATPG_TEST)/forced.log
	$(CHECK_PYTHON) dft/stil_check.py $(ATPG_TEST)/atpg_small.stil $(ATPG_TEST)/patterns.vec
	sed 's/\.SCD(q0)/.SCD(c)/' tests/atpg/small.v > $(ATPG_TEST)/broken.v
	! $(CHECK_PYTHON) dft/atpg.py $(ATPG_TEST)/broken.v $(ATPG_LIBERTY) $(ATPG_TEST)/broken --threads 1 \
	  > $(ATPG_TEST)/broken.log 2>&1
	grep -q "chain 0 does not reach scan_out" $(ATPG_TEST)/broken.log
	@echo "PASS atpg-test: known classes, patterns and forced faults on the small circuit; a broken chain refused"

# At-speed (launch on capture) test generation on the same netlist, after the stuck-at set, whose redundant faults
# and vectors it reads
ATSPEED_BUILD ?= build/atspeed
ATSPEED_BAR ?= 85
ATSPEED_THREADS ?= $(ATPG_THREADS)

$(ATSPEED_BUILD)/summary.json: $(ATPG_BUILD)/summary.json dft/atspeed.py dft/atpg.py dft/circuit.py dft/patterns.py \
                               dft/faultsim.cpp
	mkdir -p $(ATSPEED_BUILD)
	$(CHECK_PYTHON) dft/atspeed.py $(ATPG_NETLIST) $(ATPG_LIBERTY) $(ATPG_BUILD)/undetected.txt $(ATPG_BUILD)/patterns.vec \
	  $(ATSPEED_BUILD) --threads $(ATSPEED_THREADS) > $(ATSPEED_BUILD)/run.log 2>&1 || { tail -20 $(ATSPEED_BUILD)/run.log; exit 1; }

atspeed: $(ATSPEED_BUILD)/summary.json

atspeed-coverage: atspeed
	@$(RUN_CHECK) atspeed-coverage $(ATSPEED_BUILD)/coverage.log '^faults|^test|^scan' \
	  $(CHECK_PYTHON) dft/atspeed_coverage.py $(ATSPEED_BUILD)/summary.json $(ATSPEED_BAR)

# Every at-speed pattern shifted in, launched, captured and shifted out on the netlist, the functional inputs changed
# at each launch edge; the same compiled testbench takes the forced transition faults, and the set with its capture
# pulses left out, which must fail
atspeed_build = rm -rf $(2) && $(CHECK_COMPILE) $(3) --top-module pattern_tb -Mdir $(2) $(ATSPEED_BUILD)/pattern_tb.sv $(1) \
	$(PATTERN_MODELS) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
atspeed_run = cd $(ATSPEED_BUILD) && $(abspath $(1))/Vpattern_tb $(2) > $(3) 2>&1

atspeed-sim: atspeed $(PATTERN_CELLS)
	@$(call atspeed_build,$(ATPG_NETLIST),$(ATSPEED_BUILD)/sim_final)
	@$(call pieces_run,$(ATSPEED_BUILD)/sim_final,$(ATSPEED_BUILD)/patterns.vec,$(ATSPEED_BUILD)/pieces,$(ATSPEED_BUILD)/sim.log) \
	  || { tail -20 $(ATSPEED_BUILD)/sim.log; exit 1; }
	@grep "mismatches" $(ATSPEED_BUILD)/sim.log
	@grep -q "^PATTERNS PASS" $(ATSPEED_BUILD)/sim.log
	@echo "PASS atspeed-sim: every at-speed pattern's unload as expected, the inputs changed at each launch edge"

atspeed-sim-forced: atspeed $(PATTERN_CELLS)
	@$(call atspeed_build,$(ATPG_NETLIST),$(ATSPEED_BUILD)/sim_forced,$(FORCES))
	@$(call forced_run,atspeed-sim-forced,$(ATSPEED_BUILD)/sim_forced,$(ATSPEED_BUILD)/forced.vec,$(ATSPEED_BUILD)/forced_pieces,$(ATSPEED_BUILD)/forced.log)

atspeed-sim-no-capture: atspeed $(PATTERN_CELLS)
	@test -x $(ATSPEED_BUILD)/sim_final/Vpattern_tb || { $(call atspeed_build,$(ATPG_NETLIST),$(ATSPEED_BUILD)/sim_final); }
	@$(call atspeed_run,$(ATSPEED_BUILD)/sim_final,+vectors=patterns.vec +no_capture +stop_after=20,no_capture.log) || true
	@! grep -q "^PATTERNS PASS" $(ATSPEED_BUILD)/no_capture.log
	@grep "mismatches" $(ATSPEED_BUILD)/no_capture.log
	@echo "PASS atspeed-sim-no-capture: the at-speed set fails with its capture pulses left out"

atspeed-sim-swapped: atspeed $(PATTERN_CELLS)
	$(CHECK_PYTHON) dft/swap_flops.py $(ATPG_NETLIST) $(ATSPEED_BUILD)/patterns.json $(SWAP_CHAIN) $(SWAP_POSITION) \
	  $(ATSPEED_BUILD)/swapped.v
	@$(call atspeed_build,$(ATSPEED_BUILD)/swapped.v,$(ATSPEED_BUILD)/sim_swapped)
	@$(call atspeed_run,$(ATSPEED_BUILD)/sim_swapped,+vectors=patterns.vec +stop_after=20,swapped.log) || true
	@! grep -q "^PATTERNS PASS" $(ATSPEED_BUILD)/swapped.log
	@grep "mismatches" $(ATSPEED_BUILD)/swapped.log
	@echo "PASS atspeed-sim-swapped: the at-speed set fails with two flops of chain $(SWAP_CHAIN) swapped"

# The STIL view of both sets read back, each Pattern block against its vectors
atspeed-stil-check: atspeed
	$(CHECK_PYTHON) dft/stil_check.py $(ATSPEED_BUILD)/$(DESIGN_TOP).stil stuck_at=$(ATPG_BUILD)/patterns.vec \
	  at_speed=$(ATSPEED_BUILD)/patterns.vec

# The at-speed generator's own test: a small circuit with known launchable, not-launchable, clock, held and chain
# faults, its patterns simulated, its late transitions forced, its capture pulses left out (which must fail), its
# STIL view of both sets read back, and a copy whose launch path is changed, on which the patterns must fail
ATSPEED_TEST ?= build/atspeed_test

atspeed-test:
	rm -rf $(ATSPEED_TEST) && mkdir -p $(ATSPEED_TEST)/stuck
	$(CHECK_PYTHON) dft/atpg.py tests/atpg/small_atspeed.v $(ATPG_LIBERTY) $(ATSPEED_TEST)/stuck --threads 1 \
	  > $(ATSPEED_TEST)/stuck.log 2>&1 || { tail -20 $(ATSPEED_TEST)/stuck.log; exit 1; }
	$(CHECK_PYTHON) dft/atspeed.py tests/atpg/small_atspeed.v $(ATPG_LIBERTY) $(ATSPEED_TEST)/stuck/undetected.txt \
	  $(ATSPEED_TEST)/stuck/patterns.vec $(ATSPEED_TEST) --threads 1 --forced 20 > $(ATSPEED_TEST)/run.log 2>&1 \
	  || { tail -20 $(ATSPEED_TEST)/run.log; exit 1; }
	diff tests/atpg/expected_atspeed.txt $(ATSPEED_TEST)/undetected.txt
	cd $(ATSPEED_TEST) && $(CHECK_SIM) --top pattern_tb pattern_tb.sv $(abspath tests/atpg/small_atspeed.v) $(CELL_MODELS) \
	  +vectors=patterns.vec > sim.log 2>&1
	grep -q "^PATTERNS PASS" $(ATSPEED_TEST)/sim.log
	cd $(ATSPEED_TEST) && $(CHECK_SIM) --top pattern_tb pattern_tb.sv $(abspath tests/atpg/small_atspeed.v) $(CELL_MODELS) \
	  $(FORCES) +vectors=forced.vec +forces > forced.log 2>&1
	grep -q "^FORCED FAULTS DETECTED" $(ATSPEED_TEST)/forced.log
	cd $(ATSPEED_TEST) && $(CHECK_SIM) --top pattern_tb pattern_tb.sv $(abspath tests/atpg/small_atspeed.v) $(CELL_MODELS) \
	  +vectors=patterns.vec +no_capture > no_capture.log 2>&1 || true
	! grep -q "^PATTERNS PASS" $(ATSPEED_TEST)/no_capture.log
	$(CHECK_PYTHON) dft/stil_check.py $(ATSPEED_TEST)/atpg_small_atspeed.stil stuck_at=$(ATSPEED_TEST)/stuck/patterns.vec \
	  at_speed=$(ATSPEED_TEST)/patterns.vec
	sed 's/\.D(n1)/.D(n0)/' tests/atpg/small_atspeed.v > $(ATSPEED_TEST)/changed.v
	grep -q "D(n0), .SCD(q0)" $(ATSPEED_TEST)/changed.v
	cd $(ATSPEED_TEST) && $(CHECK_SIM) --top pattern_tb pattern_tb.sv $(abspath $(ATSPEED_TEST)/changed.v) $(CELL_MODELS) \
	  +vectors=patterns.vec > changed.log 2>&1 || true
	! grep -q "^PATTERNS PASS" $(ATSPEED_TEST)/changed.log
	grep -q "mismatches" $(ATSPEED_TEST)/changed.log
	@echo "PASS atspeed-test: known classes, patterns, forced late transitions on the small circuit; the set fails without its capture pulses and on a changed launch path"

# Power in the at-speed test: each pattern's launch cycle against the bench workload's worst cycle on the same
# netlist, by the timer at the typical corner and 7.60 ns, and the shift power at 25 MHz. The workload runs on the
# netlist in a compiled testbench that dumps the block's nets from POWER_DUMP_FROM_NS to the end of the run; its cycles
# are taken from the traffic's start to its end, as the bench gives them (FIGURE traffic_start_ns, traffic_end_ns).
POWER_BUILD ?= build/test_power
POWER_DUMP_FROM_NS ?= 770000
POWER_SPEF ?= $(SIGNOFF_BUILD)/parasitics/typ_1p20V_25C.spef
POWER_JOBS ?= $(FLOW_THREADS)
POWER_SDC ?= constraints/func.sdc
POWER_LIBS = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(foreach name,$(SRAM_NAMES),$(CHECK_KIT)/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)

.PHONY: test-power

# Verilator dumps names that begin with an underscore only with --trace-underscore: without it charlock_cpe's dump
# lacked 2,157 of its 34,954 driven nets, which test_power.py now refuses
$(POWER_BUILD)/obj/Vpower_tb: $(ATPG_NETLIST) dft/power_tb.sv tb/charlock_cpe_tb.sv $(PATTERN_CELLS) dft/dft.mk
	rm -rf $(POWER_BUILD)/obj && mkdir -p $(POWER_BUILD)
	$(CHECK_COMPILE) $(addprefix +define+,$(DESIGN_DEFINES)) --trace --trace-underscore --trace-depth 3 --top-module power_tb -Mdir $(POWER_BUILD)/obj dft/power_tb.sv tb/charlock_cpe_tb.sv \
	  $(ATPG_NETLIST) $(PATTERN_MODELS) > $(POWER_BUILD)/build.log 2>&1 || { tail -20 $(POWER_BUILD)/build.log; exit 1; }

$(POWER_BUILD)/workload.vcd: $(POWER_BUILD)/obj/Vpower_tb
	$(POWER_BUILD)/obj/Vpower_tb +test=workload +period_ns=7.6 +verilator+seed+1 +dump_from_ns=$(POWER_DUMP_FROM_NS) \
	  +dump_file=$@ > $(POWER_BUILD)/workload.log 2>&1 || { tail -20 $(POWER_BUILD)/workload.log; exit 1; }
	grep -q "^BENCH PASS" $(POWER_BUILD)/workload.log

# The dump check on a copy of the workload dump's header without the input stage's nets: it must fail
.PHONY: test-power-bad
test-power-bad: $(POWER_BUILD)/workload.vcd
	@mkdir -p $(POWER_BUILD)/bad
	@awk '/^\$$enddefinitions/ {print; exit} !/^\$$var .*u_input\./ {print}' $(POWER_BUILD)/workload.vcd \
	  > $(POWER_BUILD)/bad/workload_header.vcd
	@! $(CHECK_PYTHON) dft/test_power.py $(ATPG_NETLIST) $(ATPG_LIBERTY) $(ATSPEED_BUILD) \
	  $(POWER_BUILD)/bad/workload_header.vcd $(POWER_BUILD)/bad --spef $(POWER_SPEF) --sdc $(POWER_SDC) \
	  --libs "$(POWER_LIBS)" --dump-only > $(POWER_BUILD)/bad/check.log 2>&1
	@grep -q "^FAIL test power: .* are not in the workload dump" $(POWER_BUILD)/bad/check.log
	@echo "PASS test-power-bad: the check fails on a workload dump without the input stage's nets"

test-power: atspeed $(POWER_BUILD)/workload.vcd
	@$(RUN_CHECK) test-power $(POWER_BUILD)/check.log '^launch|^workload|^flip|^shift' \
	  $(CHECK_PYTHON) dft/test_power.py $(ATPG_NETLIST) $(ATPG_LIBERTY) $(ATSPEED_BUILD) $(POWER_BUILD)/workload.vcd \
	  $(POWER_BUILD) --spef $(POWER_SPEF) --sdc $(POWER_SDC) --libs "$(POWER_LIBS)" --jobs $(POWER_JOBS) \
	  --from-ns $$(awk '/^FIGURE traffic_start_ns/ {print $$3}' $(POWER_BUILD)/workload.log) \
	  --to-ns $$(awk '/^FIGURE traffic_end_ns/ {print $$3}' $(POWER_BUILD)/workload.log)
