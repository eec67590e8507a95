R32: release 1.6 in release mode, from a clean checkout
=======================================================

A clean clone of the repository checked out at ``6184bb5``, its ``build/`` a link to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release`` at eight threads with an environment that held only the tool paths and
the kit and flow locations: the flow from synthesis to GDS and the hand-off views, the sign-off run in release mode,
and ``make checks``.

Layout. The final DEF equals R31's byte for byte (MD5 sum ``4882bc0bf4ccd809b5a7f146005ee4aa``), and the GDS equals
R31's by ``strmcmp``.

First pass. Every sign-off check passed but ``faults``, whose eight runs could not copy the project: the machine's
disk was full ("No space left on device", with old layout trials of R30 in the build cache). That pass ended SIGNOFF
FAIL. The trials' folders were removed, and the make was run again in the same checkout on the same build: its flow
stages were up to date, so it ran the whole release sign-off and the project's checks anew (981 seconds).

Second pass::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  placement    3 of 3 items passed, 65 s
    PASS  crossings    7 of 7 items passed, 85 s
    PASS  bench        16 of 16 items passed, 110 s
    PASS  antenna      1 of 1 items passed, 114 s
    PASS  grid         7 of 7 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 171 s
    PASS  parasitics   3 of 3 items passed, 217 s
    PASS  electrical   19 of 19 items passed, 217 s
    PASS  slack        36 of 36 items passed, 221 s
    PASS  corners      12 of 12 items passed, 222 s
    PASS  macros       11 of 11 items passed, 242 s
    PASS  constrained  19 of 19 items passed, 272 s
    PASS  clocks       16 of 16 items passed, 273 s
    PASS  exceptions   3 of 3 items passed, 278 s
    PASS  sdc          23 of 23 items passed, 278 s
    PASS  gatesim      24 of 24 items passed, 288 s
    PASS  power        4 of 4 items passed, 309 s
    PASS  routing      6 of 6 items passed, 314 s
    PASS  ir           2 of 2 items passed, 433 s
    PASS  drc          3 of 3 items passed, 534 s
    PASS  rtl          7 of 7 items passed, 550 s
    PASS  lvs          11 of 11 items passed, 552 s
    PASS  mutants      2 of 2 items passed, 594 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       8 of 8 items passed, 84 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS charlock_cpe: 31 passed; not applicable: frozen, rebuilt, levels

Every figure that R31 recorded in ``runs/signoff.csv`` matched (``record``, 20 of 20). The release draw of mutants
counts the locked bench alone: 26 of 30 over all modules (survivors 5, 10, 11 and 17) and 18 of 20 in control logic
(survivors 96 and 105), at the bars of 26 and 14; coverage passed on the locked bench alone. The eight planted
faults of the flag's terms were each caught.

``make checks`` passed every check, as in R31 (scan shift, reset X, lanes, utilization, SRAM cone, TopMetal2, port
paths, cell kinds, clock gating, spare cells, version ties, both clock trees in both modes at every corner, overflow,
the views readback, the result port's margin, the LEF against release 1.4's and the lanes against R19), and ``make
signoff`` ended with exit status 0.

The kit's extra DRC rules ran on the same GDS apart (R33).
