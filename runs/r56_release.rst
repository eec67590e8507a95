R56: release 1.9 in release mode, both macros, from a clean checkout of ``0a75ff7``
==================================================================================

A clean clone of the repository checked out at ``0a75ff7``, its ``build/`` an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` at the default eight threads, with an environment that held only the tool paths, the kit
and flow locations and an empty ``HOME``: for ``charlock_cpe`` and then ``charlock_cpe_tpl2``, the flow from
synthesis to GDS and the hand-off views, the pattern sets beside the sign-off run in release mode, and ``make
checks``. 92 minutes, beside the derivative's extra DRC run (R57) and a CI run of the same commit (which passed its
twelve steps in 12 minutes).

``charlock_cpe``
----------------

Layout and sets. The final DEF equals R45's byte for byte (MD5 sum ``7c7e8b988a52a7b2a0a99f22673cfd37``), and both
pattern sets equal R47's (stuck-at ``patterns.vec`` MD5 ``3e30a083``, at-speed ``2f3ecee8``).

Sign-off, release mode (excerpt)::

    PASS  equiv        6 of 6 items passed, 37 s
    PASS  bench        16 of 16 items passed, 241 s
    PASS  slack        66 of 66 items passed, 342 s
    PASS  power        4 of 4 items passed, 361 s
    PASS  clocks       32 of 32 items passed, 488 s
    PASS  drc          3 of 3 items passed, 542 s
    PASS  gatesim      24 of 24 items passed, 550 s
    PASS  lvs          11 of 11 items passed, 560 s
    PASS  ir           2 of 2 items passed, 622 s
    PASS  mutants      2 of 2 items passed, 760 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       13 of 13 items passed, 156 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS charlock_cpe: 31 passed; not applicable: frozen, rebuilt, levels

The mutant draw leaves 26 of 30 and 18 of 20 caught, as in R52. Every one of the 60 project check lines passed,
among them::

    PASS utilization: floorplan 53.05% (at most 53.5% in the outline fixed for 53%), with scan flops 56.07%, final 58.12%
    PASS clock tree: clk, func mode, slow corner within its limits
    PASS lef: pins and supply straps equal to the earlier release
    PASS lane compare: 16 lanes within 0.100 ns of the reference or above it
    940196 cycles, 0 mismatches (8 pieces, 944606 cycles simulated with the shifts at their joins twice)
    2506510 cycles, 0 mismatches (8 pieces, 2510920 cycles simulated with the shifts at their joins twice)
    workload dump: every one of the 34954 driven nets is in it
    launch cycles at 7.60 ns: worst 48.48 mW (pattern_3761), mean 19.40 mW over 3965 patterns
    workload cycles at 7.60 ns: worst 55.92 mW (cycle_9037) of the 64 cycles with the most switching nets among 32924
    flip-flops switching at the launch edge: worst 10.7%, mean 2.2% of the scan flip-flops; workload: worst 23.5%, mean 12.9% of the flip-flops a cycle
    shift power at 25 MHz: 9.45 mW (pattern 97's load) (1029 s)
    PASS test power: every launch cycle at most the workload's worst cycle
    PASS scan-enable-settle: 34.080 ns to spare of the 40.0 ns settle time, with 1 ns for the setup

The test power is the first figure of ``charlock_cpe`` that changes in release 1.9: the workload's dump now holds
all 34,954 driven nets (R55), so its worst single cycle is 55.92 mW against R47's 51.05 mW and its flops switch 23.5%
at worst and 12.9% on average against 14.3% and 9.1%; the launch cycles, from the generator's own simulation, are
R47's to the figure. The same figures came out of the working build beside this run.

``charlock_cpe_tpl2``
---------------------

Layout and sets. The final DEF equals R55's byte for byte (MD5 sum ``aeddbf328d13d6088722b9767a0f5fef``), the final
netlist too (``448d53db``), and both pattern sets are R55's (stuck-at ``patterns.vec`` MD5 ``ca44e3a2``, at-speed
``66b0a6bc``).

Sign-off, release mode (excerpt)::

    PASS  equiv        6 of 6 items passed, 51 s
    PASS  bench        16 of 16 items passed, 174 s
    PASS  slack        66 of 66 items passed, 259 s
    PASS  power        4 of 4 items passed, 333 s
    PASS  clocks       32 of 32 items passed, 358 s
    PASS  gatesim      24 of 24 items passed, 434 s
    PASS  lvs          11 of 11 items passed, 444 s
    PASS  ir           2 of 2 items passed, 472 s
    PASS  drc          3 of 3 items passed, 502 s
    PASS  mutants      2 of 2 items passed, 569 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 123 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS charlock_cpe_tpl2: 31 passed; not applicable: frozen, rebuilt, levels

The record's 24 figures are R55's. The mutant draw leaves 30 of 30 (one set aside by rule) and 18 of 20 (survivors
97 and 103). Every one of the 58 project check lines passed, none open, among them::

    PASS utilization: floorplan 53.16% (at most 53.5% in the outline fixed for 53%), with scan flops 56.19%, final 58.60%
    PASS spare cells: 24 spare flops, every control-logic cell within 210 um of one
    skew over the flops 0.247 ns, largest insertion delay 1.836 ns
    PASS clock tree: clk, func mode, slow corner within its limits
    PASS pin order: 207 signal pins on the released edges in the released order
    PASS lane compare: 16 lanes within 0.100 ns of the reference or above it
    test coverage 98.77%, fault coverage 94.94%, 1340 patterns, 814600 tester cycles, 32584.0 us at 25 MHz
    814600 cycles, 0 mismatches (8 pieces, 818842 cycles simulated with the shifts at their joins twice)
    test coverage 95.29%, fault coverage 75.22%, 3613 patterns (3593 clk, 20 pclk), 2197310 tester cycles, 87892.4 us at 25 MHz
    2197310 cycles, 0 mismatches (8 pieces, 2201552 cycles simulated with the shifts at their joins twice)
    workload dump: every one of the 34531 driven nets is in it
    launch cycles at 7.60 ns: worst 38.06 mW (pattern_1520), mean 16.60 mW over 3613 patterns
    workload cycles at 7.60 ns: worst 54.96 mW (cycle_11823) of the 64 cycles with the most switching nets among 32924
    PASS test power: every launch cycle at most the workload's worst cycle

The ``clk`` spread is 0.247 ns at the slow corner in each of the four modes, as in R55. ``make signoff`` exited 0
over both macros.
