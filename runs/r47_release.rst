R47: release 1.8 in release mode, from a clean checkout
=======================================================

A clean clone of the repository checked out at ``61b4ec9``, its ``build/`` a link to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8 POWER_JOBS=12 SIM_JOBS=12`` with an environment that held only
the tool paths, the kit and flow locations and an empty ``HOME``: the flow from synthesis to GDS and the hand-off
views, the pattern sets beside the sign-off run in release mode, and ``make checks``. @R47_TIME@, beside the extra DRC
run R48 and other runs.

Layout. The final DEF equals R45's byte for byte (MD5 sum ``7c7e8b988a52a7b2a0a99f22673cfd37``). The stuck-at set has
R45's classes and patterns. The at-speed set is G7's (R46): @R47_SET@

Sign-off, release mode (excerpt)::

@R47_SIGNOFF@

Project checks (excerpt)::

@R47_CHECKS@
