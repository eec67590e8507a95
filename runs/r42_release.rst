R42: release 1.7 in release mode, from a clean checkout
=======================================================

A clean clone of the repository checked out at ``f2e2d65``, its ``build/`` a link to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8`` with an environment that held only the tool paths, the kit
and flow locations and an empty ``HOME``: the flow from synthesis to GDS and the hand-off views, the sign-off run in
release mode, and ``make checks``. 33 minutes, beside the extra DRC run R43.

Layout. The final DEF equals R41's byte for byte (MD5 sum ``fd61bbcbc9853fdd6e2ca6697212df07``). The pattern set
equals R41's too (``patterns.vec``, the STIL view and the classes, by MD5 sum).

Sign-off, release mode (excerpt of the 35 lines)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  slack        51 of 51 items passed, 280 s
    PASS  bench        16 of 16 items passed, 286 s
    PASS  clocks       24 of 24 items passed, 379 s
    PASS  gatesim      24 of 24 items passed, 523 s
    PASS  power        4 of 4 items passed, 567 s
    PASS  lvs          11 of 11 items passed, 680 s
    PASS  drc          3 of 3 items passed, 693 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 791 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       13 of 13 items passed, 205 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS charlock_cpe: 31 passed; not applicable: frozen, rebuilt, levels

Project checks. Every check passed but the clock tree at the slow corner, listed in ``signoff/pending``, which
reported OPEN as designed in each mode: ``clk``'s slew 0.152 ns at the repeater ahead of the lower west template
SRAM's capture gate (and, in its log, the flops' spread 0.283 ns against 0.25 ns), and ``pclk``'s 0.135 ns at its
root buffer's input. The stuck-at checks::

    test coverage 98.27%, fault coverage 94.47%, 1479 patterns, 934517 tester cycles, 37380.7 us at 25 MHz
    PASS test coverage: at least 98.0%
    934517 cycles, 0 mismatches
    110 forced faults, 0 without a failing strobe
    934517 cycles, 1977 mismatches
    PASS pattern-sim-swapped: the patterns fail with two flops of chain 3 swapped
    PASS STIL read-back: 934517 vectors, 8 chains of 630 cells at most

``make signoff`` exited 0.

CI. ``.ci/run`` on a clean clone of ``f2e2d65`` with an empty ``HOME`` (the README's test command, five steps:
model tests, the SRAM model comparison and the test generator's own test, the bench with coverage, mutants and the
planted faults, the flow through placement with its checks and the equivalence of the placed netlist, the early
sign-off) passed in 9 minutes 15 seconds, beside this run.
