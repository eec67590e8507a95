R37: release mode on a clean checkout of the layout before the observe points
=============================================================================

A clean clone of the repository checked out at ``3ef0a3e``, its ``build/`` a link to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8`` with an empty ``HOME``: the flow from synthesis to GDS and
the hand-off views, the sign-off run in release mode, and ``make checks``. 37 minutes, beside the extra DRC run R38.

This is the layout of R36, before the observe points of R40 changed the design; release 1.7 as released is R41's
layout and R42 repeats this run on it. The record stays because it showed the release procedure whole on the
self-test's layout and found the test generator's pattern count to depend on its workers' timing (below).

Layout. The final DEF equals R36's byte for byte (MD5 sum ``9b0c693e0dc2c53cb1141e787c7a7abe``).

Sign-off, release mode (excerpt of the 33 lines)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  bench        16 of 16 items passed, 133 s
    PASS  slack        51 of 51 items passed, 272 s
    PASS  power        4 of 4 items passed, 366 s
    PASS  gatesim      24 of 24 items passed, 642 s
    PASS  drc          3 of 3 items passed, 661 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 662 s
    PASS  mutants      2 of 2 items passed, 833 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       13 of 13 items passed, 232 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS charlock_cpe: 31 passed; not applicable: frozen, rebuilt, levels

The mutant draw in release mode left the same five survivors as R36 (2, 7, 13, 14 and 101, explained in the
specification, Verification).

Project checks. Every check passed but the two listed in ``signoff/pending`` at that commit, which reported OPEN as
designed: ``clock-tree`` (slew 0.164 ns at the slow corner at ``clkbuf_3_5__f_u_window__0002_/A``, in each of the
three modes) and ``atpg-coverage`` (97.77%). ``make signoff`` exited 0.

The pattern count. The classes of the faults were R36's to the fault (detected 153,031, chain 14,894, blocked
3,727, undetected 88), but the set had 1,619 patterns and 1,021,236 tester cycles where R36 had 1,651 and 1,041,396.
The test generator gathered its solver's patterns in the order in which its worker processes finished, and each
worker filled the unassigned bits from a random source that depended on which faults it had drawn before, so the
set followed the machine's timing. Since this run the patterns come back in the order of the faults and each
fault's unassigned bits come from a source seeded by that fault (``dft/atpg.py``), and the set depends on the
netlist and the seed alone; R41's set was made twice, at six and at eight worker processes, with equal files (see
that record). The serial simulation, the forced faults, the swapped flops and the STIL read-back passed on R37's set
as on R36's.
