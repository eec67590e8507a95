R52: release 1.9 in release mode, both macros, from a clean checkout
===================================================================

A clean clone of the repository checked out at ``61f49bd``, its ``build/`` a link to an empty folder, and ``make
signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8 POWER_JOBS=10 SIM_JOBS=10`` with an environment that held only the
tool paths, the kit and flow locations and an empty ``HOME``: for ``charlock_cpe`` and then ``charlock_cpe_tpl2``,
the flow from synthesis to GDS and the hand-off views, the pattern sets beside the sign-off run in release mode, and
``make checks``. 79 minutes, beside the derivative's extra DRC run (R54) and a CI run of the same commit (which passed
its twelve steps in 15 minutes).

A first attempt, on a clean checkout of ``5a98233``, signed off ``charlock_cpe`` in release mode and was stopped: the
base's make exported its build folder to the derivative's make, which would have built the derivative in
``build/flow`` and then signed off a layout that was not there. ``61f49bd`` sets each macro's build folder, SDC files
and check prefix in its own make file, and ``make make-nesting-check`` (in ``make test``) now compares every make
variable of each macro called from either macro's make; its bad copy, with the build folder defaulted again, fails.

``charlock_cpe``
----------------

Layout and sets. The final DEF equals R45's byte for byte (MD5 sum ``7c7e8b988a52a7b2a0a99f22673cfd37``), and the
final netlist is the working build's (``240bfccb``). The stuck-at set equals R47's (``patterns.vec`` MD5 ``3e30a083``)
and the at-speed set too (``2f3ecee8``): 3,965 patterns, 2,506,510 tester cycles, 94.44% test coverage.

Sign-off, release mode (excerpt)::

    PASS  equiv        6 of 6 items passed, 55 s
    PASS  bench        16 of 16 items passed, 185 s
    PASS  slack        66 of 66 items passed, 249 s
    PASS  clocks       32 of 32 items passed, 397 s
    PASS  power        4 of 4 items passed, 396 s
    PASS  gatesim      24 of 24 items passed, 441 s
    PASS  lvs          11 of 11 items passed, 491 s
    PASS  drc          3 of 3 items passed, 623 s
    PASS  mutants      2 of 2 items passed, 699 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       13 of 13 items passed, 148 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS charlock_cpe: 31 passed; not applicable: frozen, rebuilt, levels

The mutant draw leaves 26 of 30 and 18 of 20 caught (survivors 2, 7, 13, 14; 98 and 101 in control logic), as R49
drew on the first commit of the changed RTL. Every project check passed (60 lines, as in R47), among them::

    PASS utilization: floorplan 53.05% (at most 53.5% in the outline fixed for 53%), with scan flops 56.07%, final 58.12%
    PASS clock tree: clk, func mode, slow corner within its limits
    PASS lef: pins and supply straps equal to the earlier release
    PASS lane compare: 16 lanes within 0.100 ns of the reference or above it
    940196 cycles, 0 mismatches (10 pieces, 945866 cycles simulated with the shifts at their joins twice)
    2506510 cycles, 0 mismatches (10 pieces, 2512180 cycles simulated with the shifts at their joins twice)
    launch cycles at 7.60 ns: worst 48.48 mW (pattern_3761), mean 19.40 mW over 3965 patterns
    workload cycles at 7.60 ns: worst 51.05 mW (cycle_9069) of the 64 cycles with the most switching nets among 32924
    shift power at 25 MHz: 9.45 mW (pattern 97's load) (833 s)
    PASS test power: every launch cycle at most the workload's worst cycle
    PASS scan-enable-settle: 34.080 ns to spare of the 40.0 ns settle time, with 1 ns for the setup

``charlock_cpe_tpl2``
---------------------

Layout and sets. The final DEF equals R51's byte for byte (MD5 sum ``cd5873c6798d8fa74ecf54a478bacf53``), the final
netlist too (``b8477cfc``), and both pattern sets are R51's, made there at six workers and here at the default count
(stuck-at ``patterns.vec`` MD5 ``1bdcfbdf``, at-speed ``683c2d1d``).

Sign-off, release mode (excerpt)::

    PASS  lvs          11 of 11 items passed, 450 s
    PASS  ir           2 of 2 items passed, 451 s
    PASS  drc          3 of 3 items passed, 478 s
    PASS  mutants      2 of 2 items passed, 558 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 125 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS charlock_cpe_tpl2: 31 passed; not applicable: frozen, rebuilt, levels

The record's 24 figures equal R51's. The mutant draw leaves 30 of 30 (one set aside by rule) and 18 of 20 (survivors
97 and 103). The project checks (excerpt)::

    PASS utilization: floorplan 53.16% (at most 53.5% in the outline fixed for 53%), with scan flops 56.19%, final 58.61%
    PASS spare cells: 24 spare flops, every control-logic cell within 210 um of one
    skew over the flops 0.253 ns, largest insertion delay 1.836 ns
    FAIL clock tree: skew 0.253 ns over 0.250
    OPEN tpl2-clock-tree-clk-func-slow: listed in signoff/pending as tpl2-clock-tree-clk
    test coverage 98.77%, fault coverage 94.94%, 1346 patterns, 818242 tester cycles, 32729.7 us at 25 MHz
    818242 cycles, 0 mismatches (10 pieces, 823696 cycles simulated with the shifts at their joins twice)
    test coverage 95.29%, fault coverage 75.22%, 3611 patterns (3592 clk, 19 pclk), 2196094 tester cycles, 87843.8 us at 25 MHz
    2196094 cycles, 0 mismatches (10 pieces, 2201548 cycles simulated with the shifts at their joins twice)
    launch cycles at 7.60 ns: worst 38.40 mW (pattern_2280), mean 16.54 mW over 3611 patterns
    workload cycles at 7.60 ns: worst 54.95 mW (cycle_11823) of the 64 cycles with the most switching nets among 32924
    flip-flops switching at the launch edge: worst 11.0%, mean 2.6% of the scan flip-flops; workload: worst 24.4%, mean 13.5% of the flip-flops a cycle
    shift power at 25 MHz: 10.66 mW (pattern 2471's load) (751 s)
    PASS test power: every launch cycle at most the workload's worst cycle
    PASS scan-enable-settle: 34.356 ns to spare of the 40.0 ns settle time, with 1 ns for the setup

54 project check lines passed; the four ``FAIL clock tree: skew 0.253 ns over 0.250`` lines, one for each mode at the
slow corner, each report ``OPEN`` under the row ``tpl2-clock-tree-clk`` of ``signoff/pending``, as in R51, and the
make counts them as open. The test power is the derivative's first measure: its worst launch cycle, 38.40 mW, lies
16.55 mW below the workload's worst single cycle, 54.95 mW; the workload's worst cycle switches 24.4% of the flops,
against 14.3% at ``charlock_cpe`` (the cause was not looked into). The make exited 0.
