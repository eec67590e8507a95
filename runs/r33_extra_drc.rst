R33: the kit's extra DRC rules on release 1.6's layout
======================================================

``signoff run --only drc -j 4`` with a copy of ``signoff/charlock_cpe.toml`` whose ``[decks] extra_rules`` is
``true`` and whose files point at a copy of R31's final DEF and GDS (DEF MD5 sum ``4882bc0bf4ccd809b5a7f146005ee4aa``;
R32's GDS equals this one by ``strmcmp``). The configuration copy stays out of the repository: the whole run leaves
the extra rules out (``extra_rules = false``), as at a release of over 10,000 cells. 71 minutes, beside the release
run R32 and CI runs.

::

    PASS  drc          3 of 3 items passed, 4241 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires pass 0 shapes of the database are missing from the GDS
    gds/cells pass 0 cells differ between the GDS and the database
    deck pass ran 862 KLayout rules; markers in .../r33/out/drc

No rule of the main and extra decks flags release 1.6's layout, as none flagged release 1.4's (R25) or 1.5's (R28).
Density is the chip's, with its fill.
