Charlock-CPE
============

Charlock-CPE is the matched-filter peak extractor of a chromatic confocal line sensor, built as a hard macro in
IHP SG13G2.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   release_notes
   design_review
