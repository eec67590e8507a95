R22: release 1.3
================

The build of run R21 (clean checkout of ``9afdb6a``), updated to ``1294709``, which commits the figures that R21
recorded into ``runs/signoff.csv`` and changes only documents: ``signoff run signoff/charlock_cpe_eco1.toml
--release`` at eight threads (16.5 minutes), then ``make eco-views-check``, ``make eco-lef-check-bad`` and ``make
views-check-bad`` on the change's views. The kit's extra DRC rules ran on the same layout: the working build's
final DEF of the change equals R21's byte for byte, and its GDS equals R21's by ``strmcmp`` (no difference; the
files differ only in their time stamps).

Release sign-off
----------------

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  bench        16 of 16 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  crossings    7 of 7 items passed, 121 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  electrical   19 of 19 items passed, 180 s
    PASS  slack        36 of 36 items passed, 182 s
    PASS  corners      12 of 12 items passed, 186 s
    PASS  placement    3 of 3 items passed, 223 s
    PASS  antenna      1 of 1 items passed, 254 s
    PASS  grid         7 of 7 items passed, 256 s
    PASS  frozen       7 of 7 items passed, 262 s
    PASS  clocks       16 of 16 items passed, 323 s
    PASS  constrained  19 of 19 items passed, 324 s
    PASS  exceptions   3 of 3 items passed, 325 s
    PASS  sdc          23 of 23 items passed, 325 s
    PASS  coverage     3 of 3 items passed, 326 s
    PASS  gatesim      24 of 24 items passed, 394 s
    PASS  power        4 of 4 items passed, 402 s
    PASS  macros       11 of 11 items passed, 408 s
    PASS  routing      6 of 6 items passed, 562 s
    PASS  ir           2 of 2 items passed, 592 s
    PASS  rtl          7 of 7 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 715 s
    PASS  drc          3 of 3 items passed, 908 s
    PASS  lvs          11 of 11 items passed, 929 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS charlock_cpe_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

In release mode only the design's own testbench counts for coverage and mutants; with its patch it caught 26 of 30
and 18 of 20. The record check compared the run's figures with those that R21 wrote, and all 24 matched. As in R21,
``lock`` had no lock folder beside the checkout; the working tree's runs and CI compared rtl/, constraints/, tb/,
tests/cases and the limits with the lock and passed.

Views
-----

``make eco-views-check`` read every view of the change back in fresh sessions and compared its LEF with release
1.2's::

    PASS views-lef: charlock_cpe.lef matches the die and the pin plan
    PASS views-slow: charlock_cpe_slow.lib leaves the chip its budget at every port group
    PASS views-fast: charlock_cpe_fast.lib leaves the chip its budget at every port group
    PASS views-netlist: the netlist has the routed database's instances, ports and connections
    PASS views-spef-slow: charlock_cpe_slow.spef annotates every driven net of the netlist
    PASS views-spef-fast: charlock_cpe_fast.spef annotates every driven net of the netlist
    209 pins (2 supply pins with their straps), obstructions, 1327 lines compared
    PASS lef: pins, supply straps and obstructions equal to release 1.2

The LEF compare counted 1,751 antenna lines in release 1.2's abstract and 1,762 in the change's, which it does not
compare. ``make eco-lef-check-bad`` showed the compare failing on a copy with ``m_axis_tdata[0]`` moved 1 um north,
and ``make views-check-bad`` showed each part of the readback failing on its damaged view.

Extra DRC rules
---------------

``signoff run --only drc`` with a configuration that differs from ``signoff/charlock_cpe_eco1.toml`` only in leaving
out ``[decks] extra_rules = false`` and in reading a copy of the change's final DEF and GDS, at four cores (120
minutes)::

    PASS  drc          3 of 3 items passed, 7209 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires   0 shapes of the database are missing from the GDS
    gds/cells   0 cells differ between the GDS and the database
    deck        ran 862 KLayout rules

The kit's main and extra rules found no violation on release 1.3's layout, as on release 1.2's (R20). The planning
script of the final commit ``b00c0ec`` differs from R21's in its description only; run on R21's inputs it writes the
same plan byte for byte, so that commit rebuilds this layout.
