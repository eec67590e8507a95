R13: release 1.0
================

Clean checkout of ``abc71a8``, ``make signoff SIGNOFF_FLAGS=--release`` at eight threads (15.4 minutes), then
``make views-check`` on the views that it built. The final DEF is byte for byte R12's, and the GDS equals the one
on which the kit's extra DRC rules ran (``strmcmp``, no difference; the files differ only in their time stamps).

Release sign-off
----------------

::

    PASS  slack        36 of 36 items passed, 249 s
    PASS  electrical   19 of 19 items passed, 248 s
    PASS  clocks       16 of 16 items passed, 343 s
    PASS  power        4 of 4 items passed, 350 s
    PASS  ir           2 of 2 items passed, 530 s
    PASS  mutants      2 of 2 items passed, 575 s
    PASS  lvs          11 of 11 items passed, 789 s
    PASS  drc          3 of 3 items passed, 801 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS charlock_cpe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Nothing is open: ``signoff/pending`` has no row. The figures equal those recorded in R12, so ``record`` passed.
The checkout had no lock folder beside it, so ``lock`` had nothing to compare there; in the working tree the lock
check passed against the same limits. ``make checks`` passed on the same layout (scan shift, reset X, lane loop
slack, utilization, SRAM pin cone, TopMetal2, port paths, cell kinds, clock gating).

DRC with the kit's extra rules
------------------------------

The routine run leaves the extra rules out for a layout of over 10,000 cells, so they ran on their own
(``signoff run --only drc`` with a copy of the configuration without ``extra_rules = false``, 4 cores) on the same
layout, built from a clean checkout of ``cbf1f86``, whose flow inputs are those of ``abc71a8``::

    PASS  drc          3 of 3 items passed, 7083 s
            gds/wires   0 shapes of the database are missing from the GDS
            gds/cells   0 cells differ between the GDS and the database
            deck        ran 862 KLayout rules, no marker
            note: density was not checked

The run took 118 minutes, nearly all of it in the latch-up part of the extra rules, which runs on one core.

Views read back
---------------

``make views`` built the views into ``build/flow/views/``, and ``make views-check`` read each in a fresh session
with one corner loaded, as the chip will read them. Every part passed; ``make views-check-bad`` failed each part on
a damaged copy (a pin moved to the east edge, a spectrum setup arc 3 ns too long, the slow view under the fast name,
two swapped NAND inputs, a net without parasitics).

=========== ===================================================================================================
View        Read back
=========== ===================================================================================================
LEF         1910.88 x 1273.86 um, equal to the die. 68 pins west and 35 east on Metal3, 104 south on Metal2, none
            north. ``VDD`` 31 and ``VSS`` 32 straps on TopMetal1. Obstructions on Metal1 to TopMetal1, nothing on
            TopVia2 or TopMetal2.
netlist     35,461 instances, 207 ports and 35,892 nets, equal to the routed database instance by instance, port by
            port and pin by pin (245,359 fill cells aside). This is a structural comparison; the equivalence of
            the routed netlist with the RTL is sign-off's ``equiv`` and ``rtl``.
SPEF        35,894 nets each, every loaded net annotated, 413.4 pF at slow and 324.8 pF at fast (1.12 and 0.88
            times the nominal extraction). 64 drivers have no load: the SRAM outputs that no logic reads.
SDC         ``charlock_cpe_func.sdc`` and ``charlock_cpe_shift.sdc``, generated from ``constraints/`` without the
            sign-off helper, the budgets given against the clocks.
=========== ===================================================================================================

The Liberty views were read into a chip top that drives every input through ``sg13g2_buf_4``, loads every output
with 10 fF, takes its outside budget and balances the macro's clock pin to the view's largest insertion delay:

============== ========= ======================== ======================= ========================= ===============
Group          Share     Slow arc                 Setup slack, slow       Fast arc                  Hold slack,
                                                                                                    fast
============== ========= ======================== ======================= ========================= ===============
spectrum in    2.725 ns  setup -0.364 ns          1.381 ns                hold 0.386 ns             0.264 ns
spectrum out   2.725 ns  clock to output 2.990 ns 1.443 ns                early 1.119 ns            0.368 ns
results in     4.425 ns  setup 0.265 ns           2.451 ns                hold 0.392 ns             0.259 ns
results out    4.425 ns  clock to output 2.960 ns 3.173 ns                early 0.894 ns            0.143 ns
APB in         11.4 ns   setup 0.953 ns           9.842 ns                hold 0.051 ns             0.155 ns
APB out        11.4 ns   clock to output 1.345 ns 10.659 ns               early 0.477 ns            0.171 ns
============== ========= ======================== ======================= ========================= ===============

Insertion delay of ``clk``: 0.854 to 1.708 ns at slow, 0.353 to 0.701 ns at fast; of ``pclk``: 0.564 to 0.605 ns
and 0.234 to 0.256 ns. The fast view's clock-to-output and insertion delays are 0.39 to 0.42 of the slow ones, so it
does not carry the slow corner's delays. Balanced to the earliest register instead of the latest, the spectrum
input would miss hold at the fast corner by 83 ps and the result ready input by 89 ps, which the integration notes
state.

Not run or not checked: density rules and fill, ATPG, a memory test of the SRAMs, capture-mode timing. The views'
SPEF is scaled from one nominal extraction, as the platform has no extraction rules by corner.
