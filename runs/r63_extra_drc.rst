R63: the kit's extra DRC rules on release 1.10's layouts
========================================================

As R57: ``signoff run --only drc -j 4`` at a lowered priority, with a copy of each macro's configuration whose
``[decks] extra_rules`` is ``true`` and whose files point at copies of the final DEF and GDS. The configuration
copies stay out of the repository: the whole run leaves the extra rules out (``extra_rules = false``), as at a
release of over 10,000 cells. Both ran beside R61.

``charlock_cpe``: R61's final DEF and GDS (DEF MD5 ``73c6463b3999290e5fcd9c5ce2c85e86``). 64 minutes::

    PASS  drc          3 of 3 items passed, 3844 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires pass 0 shapes of the database are missing from the GDS
    gds/cells pass 0 cells differ between the GDS and the database
    deck pass ran 862 KLayout rules; markers in .../drc

``charlock_cpe_tpl2``: copies of the working build's final DEF and GDS, whose DEF is R61's byte for byte (MD5
``eaa21faa9c43bc5688f56695e372b983``). 53 minutes::

    PASS  drc          3 of 3 items passed, 3171 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires pass 0 shapes of the database are missing from the GDS
    gds/cells pass 0 cells differ between the GDS and the database
    deck pass ran 862 KLayout rules; markers in .../drc

No rule of the main and extra decks flags either layout. Density is the chip's, with its fill.
