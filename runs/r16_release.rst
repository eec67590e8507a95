R16: release 1.1
================

Clean checkout of ``68c3af8``, ``make signoff SIGNOFF_FLAGS=--release`` at eight threads (17.5 minutes), then
``make views-check`` and ``make views-check-bad`` on the views that it built. The final DEF is byte for byte R15's,
and the GDS equals R15's, on which the kit's extra DRC rules ran (``strmcmp``, no difference; the files differ only
in their time stamps).

Release sign-off
----------------

::

    PASS  electrical   19 of 19 items passed, 150 s
    PASS  slack        36 of 36 items passed, 168 s
    PASS  clocks       16 of 16 items passed, 302 s
    PASS  power        4 of 4 items passed, 472 s
    PASS  ir           2 of 2 items passed, 661 s
    PASS  mutants      2 of 2 items passed, 788 s
    PASS  lvs          11 of 11 items passed, 905 s
    PASS  drc          3 of 3 items passed, 908 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS charlock_cpe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Nothing is open: ``signoff/pending`` has no row. The figures equal those recorded in R15, so ``record`` passed, and
the goals of release 1.1 passed with them (30,829 placed cells, 511,570 um2, 36.98 mW). The checkout had no lock
folder beside it, so ``lock`` had nothing to compare there; in the working tree the lock check of the same commit
passed, with the testbench and the test cases equal to the locked ones. ``make checks`` passed on the same layout
(scan shift, reset X, lane loop slack, utilization, SRAM pin cone, TopMetal2, port paths, cell kinds, clock gating).

DRC with the kit's extra rules
------------------------------

The routine run leaves the extra rules out for a layout of over 10,000 cells, so they ran on their own
(``signoff run --only drc`` with a copy of the configuration without ``extra_rules = false``, eight jobs) on R15's
layout, the same GDS::

    PASS  drc          3 of 3 items passed, 8350 s
            gds/wires   0 shapes of the database are missing from the GDS
            gds/cells   0 cells differ between the GDS and the database
            deck        ran 862 KLayout rules, 0 violations
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist
            note: density was not checked

The run took 139 minutes, nearly all of it in the latch-up part of the extra rules, which runs on one core.

Views read back
---------------

Every part of ``make views-check`` passed, and ``make views-check-bad`` failed each part on a damaged copy (a pin
moved to the east edge, a spectrum setup arc 3 ns too long, the slow view under the fast name, two swapped NAND
inputs, a net without parasitics).

=========== ===================================================================================================
View        Read back
=========== ===================================================================================================
LEF         1910.88 x 1273.86 um, equal to the die. 68 pins west and 35 east on Metal3, 104 south on Metal2, none
            north. ``VDD`` 31 and ``VSS`` 32 straps on TopMetal1. Obstructions on Metal1 to TopMetal1, nothing on
            TopVia2 or TopMetal2.
netlist     30,835 instances, 207 ports and 31,264 nets, equal to the routed database instance by instance, port by
            port and connection by connection.
Liberty     ``clk`` insertion 1.173 to 1.847 ns slow, 0.479 to 0.737 ns fast; ``pclk`` 0.495 to 0.610 ns and
            0.203 to 0.254 ns. Every port group leaves the chip its budget, with the margins in the integration notes.
SPEF        31,266 nets at each corner (443.8 pF slow, 348.7 pF fast), every driven net of the netlist annotated.
=========== ===================================================================================================

Against release 1.0
-------------------

The LEF of release 1.0, rebuilt from ``abc71a8`` (its final DEF byte for byte the released one), and this one have
the same 209 pins with the same shapes at the same places, the same supply straps and the same obstructions. They
differ only in the pins' antenna figures, which describe the wiring and gates behind each pin. Before the pin plan
was taken from 1.0 (R15), 165 pins had moved.

========================================= ================== ==================
View figure                               Release 1.0        Release 1.1
========================================= ================== ==================
``clk`` insertion, slow                   0.854 to 1.708 ns  1.173 to 1.847 ns
``clk`` insertion, fast                   0.353 to 0.701 ns  0.479 to 0.737 ns
spectrum input, setup slack beyond share  1.381 ns           1.821 ns
result ready input, setup slack           2.451 ns           2.003 ns
results out, setup slack                  3.173 ns           2.866 ns
results out, hold slack, fast             0.143 ns           0.100 ns
APB inputs, hold slack, fast              0.155 ns           0.064 ns
========================================= ================== ==================

Not run or not checked: density rules and fill, ATPG, a memory test of the SRAMs, the timing of the scan capture
mode.
