R53: ``charlock_cpe`` rebuilt through the changed flow
=====================================================

The flow now builds either macro: the settings that were ``charlock_cpe``'s alone moved into ``flow/charlock_cpe.mk``
and the derivative's into ``flow/charlock_cpe_tpl2.mk`` and ``flow/tpl2/``, the stages find SRAMs, collars and
observe points by name under the design's prefix, and the RTL holds the derivative's configuration in ``ifdef
CPE_TPL2`` blocks. ``charlock_cpe`` must stay release 1.8's through all of it.

- RTL: ``make base-rtl-check`` preprocesses every base file without ``CPE_TPL2`` and compares it with release 1.8's
  text (``signoff/release18_rtl.md5``); it passes at every commit since ``e46da12`` and runs in ``make test``.
  ``make base-rtl-check-bad`` preprocesses with the define, where ``rtl/cpe_regs.sv`` and the others differ, and the
  check fails as it must.
- Layout: ``make final`` at eight threads, from synthesis in an empty build folder, three times: on the tree of
  ``9d7fed8`` (the flow split by design), on that of ``0f61329`` (the derivative's closing flow, with its clock tree
  and hold changes under the derivative's settings) and in the release run R52 from a clean checkout of ``5a98233``.
  Each final DEF has the MD5 sum ``7c7e8b988a52a7b2a0a99f22673cfd37``, R45's, so the netlist, placement, tree and
  routes are release 1.8's.
- Final netlist: the release run's ``charlock_cpe.v`` equals that of the working build (MD5 ``240bfccb``), on which
  ``make atpg`` at six workers, with the test generator as at R47, gave a ``patterns.vec`` equal to R47's byte for
  byte (MD5 ``3e30a083``).

What changed for ``charlock_cpe`` is only the pattern testbench's at-speed block (R50): constant delays where it
computed them at run time, and the forced faults under ``PATTERN_FORCES``. It changes the simulation's speed, not the
tester cycles or the expected values, which ``dft/patterns.py`` writes from the same pattern files.
