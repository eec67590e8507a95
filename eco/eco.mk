# The abstract against release 1.4's, whose pins and supply straps the chip is laid out to, and the targets that a
# later metal-only change on this layout reuses (eco/README.rst)

# Release 1.4's pins and supply pins, extracted from its LEF as a build of commit 1461794 gives it (make eco-views
# there: build/flow/views/charlock_cpe.lef; release 1.5's LEF is equal to it)
RELEASE_PINS := eco/release14_pins.lef
RELEASE_LEF ?= build/release14/charlock_cpe.lef
LAYOUT_LEF ?= $(FLOW_BUILD)/views/charlock_cpe.lef

.PHONY: lef-compare lef-compare-bad release-pins mask-compare

release-pins:
	$(PYTHON) eco/lef_compare.py --extract $(RELEASE_LEF) $(RELEASE_PINS) "release 1.4 (run R24, commit 1461794)"

# Pins and supply pins equal release 1.4's shape for shape; the obstructions of the new layout are recorded
lef_compare = $(RUN_CHECK) lef-compare $(2)/lef_compare.log '^[0-9]|^antenna|^obstructions' \
	$(PYTHON) eco/lef_compare.py --record-obstructions $(RELEASE_PINS) $(1)

lef-compare:
	@$(call lef_compare,$(LAYOUT_LEF),$(CHECKS_BUILD))

# A copy of the layout's abstract with the pin m_axis_tdata[0] moved 1 um north, and one with a VDD strap 1 um wider
lef-compare-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	$(PYTHON) -c "import re, sys; t = open(sys.argv[1]).read(); \
	  m = re.search(r'PIN m_axis_tdata\[0\].*?RECT +([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;', t, re.S); \
	  r = 'RECT  %s %.2f %s %.2f ;' % (m.group(1), float(m.group(2)) + 1, m.group(3), float(m.group(4)) + 1); \
	  open(sys.argv[2], 'w').write(t[:m.start(0)] + m.group(0)[:m.group(0).rfind('RECT')] + r + t[m.end(0):])" \
	  $(LAYOUT_LEF) $(CHECKS_BUILD)/bad/pin_moved.lef
	@! $(call lef_compare,$(CHECKS_BUILD)/bad/pin_moved.lef,$(CHECKS_BUILD)/bad)
	@grep -q "^FAIL lef: pin m_axis_tdata\[0\] differs in its shapes" $(CHECKS_BUILD)/bad/lef_compare.log
	$(PYTHON) -c "import re, sys; t = open(sys.argv[1]).read(); \
	  m = re.search(r'PIN VDD\b.*?RECT +([0-9.]+) ', t, re.S); \
	  open(sys.argv[2], 'w').write(t[:m.start(1)] + '%.2f' % (float(m.group(1)) - 1) + t[m.end(1):])" \
	  $(LAYOUT_LEF) $(CHECKS_BUILD)/bad/strap_wider.lef
	@! $(call lef_compare,$(CHECKS_BUILD)/bad/strap_wider.lef,$(CHECKS_BUILD)/bad)
	@grep -q "^FAIL lef: pin VDD differs in its shapes" $(CHECKS_BUILD)/bad/lef_compare.log
	@echo "PASS lef-compare-bad: the abstract compare fails on a signal pin moved by 1 um and on a wider supply strap"

# Mask layers of this layout's GDS that differ from an earlier layout's (BASE_GDS): for a metal-only change, the
# layers that it remakes
BASE_GDS ?=
mask-compare:
	test -n "$(BASE_GDS)"
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(BASE_GDS) $(FINAL_GDS) $(PLATFORM_DIR)/sg13g2.lyp \
	  > $(FLOW_BUILD)/mask_layers.txt
	grep "^layers that differ" $(FLOW_BUILD)/mask_layers.txt
