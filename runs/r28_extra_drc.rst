R28: the kit's extra DRC rules on release 1.5's layout
======================================================

``signoff run --only drc -j 4`` with a copy of ``signoff/charlock_cpe_eco2.toml`` whose ``[decks] extra_rules`` is
``true`` and whose files point at a copy of R26's final DEF and GDS (MD5 sums ``e1bb5c4b`` and ``27d676a9``; R27's
GDS equals it by ``strmcmp``). The configuration copy stays out of the repository: the whole run leaves the extra
rules out (``extra_rules = false``), as at a release of over 10,000 cells. 54 minutes, beside other runs.

::

    PASS  drc          3 of 3 items passed, 3229 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires pass 0 shapes of the database are missing from the GDS
    gds/cells pass 0 cells differ between the GDS and the database
    deck pass ran 862 KLayout rules; markers in .../eco2-extra-drc/drc

No rule of the main and extra decks flags the change's layout, as none flagged release 1.4's (R25). Density is the
chip's, with its fill.
