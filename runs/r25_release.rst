R25: release 1.4
================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``48c4e6e``, which commits R24's figures and changes
only documents and the project's checks after ``f4c675b``, at eight threads (10 minutes 52 seconds), then ``make
checks-bad`` and ``make lef-compare`` with release 1.3's abstract. The final DEF equals R24's byte for byte (MD5 sum
``8b641e9d``), and the GDS equals R24's by ``strmcmp``. The kit's extra DRC rules ran on R24's copy of that layout.

Release sign-off
----------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 44 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  antenna      1 of 1 items passed, 79 s
    PASS  slack        36 of 36 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 142 s
    PASS  clocks       16 of 16 items passed, 216 s
    PASS  gatesim      24 of 24 items passed, 240 s
    PASS  power        4 of 4 items passed, 247 s
    PASS  rtl          7 of 7 items passed, 419 s
    PASS  drc          3 of 3 items passed, 438 s
    PASS  lvs          11 of 11 items passed, 448 s
    PASS  mutants      2 of 2 items passed, 480 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS charlock_cpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 14 checks passed too. The record check matched all 20 figures that R24 wrote. The lock check compared
the testbench, its models, the test cases, the constraints and the limits with the locked copies. The rows of
``signoff/pending`` are the project's own and do not enter the verdict.

Project checks
--------------

``make checks`` gave the results of R24: every check passes but the clock tree at the slow corner (177 ps of slew
against 130 ps) and the overflow (2 tracks), so ``make signoff`` ended with an error, as it must while those rows
stand in ``signoff/pending``. ``make checks-bad`` showed every check failing on its damaged input, among them::

    PASS spare-check-bad: the spare check fails with one spare group taken out
    PASS version-ties-bad: the version check fails with one tie cell moved out of its pair
    PASS clock-tree-bad: the clock tree check fails on a skew bar of 0.125 ns
    PASS overflow-bad: the overflow check fails on a route that leaves tracks over the capacity
    PASS views-check-bad: each part of the views readback fails on its damaged view
    PASS port-margin-bad: the port margin check fails on a bar of 5 ns

and ``make lef-compare``::

    209 pins (2 supply pins with their straps), obstructions, 1327 lines compared
    PASS lef: pins, supply straps and obstructions equal to the earlier release

Extra DRC rules
---------------

``signoff run --only drc`` with a configuration that differs from ``signoff/charlock_cpe.toml`` only in its
``[decks] extra_rules`` and in reading a copy of R24's final DEF and GDS, at four cores::

    PASS  drc          3 of 3 items passed, 3051 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires   0 shapes of the database are missing from the GDS
    gds/cells   0 cells differ between the GDS and the database
    deck        ran 862 KLayout rules

The kit's main and extra rules found no violation on release 1.4's layout, in 51 minutes, as on the layouts of
releases 1.2 and 1.3 (R20, R22).

CI
--

``.ci/run`` in a clean clone of ``dc1c9cf`` with an empty ``HOME``: model tests, lock, design, bench, coverage and
mutants, the flow through placement with its checks, equivalence of the placed netlist with the RTL and the early
sign-off all passed, in 2 minutes 53 seconds.
