R20: release 1.2
================

Clean checkout of ``b958610``, ``make signoff SIGNOFF_FLAGS=--release`` at eight threads (17.2 minutes), then
``make views-check`` and ``make views-check-bad`` on the views that it built. The layout is that of ``0be96c4``:
the final DEF is byte for byte R19's, and the GDS equals R19's (``strmcmp``, no difference; the files differ only in
their time stamps), on which the kit's extra DRC rules ran.

Release sign-off
----------------

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  equiv        6 of 6 items passed, 39 s
    PASS  bench        15 of 15 items passed, 78 s
    PASS  placement    3 of 3 items passed, 81 s
    PASS  crossings    7 of 7 items passed, 103 s
    PASS  antenna      1 of 1 items passed, 104 s
    PASS  parasitics   3 of 3 items passed, 170 s
    PASS  electrical   19 of 19 items passed, 173 s
    PASS  slack        36 of 36 items passed, 180 s
    PASS  corners      12 of 12 items passed, 183 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  grid         7 of 7 items passed, 190 s
    PASS  power        4 of 4 items passed, 232 s
    PASS  constrained  19 of 19 items passed, 262 s
    PASS  clocks       16 of 16 items passed, 262 s
    PASS  exceptions   3 of 3 items passed, 263 s
    PASS  sdc          23 of 23 items passed, 264 s
    PASS  macros       11 of 11 items passed, 372 s
    PASS  gatesim      22 of 22 items passed, 382 s
    PASS  routing      6 of 6 items passed, 441 s
    PASS  ir           2 of 2 items passed, 507 s
    PASS  rtl          7 of 7 items passed, 569 s
    PASS  mutants      2 of 2 items passed, 672 s
    PASS  drc          3 of 3 items passed, 853 s
    PASS  lvs          11 of 11 items passed, 860 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS charlock_cpe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Nothing is open: ``signoff/pending`` has no row. The figures equal those recorded in R19, so ``record`` passed, and
the goals of release 1.2 passed with them (7.60 ns, 31,393 placed cells, 522,359 um2, 41.98 mW). The checkout had no
lock folder beside it, so ``lock`` had nothing to compare there; in the working tree the lock check of the same
commit passed, with the testbench and the test cases equal to the locked ones. ``make checks`` passed on the same
layout.

At a release only the design's own testbench binds the mutant bars. It caught 26 of 30 and 18 of 20 (at least 26
and 14), and mutant 105, which the template access testbench catches in the whole run (R19), survives here with
mutants 5, 10, 11, 16 and 96.

DRC with the kit's extra rules
------------------------------

The routine run leaves the extra rules out for a layout of over 10,000 cells, so they run on their own
(``signoff run --only drc`` with a copy of the configuration without ``extra_rules = false``, four jobs) on R19's
layout, the same GDS::

    PASS  drc          3 of 3 items passed, 6880 s
            gds/wires   0 shapes of the database are missing from the GDS
            gds/cells   0 cells differ between the GDS and the database
            deck        ran 862 KLayout rules, 0 markers in any of the nine report databases
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist
            note: density was not checked

The run took 115 minutes, most of it in the latch-up part of the extra rules, which runs on one core.

Views read back
---------------

Every part of ``make views-check`` passed, and ``make views-check-bad`` failed each part on a damaged copy (a pin
moved to the east edge, a spectrum setup arc 3 ns too long, the slow view under the fast name, two swapped NAND
inputs, a net without parasitics). The Liberty views were written one session a corner, and the fast view's delays
are 0.37 to 0.40 of the slow view's, so no view took another corner's delays.

=========== ===================================================================================================
View        Read back
=========== ===================================================================================================
LEF         1910.88 x 1273.86 um, equal to the die. 68 pins west and 35 east on Metal3, 104 south on Metal2, none
            north. ``VDD`` 31 and ``VSS`` 32 straps on TopMetal1. Obstructions on Metal1 to TopMetal1, nothing on
            TopMetal2. Pins, straps and obstructions equal those of releases 1.0 and 1.1, antenna figures aside.
Liberty     ``clk`` insertion 1.111 to 1.867 ns slow, 0.441 to 0.733 ns fast; ``pclk`` 0.699 to 0.867 and 0.280 to
            0.349 ns. At 7.60 ns every port group leaves the chip its budget: spectrum input +0.954 ns beyond the
            block's 1.815 ns share, ``s_axis_tready`` +0.939 ns, result ready +0.846 ns, results +1.963 ns.
netlist     31,399 instances, 207 ports, 31,820 nets, equal to the routed database record for record
SPEF        31,822 nets at each corner, none loaded and unannotated
SDC         ``func`` at 7.60 ns and 20 ns, ``shift`` at 40 ns, the port budgets in nanoseconds
=========== ===================================================================================================
