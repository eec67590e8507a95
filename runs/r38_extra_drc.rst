R38: the kit's extra DRC rules on the layout before the observe points
======================================================================

``signoff run --only drc -j 4`` with a copy of ``signoff/charlock_cpe.toml`` whose ``[decks] extra_rules`` is
``true`` and whose files point at a copy of R36's final DEF and GDS (DEF MD5 sum
``9b0c693e0dc2c53cb1141e787c7a7abe``, the layout that R37 rebuilt). The configuration copy stays out of the
repository: the whole run leaves the extra rules out (``extra_rules = false``), as at a release of over 10,000
cells. 66 minutes, beside the release run R37 and layout trials.

::

    PASS  drc          3 of 3 items passed, 3983 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

No rule of the main and extra decks flags the self-test's first closed layout. The observe points of R40 changed the
layout after it, so release 1.7's own GDS has its extra DRC run in R43. Density is the chip's, with its fill.
