R61: release 1.10 recorded, both macros, from a clean checkout of ``4d72dd3``
============================================================================

A clean clone of the repository checked out at ``4d72dd3``, its ``build/`` an empty folder. The first call, ``make
signoff SIGNOFF_FLAGS="--release --record"``, built ``charlock_cpe``'s layout and views and then stopped at the
sign-off command, which takes no record in a release run (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``); it was stopped while its pattern sets ran, and their folders and the
sign-off folder were deleted. The second call, ``make signoff SIGNOFF_FLAGS=--record`` at the default eight threads
in the same clone, took the built layout of ``charlock_cpe`` as it stood and built everything else: for
``charlock_cpe`` and then ``charlock_cpe_tpl2`` the pattern sets beside the sign-off run, ``make checks``, and for
the derivative the whole flow first. Beside it ran a CI run of the same commit (passed, 1,354 s), the self-test's power
configuration of each macro, and the kit's extra DRC rules (R63).

The change
----------

At both macros the routed and repaired DEF of release 1.9's RTL equals release 1.9's (``5_3_eco.def``, MD5 sums
``3bc14ac2`` and ``a413a4b1``), so the change went on. The planner's log::

    charlock_cpe
    eco_plan: 2823 endpoints with equal values and cones of different structure decided by proof
    eco_plan: 17 changed endpoints, 0 new registers, 27 cells copied, 29 taken from the database, 0 gate copies,
      0 clones, 0 load buffers, 0 buffers for far loads, 2 ties, 6 cells removed, 7 registers renamed, 2 routed nets
      of equal values not taken for want of a proof
    charlock_cpe_tpl2
    eco_plan: 2808 endpoints with equal values and cones of different structure decided by proof
    eco_plan: 13 changed endpoints, 0 new registers, 27 cells copied, 24 taken from the database, 0 gate copies,
      3 clones, 0 load buffers, 0 buffers for far loads, 1 ties, 5 cells removed, 5 registers renamed, 2 routed nets
      of equal values not taken for want of a proof

The changed endpoints are the sequencer's ``busy_q`` (``STATUS.BUSY``), the register file's ``ack_error`` (the
refused start), ``bist_start`` and the selection bits (their data and their resets, now tied off), and the
selection's clock-gate enable. The edit stage routed 78 nets again at the base and 75 at the derivative, with no
router violation and no antenna; the repair stage, timing the change on the extraction with every cell of release
1.9 held, found nothing to repair (setup +0.628 ns and hold +0.106 ns at the base, +0.528 and +0.104 ns at the
derivative, on the stage's own extraction). Final DEFs: ``charlock_cpe`` ``73c6463b3999290e5fcd9c5ce2c85e86``,
``charlock_cpe_tpl2`` ``eaa21faa9c43bc5688f56695e372b983``, each equal to the working build's.

A first plan on values alone (before the SAT proofs) had missed ``ack_error`` and ``bist_start``'s data, whose
differences need the ``BIST_CTRL`` address decode to match, and had taken routed nets of equal values that a proof
now refuses; sign-off's ``equiv`` failed on 8 registers of that layout, and the proofs were added.

``charlock_cpe``
----------------

Sign-off (excerpt)::

    PASS  equiv        6 of 6 items passed, 125 s
    PASS  bench        16 of 16 items passed, 312 s
    PASS  slack        66 of 66 items passed, 333 s
    PASS  clocks       32 of 32 items passed, 563 s
    PASS  rtl          7 of 7 items passed, 597 s
    PASS  gatesim      24 of 24 items passed, 612 s
    PASS  power        4 of 4 items passed, 635 s
    PASS  drc          3 of 3 items passed, 664 s
    PASS  lvs          11 of 11 items passed, 692 s
    PASS  ir           2 of 2 items passed, 757 s
    PASS  mutants      2 of 2 items passed, 820 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       15 of 15 items passed, 255 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS charlock_cpe: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures: setup +0.629 ns, hold +0.131 ns (every mode and corner; capture setup +6.34 ns), 34,892 placed cells,
576,843 um2, 42.42 mW at typical with 6.23 mW in the clock trees, IR drop 0.156%; mutants 26 of 30 and 18 of 20 with
survivors 2, 7, 13, 14, 99 and 102. Release 1.9 (R45, R56) had 34,869 cells, 576,662 um2 and the same timing and
power to the figure.

Every one of the 60 project check lines passed, among them::

    PASS SRAM pin cone: 136 pin registers and 145 flops behind them at 4 template SRAMs, none with an asynchronous reset in use
    PASS cell-kinds: 34898 placed instances, +4838 against synthesis
    PASS spare cells: 24 spare flops, every control-logic cell within 210 um of one
    PASS overflow: global routing leaves no track over the adjusted capacity
    PASS lef: pins and supply straps equal to the earlier release
    PASS lane compare: 16 lanes within 0.100 ns of the reference or above it
    test coverage 98.27%, fault coverage 94.46%, 1494 patterns, 943982 tester cycles, 37759.3 us at 25 MHz
    test coverage 94.44%, fault coverage 74.32%, 3909 patterns (3889 clk, 20 pclk), 2471118 tester cycles, 98844.7 us at 25 MHz
    launch cycles at 7.60 ns: worst 48.48 mW (pattern_3706), mean 19.45 mW over 3909 patterns
    workload cycles at 7.60 ns: worst 55.93 mW (cycle_9037) of the 64 cycles with the most switching nets among 32924
    PASS test power: every launch cycle at most the workload's worst cycle
    PASS scan-enable-settle: 34.080 ns to spare of the 40.0 ns settle time, with 1 ns for the setup

The clock tree at the slow corner: flops 1.585 to 1.822 ns (spread 0.237 ns), worst slew 125 ps on ``clk`` and 103
ps on ``pclk``; the farthest control cell 204.3 um from a spare flop; ``m_axis_tready`` 1.510 ns beyond its share.
The pattern sets are new, since the netlist changed: the at-speed set has 3,909 patterns against R47's 3,965. The
self-test's power configuration (``signoff run signoff/charlock_cpe_bist.toml --only power,ir``): 25.11 mW, static
drop 0.095% (1.14 mV), as in release 1.9.

``charlock_cpe_tpl2``
---------------------

The whole flow of the derivative ran in this call, from release 1.9's RTL to its routed DEF (equal to release 1.9's)
and the change. Sign-off (excerpt)::

    PASS  slack        66 of 66 items passed, 341 s
    PASS  power        4 of 4 items passed, 350 s
    PASS  drc          3 of 3 items passed, 497 s
    PASS  bench        16 of 16 items passed, 501 s
    PASS  lvs          11 of 11 items passed, 536 s
    PASS  gatesim      24 of 24 items passed, 572 s
    PASS  ir           2 of 2 items passed, 671 s
    PASS  mutants      2 of 2 items passed, 731 s
    PASS  rtl          7 of 7 items passed, 745 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 183 s
    SIGNOFF PASS charlock_cpe_tpl2: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures: setup +0.520 ns, hold +0.128 ns (capture setup +6.78 ns), 34,478 placed cells, 562,642 um2, 43.27 mW with
