R60: ``charlock_cpe_tpl2``'s closing run of release 1.10
=========================================================

The layout of R58's trial 15, built by ``make DESIGN=charlock_cpe_tpl2 final views`` at eight threads from
``f7b8c59`` (final DEF MD5 ``2f09fc78``, built twice with the same sum), signed off by ``signoff run
signoff/charlock_cpe_tpl2.toml -j 8 --record`` inside ``make signoff-macro``::

    PASS  bench        16 of 16 items passed
    PASS  slack        66 of 66 items passed
    PASS  clocks       32 of 32 items passed
    PASS  lvs          11 of 11 items passed, 995 s
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed
    figures: power_mw=42.846 setup_slack_ns=0.52183 hold_slack_ns=0.10855 clock_power=6.1483
    SIGNOFF PASS charlock_cpe_tpl2: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup +0.522 ns, hold +0.109 ns, 34,331 placed cells, 559,964 um2, 42.85 mW (clock 6.15 mW), IR drop 0.175%, lines
and branches 99.6% and 99.3%, mutants 30 of 30 and 18 of 20 (survivors 97 and 103). The project's clock tree check on
that run's extraction: ``clk`` flops 1.522 to 1.760 ns, spread 0.238 ns, worst slew 114 ps, ``pclk`` 94 ps, the
self-test clock pins within the window.

What went wrong around it. A rerun with the spare groups' move repeated (R58 trial 17) was stopped, but its sign-off
process went on and ran into the same build folder while the layout was rebuilt to ``2f09fc78`` under it, so its
LVS compared one layout's netlist with the other's GDS (16 opens and 5 shorts at spare and antenna cells) and its
``--record`` wrote that layout's figures; the derivative's rows of ``runs/signoff.csv`` were set back to R55's, and
the figures above are the first run's report. An ``--only lvs`` run on ``2f09fc78``'s GDS alone passes (11 of 11).
The project's checks ran on ``2f09fc78``'s netlist and views (scan, cone, cell kinds, clock gating, views, port
margin, pin order, pattern sets, test power), but the lane slack and lane compare read the stopped run's extraction
of the spare-moved layout, which differs in the spare flops alone:

    PASS SRAM pin cone: 112 pin registers and 170 flops behind them at 2 template SRAMs, none with an asynchronous reset in use but 28 allowed
    PASS cell-kinds: 34335 placed instances, +5718 against synthesis
    PASS clock gating: every group of more than 4 held bits is gated or listed, 91.7% of flops behind a clock gate
    FAIL spare cells: a control-logic cell lies 240.8 um from the nearest spare flop, planned at most 210 um
    FAIL overflow: global routing leaves 1 tracks over the adjusted capacity
    PASS port margin: results in leaves at least 0.80 ns beyond the share
    PASS pin order: 207 signal pins on the released edges in the released order
    test coverage 98.77%, fault coverage 94.96%, 1376 patterns, 836452 tester cycles, 33458.1 us at 25 MHz
    test coverage 95.36%, fault coverage 75.31%, 3734 patterns (3713 clk, 21 pclk), 2270878 tester cycles
    launch cycles at 7.60 ns: worst 39.03 mW (pattern_2041), mean 17.84 mW over 3734 patterns
    workload cycles at 7.60 ns: worst 54.30 mW (cycle_11823)
    PASS test power: every launch cycle at most the workload's worst cycle

A second copy of the test power check, started by the stopped make, ran beside the first and failed on a file that
the first was writing; the first's verdict stands above. Open in ``signoff/pending``: the overflow and the spare
reach. Not run on this layout: the self-test power configuration, the kit's extra DRC rules, and a clean sign-off run
from scratch after the mix-up (started, stopped for lack of time).
