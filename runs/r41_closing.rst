R41: closing run of release 1.7, with the observe points
========================================================

The layout of R40 trial 6, built by ``make final views`` at eight threads from the flow as committed in ``f537e4b``
(its stages repeat byte for byte at eight threads), then ``make signoff`` without flags (the sign-off run and the
project's checks) and ``signoff run signoff/charlock_cpe.toml -j 8 --record``, which wrote the figures to
``runs/signoff.csv``. The self-test's power configuration ran on the same layout
(``signoff run signoff/charlock_cpe_bist.toml --only power,ir``). The test generator ran a second time at six worker
processes (``make atpg ATPG_THREADS=6``): its patterns, STIL view, classes and forced faults equal the first run's
(eight workers) byte for byte.

Sign-off with ``--record`` (excerpt)::

    PASS  equiv        6 of 6 items passed, 64 s
    PASS  slack        51 of 51 items passed, 321 s
    PASS  power        4 of 4 items passed, 394 s
    PASS  clocks       24 of 24 items passed, 449 s
    PASS  gatesim      24 of 24 items passed, 597 s
    PASS  drc          3 of 3 items passed, 625 s
    PASS  lvs          11 of 11 items passed, 626 s
    PASS  mutants      2 of 2 items passed, 770 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       13 of 13 items passed, 291 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS charlock_cpe: 30 passed; not applicable: frozen, rebuilt, levels, record

The mutant draw left R36's survivors, 2, 7, 13 and 14 (all) and 101 (control): 26 of 30 and 19 of 20.

Project checks (excerpt of ``make signoff``'s checks on the same layout)::

    PASS utilization: floorplan 53.05% (at most 53.5% in the outline fixed for 53%), with scan flops 56.07%, final 58.28%
    PASS clock gating: every group of more than 4 held bits is gated or listed, 91.7% of flops behind a clock gate
    PASS spare cells: 24 spare flops, every control-logic cell within 210 um of one
    PASS version ties: eight pairs side by side, one cell of each connected, version 0x04
    skew over the flops 0.283 ns, largest insertion delay 1.855 ns
    worst slew on the tree 0.152 ns at u_template_store_g_capture_2__u_capture_gate_u_cell_repeat33812/A, over 6998 pins; 2 pins over 0.130 ns
    FAIL clock tree: skew 0.283 ns over 0.250
    FAIL clock tree: slew 0.152 ns at u_template_store_g_capture_2__u_capture_gate_u_cell_repeat33812/A over 0.130
    OPEN clock-tree-clk-func-slow: listed in signoff/pending as clock-tree
    worst slew on the tree 0.135 ns at clkbuf_0_pclk/A, over 162 pins; 1 pins over 0.130 ns
    OPEN clock-tree-pclk-func-slow: listed in signoff/pending as clock-tree
    PASS overflow: global routing leaves no track over the adjusted capacity
    PASS port margin: results in leaves at least 0.80 ns beyond the share
    PASS lef: pins and supply straps equal to the earlier release
    PASS lane compare: 16 lanes within 0.100 ns of the reference or above it
    faults 248660, 179770 after collapsing; detected 155178, chain 14652, tied 5909, unused 700, redundant 335, blocked 2906, aborted 11, undetected 79
    test coverage 98.27%, fault coverage 94.47%, 1479 patterns, 934517 tester cycles, 37380.7 us at 25 MHz
    PASS test coverage: at least 98.0%
    934517 cycles, 0 mismatches
    110 forced faults, 0 without a failing strobe
    934517 cycles, 1977 mismatches
    PASS pattern-sim-swapped: the patterns fail with two flops of chain 3 swapped
    PASS STIL read-back: 934517 vectors, 8 chains of 630 cells at most

That ``make signoff`` failed once, on ``cell-kinds``: the 401 observe cells (412 less the tie cells that tie sharing
merged and three XOR gates that setup repair re-mapped) matched no step's name pattern. The check now knows them
(``scripts/cell_kinds.py``) and passes (35,436 placed instances, 401 observe cells); every other check ran as above.
``make views-check-release16`` ran apart, at release 1.6's balance point, and passes.

Figures: setup +0.534 ns (func, slow) and hold +0.134 ns (fast) in every mode, capture setup +6.357 ns; 35,430 placed
cells, 580,405 um2; 42.67 mW at the typical corner with 6.33 mW in the clock trees, static drop 0.156%; insertion
1.855 ns; no track over the adjusted capacity; every control cell within 210 um of a spare flop (farthest 204.3 um);
every lane above R19's own figure (closest lane 5, +0.058 ns); ``m_axis_tready`` 1.446 ns beyond its share, the
spectrum input 0.486 ns. The self-test's workload: 25.09 mW (two slots of two template SRAMs and a spectrum SRAM), static drop 0.100% (1.20 mV).

The clock tree misses two of the project's bars at the slow corner, listed in ``signoff/pending``: the slew at three
pins and the spread of ``clk``'s flops, 0.283 ns against 0.25 ns. Both come from the routed stage's clock slew round,
which put a repeater of the largest size halfway to the lower west template SRAM's capture gate (0.129 ns at its
clock pin before). The repeater's own input then read 0.152 ns, and the gate's branch became the tree's latest
(1.855 ns) against the peak stage's right gate (1.572 ns); the balance step found no move that kept the branch
within its window. ``pclk``'s root buffer stands 520 um from the pin, which the round does not repair. R40 trials 7
and 8 tried two changes of the round; neither met both bars.

The observe points' gain, by observe flip-flop, is in the specification (Test generation, Observe points): 902 cells
that only they observe, 4,400 faults on them before collapsing detected by the patterns; blocked faults 2,906 after
collapsing against R36's 3,727.
