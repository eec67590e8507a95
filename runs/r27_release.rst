R27: release 1.5, and release 1.4 rebuilt, in release mode
==========================================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``8e7f1fc`` at eight threads (24 minutes 53
seconds): release 1.4's flow, its whole sign-off and ``make checks``, then ``make eco-views``, the whole sign-off of
``signoff/charlock_cpe_eco2.toml``, ``make eco-checks``, ``make eco-lef-compare`` and ``make eco-masks``. The commit
adds the patched bench's last two checks to R26's tree (``8e7f1fc``); the layout inputs are R26's.

Layouts
-------

Release 1.4's final DEF equals R24's byte for byte (MD5 sum ``8b641e9d47b794fad1ea86b932c8f19a``, which the change
stage checks before it applies), and its GDS equals R24's by ``strmcmp``. The change's final DEF equals R26's (MD5
sum ``e1bb5c4b``) and its GDS equals R26's by ``strmcmp``; the two passes of the change stage ran as in R26.

Release sign-off
----------------

Release 1.4 (``signoff/charlock_cpe.toml``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS charlock_cpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.5 (``signoff/charlock_cpe_eco2.toml``)::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  bench        16 of 16 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  slack        36 of 36 items passed, 116 s
    PASS  frozen       11 of 11 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  gatesim      24 of 24 items passed, 256 s
    PASS  rtl          7 of 7 items passed, 406 s
    PASS  lvs          11 of 11 items passed, 480 s
    PASS  drc          3 of 3 items passed, 483 s
    PASS  mutants      2 of 2 items passed, 523 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       8 of 8 items passed, 65 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS charlock_cpe_eco2: 32 passed; not applicable: rebuilt, levels

Every other check of both runs passed too. The record checks matched every figure that R24 and R26 wrote: setup
+0.503 ns, hold +0.090 ns, 41.69 mW (clock 5.25 mW), 531,231 um2 for release 1.5, R24's figures for release 1.4.
The lock check compared the RTL, testbench, its models, the test cases, the constraints and the limits with the
locked copies.

Mutants of release 1.5's draw: 26 of 30 and 18 of 20. Survivors: 5, 10, 11 and 18 (all), 97 and 107 (control). The
control mutant 106 of R26 (every register write decoded as a ``STATUS`` write) is caught now by the patched
``line_stats`` run. 107 (a template read enabling every SRAM) was caught in R26 by the template access testbench and
survived here: that testbench was not among the runs recorded for it in this draw.

Project checks
--------------

``make checks`` on release 1.4 and ``make eco-checks`` on release 1.5 gave R24's and R26's results: every check
passes but the clock tree at the slow corner (177 ps of slew against 130 ps, on both layouts) and, on release 1.4,
the overflow (2 tracks); the change's own route leaves none. ``make signoff`` therefore ended with an error, as it
must while those rows stand in ``signoff/pending``. ``make eco-lef-compare``::

    PASS lef: pins, supply straps and obstructions equal to the earlier release

and ``make eco-masks``::

    layers that differ: 9: 8/0 (Metal1.drawing), 10/0 (Metal2.drawing), 19/0 (Via1.drawing), 29/0 (Via2.drawing),
    30/0 (Metal3.drawing), 49/0 (Via3.drawing), 50/0 (Metal4.drawing), 66/0 (Via4.drawing), 67/0 (Metal5.drawing)
