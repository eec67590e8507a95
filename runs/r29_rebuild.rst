R29: releases 1.4 and 1.5 rebuilt from their last commit
=========================================================

Release 1.6 folds release 1.5's change into the sources, so main no longer holds the patches and the change stage
that make release 1.5, nor release 1.4's RTL. Both releases rebuild from the last commit that holds them,
``1461794``: a clean clone of the repository checked out at that commit, its ``build/`` a link to an empty folder,
and ``make eco-views`` at eight threads (about four minutes). That target synthesizes release 1.4's RTL, lays it out
to GDS, checks the final DEF against R24's MD5 sum before the change applies, runs the change stage on it and writes
release 1.5's GDS and hand-off views.

The run was started beside the work on release 1.6, on 2026-12-26, and ended with exit status 0.

======================================= ================================== =====================================
Item                                    This rebuild                       Record
======================================= ================================== =====================================
release 1.4 final DEF, MD5 sum          ``8b641e9d47b794fad1ea86b932c8f19a`` R24: ``8b641e9d`` (equal)
release 1.5 final DEF, MD5 sum          ``e1bb5c4bc30032dbded19db25bfa964a`` R26: ``e1bb5c4b`` (equal)
release 1.5 GDS                         equal by ``strmcmp``               R27's build of R26's layout
release 1.5 LEF                         equal byte for byte                R27's build
change stage                            45 nets whose pins it touches,     R26: the same
                                        goal 45; two passes
flow timing of the change               setup +0.712 ns (slow), hold       R26: the same
                                        +0.277 ns (fast)
======================================= ================================== =====================================

The GDS files carry a time stamp, so they are compared by ``strmcmp`` rather than by their MD5 sums.

Release 1.5's LEF is the source of ``eco/release14_pins.lef``, the pins and supply pins that release 1.6's
abstract must match (``make lef-compare``); release 1.5's LEF is equal to release 1.4's (R26).

The README names ``1461794`` as the commit from which releases 1.4 and 1.5 rebuild, by ``make eco-views`` there and
its DEF check. Their release-mode sign-off compared the lock of its time; the lock now holds release 1.5's benches,
so that sign-off is not offered for them any more.
