# Abstract of this layout against an earlier release's, for a drop-in replacement. BASE_LEF is that release's LEF,
# built from its own commit (release 1.3: `make eco-views` at 9afdb6a, build/eco1/views/charlock_cpe.lef).

BASE_LEF ?= build/base/charlock_cpe.lef
LAYOUT_LEF ?= $(FLOW_BUILD)/views/charlock_cpe.lef

.PHONY: lef-compare lef-compare-bad

lef-compare:
	$(PYTHON) eco/lef_compare.py $(BASE_LEF) $(LAYOUT_LEF)

# The compare must fail on a copy with the pin m_axis_tdata[0] moved 1 um north
lef-compare-bad:
	mkdir -p $(CHECKS_BUILD)/bad
	sed 's/RECT  1910.16 334.22 1910.88 334.42 ;/RECT  1910.16 335.22 1910.88 335.42 ;/' \
	  $(LAYOUT_LEF) > $(CHECKS_BUILD)/bad/charlock_cpe.lef
	! $(PYTHON) eco/lef_compare.py $(BASE_LEF) $(CHECKS_BUILD)/bad/charlock_cpe.lef > $(CHECKS_BUILD)/bad/lef_compare.log
	grep -q "^FAIL lef: pin m_axis_tdata\[0\] differs in its shapes" $(CHECKS_BUILD)/bad/lef_compare.log
	@echo "PASS lef-compare-bad: the abstract compare fails on a pin moved by 1 um"
