R31: closing run of release 1.6
===============================

``make signoff SIGNOFF_FLAGS=--record`` at eight threads on the tree committed as ``6184bb5`` (its flow,
configuration and checks; after the run the commit changed only the names of the clock tree check's logs, one a
clock, mode and corner where the run's overwrote each other by corner, and added the dump for the clock slew
picture, and ``make clock-tree`` passed again on the same build): the flow from synthesis to GDS and the hand-off
views, the whole sign-off run, which wrote its figures to ``runs/signoff.csv``, and ``make checks``.
The final DEF has MD5 sum ``4882bc0bf4ccd809b5a7f146005ee4aa``; the GDS is the one R33 checked with the extra rules.
``make signoff`` ended with exit status 0.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 14 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  placement    3 of 3 items passed, 84 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  bench        16 of 16 items passed, 146 s
    PASS  parasitics   3 of 3 items passed, 151 s
    PASS  electrical   19 of 19 items passed, 154 s
    PASS  slack        36 of 36 items passed, 154 s
    PASS  corners      12 of 12 items passed, 156 s
    PASS  crossings    7 of 7 items passed, 158 s
    PASS  macros       11 of 11 items passed, 198 s
    PASS  clocks       16 of 16 items passed, 249 s
    PASS  constrained  19 of 19 items passed, 249 s
    PASS  exceptions   3 of 3 items passed, 251 s
    PASS  sdc          23 of 23 items passed, 252 s
    PASS  coverage     3 of 3 items passed, 253 s
    PASS  power        4 of 4 items passed, 282 s
    PASS  gatesim      24 of 24 items passed, 285 s
    PASS  routing      6 of 6 items passed, 292 s
    PASS  ir           2 of 2 items passed, 458 s
    PASS  drc          3 of 3 items passed, 512 s
    PASS  lvs          11 of 11 items passed, 515 s
    PASS  rtl          7 of 7 items passed, 521 s
    PASS  mutants      2 of 2 items passed, 552 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       8 of 8 items passed, 131 s
    SIGNOFF PASS charlock_cpe: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures: setup +0.624 ns and hold +0.123 ns over every corner and mode, power 42.323 mW at the typical corner on the
bench's workload (clock 5.992 mW), 32,423 placed cells with 535,475 um2, static drop 0.162% (1.95 mV), 2,482 mm of
wire. Coverage 99.5% of lines and 98.7% of branches by the locked bench alone; mutants 26 of 30 and 18 of 20 by the
locked bench alone; survivors 5, 10, 11, 17 and 96, and for the locked bench alone also 105, which the template
access testbench catches (see the design review). The equivalence check notes 362 of 14,329
compare points that rest on 20,000 random cycles (the lanes' products), as before.

Project checks
--------------

Every check of ``make checks`` passed; ``make checks-bad`` then failed each on its damaged input as it must.

=========================================== ===========================================================================
Check                                       Result
=========================================== ===========================================================================
clock tree, ``clk``, functional, slow       skew 0.199 ns (1.610 to 1.810 ns), insertion 1.810 ns, slew 124 ps at
                                            ``clkbuf_leaf_0_u_line_stats__002_/A``, no pin over 130 ps of 6,359
clock tree, ``clk``, typical and fast       slew 92 and 78 ps; spread 0.126 and 0.109 ns
clock tree, ``clk``, shift mode             as in the functional mode; no sink unclocked
clock tree, ``pclk``, slow, typical, fast   slew 111, 82 and 64 ps over 170 pins; spread 0.121 ns at the slow corner
global routing                              no track over the adjusted capacity
lanes against R19                           every lane above R19's own figure (table below)
spare cells                                 252 cells in twelve complete groups, 24 flops; farthest control cell
                                            208.7 um; each group's gate on an ungated leaf of ``clk`` with flops
views                                       LEF, Liberty (slow and fast), netlist and SPEF read back; ``m_axis_tready``
                                            1.554 ns beyond its share, the spectrum input 0.650 ns
LEF against release 1.4                     209 pins with ``VDD`` and ``VSS`` equal shape for shape
scan, reset X, utilization, SRAM cone,      pass (8 chains of 587, 583 x 6 and 88; 56.37% final utilization; 91.4% of
TopMetal2, port paths, cell kinds,          flops gated; version 0x03; 32,429 placed instances in the DEF, 4,729 over
clock gating, version ties                  synthesis)
=========================================== ===========================================================================

The cell-kinds count (32,429) counts the placed instances of the DEF, fill excluded, where the sign-off command's
``placed_cells`` (32,423) leaves out six more; both are under the goal.

Accumulator loop slack at the slow corner (``make lane-slack``, ns), with R19's and R24's:

===== ====== ====== ====== ===== ====== ====== ======
Lane  R31    R19    R24    Lane  R31    R19    R24
===== ====== ====== ====== ===== ====== ====== ======
0     1.469  0.893  0.847  8     1.280  0.900  0.888
1     1.622  1.147  1.253  9     1.233  0.969  0.993
2     1.736  0.825  1.036  10    1.252  0.989  0.960
3     1.505  0.933  0.928  11    1.553  1.170  1.099
4     1.295  1.109  0.813  12    1.349  1.078  0.822
5     1.745  1.221  1.170  13    1.322  0.935  0.746
6     1.687  1.123  0.922  14    1.529  1.223  0.999
7     1.326  0.902  1.260  15    1.560  0.982  0.851
===== ====== ====== ====== ===== ====== ====== ======

R24's cause of the lanes' loss, the first-tap flag launching after the accumulators' gated branch captures: in R31
the flag launches at most 0.067 ns after its lane's earliest accumulator captures (lane 2, against 0.164 ns in lane
13 of R24), and in ten lanes before it (``scripts/tree_arrivals.tcl`` and the sign-off extraction).

Views at release 1.5's balance point (``make views-check-release15``): every port group keeps its budget; the margins
are in the integration notes.

The routed stage of this layout repaired one clock pin, the register file's access gate, 744 um from its buffer,
which read 140 ps on the sign-off extraction: it took a repeater halfway and then moved with it to a net 0.19 ns
earlier. It balanced two gated branches and two early leaves (spread 0.316 to 0.199 ns), and moved one inverter of
the line statistics 20 um towards spare group 3, which the legalizer could not bring nearer (210.9 to 208.7 um).
