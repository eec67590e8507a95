R48: the kit's extra DRC rules on release 1.8's layout
======================================================

``signoff run --only drc -j 4`` with a copy of ``signoff/charlock_cpe.toml`` whose ``[decks] extra_rules`` is
``true`` and whose files point at a copy of R45's final DEF and GDS (DEF MD5 sum ``7c7e8b988a52a7b2a0a99f22673cfd37``,
the layout that R47 rebuilt from a clean checkout). The configuration copy stays out of the repository: the whole run
leaves the extra rules out (``extra_rules = false``), as at a release of over 10,000 cells. 90 minutes at a lowered
priority, beside the release run R47, the at-speed generator's runs and a CI run.

::

    PASS  drc          3 of 3 items passed, 5400 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires pass 0 shapes of the database are missing from the GDS
    gds/cells pass 0 cells differ between the GDS and the database
    deck pass ran 862 KLayout rules; markers in .../r48/out/drc

No rule of the main and extra decks flags release 1.8's layout: every marker database of the run (front, back, wells
and the six extra parts) is empty, as none flagged release 1.7's (R43). Density is the chip's, with its fill.
