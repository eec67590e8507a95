R47: release 1.8 in release mode, from a clean checkout
=======================================================

A clean clone of the repository checked out at ``61b4ec9``, its ``build/`` a link to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8 POWER_JOBS=12 SIM_JOBS=12`` with an environment that held only
the tool paths, the kit and flow locations and an empty ``HOME``: the flow from synthesis to GDS and the hand-off
views, the pattern sets beside the sign-off run in release mode, and ``make checks``. 60 minutes, beside the
at-speed generator's run at six workers (R46) and a test power run of the same set, which was stopped.

Layout. The final DEF equals R45's byte for byte (MD5 sum ``7c7e8b988a52a7b2a0a99f22673cfd37``). The stuck-at set has
R45's classes and patterns. The at-speed set is G7's (R46): 3,965 patterns, 2,506,510 tester cycles, 94.44% test
coverage, the same files as the generator's run at six workers (``patterns.vec`` MD5 ``2f3ecee8``, the STIL view of both
sets ``fb674850``). The make exited 0.

Sign-off, release mode (excerpt)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  bench        16 of 16 items passed, 215 s
    PASS  slack        66 of 66 items passed, 324 s
    PASS  clocks       32 of 32 items passed, 474 s
    PASS  power        4 of 4 items passed, 524 s
    PASS  lvs          11 of 11 items passed, 574 s
    PASS  gatesim      24 of 24 items passed, 583 s
    PASS  drc          3 of 3 items passed, 616 s
    PASS  mutants      2 of 2 items passed, 771 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       13 of 13 items passed, 211 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS charlock_cpe: 31 passed; not applicable: frozen, rebuilt, levels

Project checks (excerpt)::

    PASS clock tree: clk, func mode, slow corner within its limits
    window: flops 1.585 to 1.822 ns; an SRAM's functional clock pin may lead them by up to 0.800 ns and a self-test clock pin by up to 0.050 ns, as planned
    window: SRAM clock pins 1.066 to 1.671 ns, the earliest 0.518 ns ahead of the flops
    window: 83 clock gates lead their flops by 0.337 to 0.938 ns
    PASS views-fast: charlock_cpe_fast.lib leaves the chip its budget at every port group
    PASS lane compare: 16 lanes within 0.100 ns of the reference or above it
    test coverage 98.27%, fault coverage 94.47%, 1488 patterns, 940196 tester cycles, 37607.8 us at 25 MHz
    PASS test coverage: at least 98.0%
    940196 cycles, 0 mismatches (12 pieces, 947126 cycles simulated with the shifts at their joins twice)
    PASS pattern-sim-forced: each of 110 forced faults makes a strobe fail
    test coverage 94.44%, fault coverage 74.32%, 3965 patterns (3943 clk, 22 pclk), 2506510 tester cycles, 100260.4 us at 25 MHz
    PASS at-speed coverage: at least 85.0%
    2506510 cycles, 0 mismatches (12 pieces, 2513440 cycles simulated with the shifts at their joins twice)
    PASS atspeed-sim: every at-speed pattern's unload as expected, the inputs changed at each launch edge
    PASS atspeed-sim-forced: each of 110 forced faults makes a strobe fail
    PASS atspeed-sim-no-capture: the at-speed set fails with its capture pulses left out
    PASS atspeed-sim-swapped: the at-speed set fails with two flops of chain 3 swapped
    PASS STIL read-back: vectors stuck_at 940196, at_speed 2506510; 8 chains of 630 cells at most
    launch cycles at 7.60 ns: worst 48.48 mW (pattern_3761), mean 19.40 mW over 3965 patterns
    workload cycles at 7.60 ns: worst 51.05 mW (cycle_9069) of the 64 cycles with the most switching nets among 32924
    flip-flops switching at the launch edge: worst 10.7%, mean 2.2% of the scan flip-flops; workload: worst 14.3%, mean 9.1% of the flip-flops a cycle
    shift power at 25 MHz: 9.45 mW (pattern 97's load) (790 s)
    PASS test power: every launch cycle at most the workload's worst cycle
    PASS scan-enable-settle: 34.080 ns to spare of the 40.0 ns settle time, with 1 ns for the setup

Every one of the 60 project checks passed: none was open, and ``signoff/pending`` was empty. The clock tree passed in all 24
runs, the window in the functional mode at each corner. ``make views-check`` and ``make views-check-release17`` passed:
the result outputs keep 0.198 ns of hold at the fast corner at release 1.8's balance point and 0.156 ns at release
1.7's.
