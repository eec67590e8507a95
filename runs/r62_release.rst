R62: release 1.10 in release mode, both macros
==============================================

``signoff run signoff/charlock_cpe.toml --release -j 8`` and then the same for ``charlock_cpe_tpl2``, in the clean
clone of R61 after it had been brought to ``88ca3fd`` (which adds R61's record, ``runs/signoff.csv``, and nothing
else), on R61's build: the layouts, views and netlists that R61 built from a clean checkout of ``4d72dd3``. The
working tree was clean (``git status`` empty). The sign-off command compares every run's figures with the record in
release mode, which is why the record was written by a run of its own (R61).

``charlock_cpe`` (17 minutes)::

    PASS  equiv        6 of 6 items passed, 193 s
    PASS  slack        66 of 66 items passed, 284 s
    PASS  power        4 of 4 items passed, 355 s
    PASS  rtl          7 of 7 items passed, 502 s
    PASS  clocks       32 of 32 items passed, 532 s
    PASS  lvs          11 of 11 items passed, 570 s
    PASS  gatesim      24 of 24 items passed, 579 s
    PASS  drc          3 of 3 items passed, 596 s
    PASS  ir           2 of 2 items passed, 648 s
    PASS  mutants      2 of 2 items passed, 760 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       15 of 15 items passed, 280 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS charlock_cpe: 31 passed; not applicable: frozen, rebuilt, levels

``charlock_cpe_tpl2`` (16 minutes)::

    PASS  equiv        6 of 6 items passed, 116 s
    PASS  slack        66 of 66 items passed, 314 s
    PASS  clocks       32 of 32 items passed, 500 s
    PASS  rtl          7 of 7 items passed, 542 s
    PASS  gatesim      24 of 24 items passed, 572 s
    PASS  lvs          11 of 11 items passed, 573 s
    PASS  power        4 of 4 items passed, 576 s
    PASS  drc          3 of 3 items passed, 603 s
    PASS  ir           2 of 2 items passed, 708 s
    PASS  mutants      2 of 2 items passed, 718 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 218 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS charlock_cpe_tpl2: 31 passed; not applicable: frozen, rebuilt, levels

Both macros pass every check in release mode, with the record's figures met (23 at the base, 24 at the derivative)
and ``signoff/pending`` empty. The project checks ran in R61 on the same build and sources, and were not run again
after the release runs.
