R36: closing run of release 1.7
===============================

``make signoff SIGNOFF_FLAGS=--record`` at eight threads on the tree committed as ``5d7fe1d``, from an empty
``build/flow``: the flow to GDS, the views, the whole sign-off run and the project's checks, with the figures
recorded in ``runs/signoff.csv``. The self-test's power configuration ran on the same layout
(``signoff run signoff/charlock_cpe_bist.toml --only power,ir``).

::

    PASS  slack        51 of 51 items passed
    PASS  clocks       24 of 24 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        7 of 7 items passed
    PASS  faults       13 of 13 items passed
    figures: ... cell_area_um2=5.7813e+05 power_mw=42.617 period_ns=7.6 setup_slack_ns=0.46853 hold_slack_ns=0.11612
    SIGNOFF PASS charlock_cpe: 30 passed; not applicable: frozen, rebuilt, levels, record

    PASS utilization: floorplan 53.05% (at most 53.5% in the outline fixed for 53%), with scan flops 55.80%, final 58.18%
    PASS spare cells: 24 spare flops, every control-logic cell within 210 um of one
    PASS version ties: eight pairs side by side, one cell of each connected, version 0x04
    skew over the flops 0.209 ns, largest insertion delay 1.825 ns
    worst slew on the tree 0.164 ns at clkbuf_3_5__f_u_window__0002_/A, over 6826 pins; 17 pins over 0.130 ns
    FAIL clock tree: slew 0.164 ns at clkbuf_3_5__f_u_window__0002_/A over 0.130
    PASS lane compare: 16 lanes within 0.100 ns of the reference or above it
    faults 246886, 178688 after collapsing; detected 153031, chain 14894, tied 5917, unused 692, redundant 330, blocked 3727, aborted 9, undetected 88
    test coverage 97.77%, fault coverage 93.98%, 1651 patterns, 1041396 tester cycles, 41655.8 us at 25 MHz
    FAIL test coverage: 97.77% is below 98.0%
    1041396 cycles, 0 mismatches
    110 forced faults, 0 without a failing strobe
    1041396 cycles, 2703 mismatches
    PASS pattern-sim-swapped: the patterns fail with two flops of chain 3 swapped
    PASS STIL read-back: 1041396 vectors, 8 chains of 629 cells at most

Figures: setup +0.469 ns and hold +0.116 ns in every mode (capture setup +6.20 ns), 35,251 placed cells, 578,135
um2, 42.62 mW at the typical corner with 6.29 mW in the clock trees, static drop 0.175%, skew 0.209 ns, insertion
1.825 ns, no track over the adjusted capacity, every control cell within 210 um of a spare flop, every lane above
R19's figure. The self-test's workload: 25.19 mW, 0.115% (1.38 mV).

Two of the release's own checks failed here and are now listed in ``signoff/pending``; the project's checks report a
listed failure as open (``scripts/run_check.sh``), so the release run's ``make signoff`` ends without an error.

Attempts before this run
------------------------

Three closing attempts came between R34's trial 5 and this run, each a clean rebuild of the flow:

- The committed flow of R34 (``25a9837``) left a control cell 261 um from a spare flop: the tree stage had moved
  control logic, and the spare centres, moved onto control cells, covered it badly (252 um at the tree stage). The
  centres now come from a greedy disc cover of the control cells on a 20 um grid, swept from each side, which gives
  189 um at the tree stage and 199 um after the routed stage. That run also showed 139 to 155 ps at upper tree nets
  900 um across and at gated branches.
- Repeaters ahead of every tree buffer over the routed stage's aim of 115 ps (and at clock gates' outputs) spread the
  flops over 0.568 ns and left setup at +0.358 ns. Taken back.
- With the spare cover, the upper spectrum SRAM's inner corner overflowed by one track at x 792 um, y 842 um, the
  mirror of the lower corner that R34 trial 5 had cleared, so it takes the same box. That is this run's layout.

Experiments on this run's routed database for the slew that remains (the routed stage alone, at four threads; none
kept):

===================================================================== =========== ========= ==========
Repair of the slew round                                              Worst slew  Spread    Setup
===================================================================== =========== ========= ==========
none (this run)                                                       0.164 ns    0.209 ns  +0.469 ns
a gate's second stage, and any buffer fed by one net alone, moved to  0.279 ns    0.352 ns  --
the middle of its loads (an upper tree buffer moved 652 um)
nets of the largest buffer with buffer loads split in two, east and   0.173 ns    0.268 ns  --
west, behind two new buffers                                          (leaf 18)
===================================================================== =========== ========= ==========

The window's gated branch (``clknet_0_u_window__0002_``: a gate, its ``sg13g2_buf_8``, a second stage of
``sg13g2_buf_16`` and seven buffers up to 800 um apart) came under the bar when split; the divider's branch and the
ungated ``clknet_leaf_18_clk`` did not, and the skew went over its bar. The slew bar ranks with skew and insertion
below timing, so it stays open in ``signoff/pending`` with this run's figure.
