R57: the kit's extra DRC rules on the derivative's closing layout
=================================================================

As R54, on R55's layout: ``signoff run --only drc -j 4`` with a copy of ``signoff/charlock_cpe_tpl2.toml`` whose
``[decks] extra_rules`` is ``true`` and whose files point at a copy of R55's final DEF and GDS (DEF MD5 sum
``aeddbf328d13d6088722b9767a0f5fef``, GDS ``4ec7bd483748``). The configuration copy stays out of the repository: the
whole run leaves the extra rules out (``extra_rules = false``), as at a release of over 10,000 cells. 51 minutes at a
lowered priority, beside the release run R56 and a CI run.

::

    PASS  drc          3 of 3 items passed, 3074 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires pass 0 shapes of the database are missing from the GDS
    gds/cells pass 0 cells differ between the GDS and the database
    deck pass ran 862 KLayout rules; markers in .../out/drc

No rule of the main and extra decks flags the derivative's closing layout. Density is the chip's, with its fill. The
release run R56 builds the same final DEF from a clean checkout.
