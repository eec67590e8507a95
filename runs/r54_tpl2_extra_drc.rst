R54: the kit's extra DRC rules on the derivative's layout
=========================================================

``signoff run --only drc -j 4`` with a copy of ``signoff/charlock_cpe_tpl2.toml`` whose ``[decks] extra_rules`` is
``true`` and whose files point at a copy of R51's final DEF and GDS (DEF MD5 sum ``cd5873c6798d8fa74ecf54a478bacf53``).
The configuration copy stays out of the repository: the whole run leaves the extra rules out (``extra_rules =
false``), as at a release of over 10,000 cells. 47 minutes at a lowered priority, beside the release run R52 and a
CI run.

::

    PASS  drc          3 of 3 items passed, 2846 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires pass 0 shapes of the database are missing from the GDS
    gds/cells pass 0 cells differ between the GDS and the database
    deck pass ran 862 KLayout rules; markers in .../out/drc

No rule of the main and extra decks flags the derivative's layout. Density is the chip's, with its fill. The release
run R52 builds the same final DEF from a clean checkout (R52 gives its sum).
