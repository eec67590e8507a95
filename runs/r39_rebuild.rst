R39: release 1.6 rebuilt from its commit
========================================

Release 1.7's lock holds other testbenches and limits, so release 1.6 rebuilds only from its own commit: a clean
clone of the repository checked out at ``6184bb5``, its ``build/`` a link to an empty folder, and ``make final`` at
eight threads with an empty ``HOME`` and no other environment than the tools' paths. It ran on 2026-12-27 beside the
work on release 1.7, from synthesis to GDS in four minutes, and ended with exit status 0.

======================================= ==================================== ==========================
Item                                    This rebuild                         Record
======================================= ==================================== ==========================
release 1.6 final DEF, MD5 sum          ``4882bc0bf4ccd809b5a7f146005ee4aa`` R31: ``4882bc0b`` (equal)
======================================= ==================================== ==========================

The release-mode sign-off of release 1.6 compared the lock of its time, so it is not offered for that commit any
more; the README names ``6184bb5`` for the layout and its views.