6.29 mW in the clock trees, IR drop 0.160%; mutants 30 of 30 and 18 of 20 with survivors 97 and 103. Release 1.9
(R55, R56) had 34,456 cells, 562,420 um2, setup +0.519 ns, hold +0.128 ns and 43.27 mW.

Every one of the 58 project check lines passed, among them::

    PASS SRAM pin cone: 112 pin registers and 170 flops behind them at 2 template SRAMs, none with an asynchronous reset in use but 28 allowed
    PASS spare cells: 24 spare flops, every control-logic cell within 210 um of one
    PASS overflow: global routing leaves no track over the adjusted capacity
    PASS pin order: 207 signal pins on the released edges in the released order
    PASS lane compare: 16 lanes within 0.100 ns of the reference or above it
    test coverage 98.77%, fault coverage 94.93%, 1314 patterns, 798818 tester cycles, 31952.7 us at 25 MHz
    test coverage 95.29%, fault coverage 75.21%, 3609 patterns (3590 clk, 19 pclk), 2194878 tester cycles, 87795.1 us at 25 MHz
    launch cycles at 7.60 ns: worst 38.37 mW (pattern_902), mean 16.72 mW over 3609 patterns
    workload cycles at 7.60 ns: worst 54.97 mW (cycle_11823) of the 64 cycles with the most switching nets among 32924
    PASS test power: every launch cycle at most the workload's worst cycle
    PASS scan-enable-settle: 34.356 ns to spare of the 40.0 ns settle time, with 1 ns for the setup

The clock tree at the slow corner: flops 1.591 to 1.836 ns (spread 0.245 ns, release 1.9 0.247 ns), worst slew 130 ps
on ``clk`` and 94 ps on ``pclk``; the farthest control cell 194.5 um from a spare flop; ``m_axis_tready`` 1.364 ns
beyond its share; the closest lane 0.162 ns above R19's figure (lane 0). The self-test's power configuration
(``signoff run signoff/charlock_cpe_tpl2_bist.toml --only power,ir``): 12.38 mW, static drop 0.131%, as in release
1.9.

The make exited 0 after 7,195 s (two hours, beside CI, the self-test power runs and both extra DRC runs of R63).
