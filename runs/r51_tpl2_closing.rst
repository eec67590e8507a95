R51: closing run of ``charlock_cpe_tpl2``
========================================

The layout of R49 trial 9, built by ``make DESIGN=charlock_cpe_tpl2 final views`` at eight threads from the flow as
committed in ``0f61329``, then ``signoff run signoff/charlock_cpe_tpl2.toml -j 8 --record``, which wrote the figures
to ``runs/signoff.csv``, and ``make DESIGN=charlock_cpe_tpl2 checks`` on the same layout. The stuck-at and at-speed
sets were made by ``make DESIGN=charlock_cpe_tpl2 atpg atspeed`` on the final netlist at six workers. The self-test's
power configuration ran on the same layout (``signoff run signoff/charlock_cpe_tpl2_bist.toml --only power,ir``).

Sign-off with ``--record`` (excerpt)::

    PASS  equiv        6 of 6 items passed, 63 s
    PASS  bench        16 of 16 items passed, 184 s
    PASS  slack        66 of 66 items passed, 247 s
    PASS  clocks       32 of 32 items passed, 363 s
    PASS  exceptions   3 of 3 items passed, 363 s
    PASS  drc          3 of 3 items passed, 420 s
    PASS  power        4 of 4 items passed, 428 s
    PASS  gatesim      24 of 24 items passed, 438 s
    PASS  lvs          11 of 11 items passed, 442 s
    PASS  ir           2 of 2 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 542 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail pending/placed_cells: nothing fails under the pending row charlock_cpe_tpl2:goals:placed_cells: remove the row
    PASS  faults       5 of 5 items passed, 130 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL charlock_cpe_tpl2 (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, record

The one failure is the goals check's own rule on ``signoff/pending``: the row that trial 4's cell count (34,914
against 34,900) had opened was still listed, and trial 9 meets the goal (34,459 cells, 562,444 um2), so the command
asked for the row's removal. The closing layout's commit, ``0f61329``, removed it; the release run (R52) ran with it gone.
Every other check passed. The figures:

================================ ============================== ============================================
Figure                           Bar                            R51
================================ ============================== ============================================
setup, ``func`` and ``atspeed``  +0.45 ns at 7.60 ns            +0.517 ns, TNS 0 (slow corner)
hold, every corner and mode      +0.080 ns                      +0.128 ns
``capture`` and ``shift``        both clocks at 25 MHz          met at every corner
power, bench workload            43.5 mW (goal)                 43.258 mW at typical, clock 6.278 mW
self-test power                  within 43.5 mW                 12.37 mW, static drop 0.131%
static IR drop                   3% a rail                      0.160%
placed cells                     34,900 (goal)                  34,459 (sign-off counts 34,455 cells)
cell area                        577,000 um2 (goal)             562,444 um2
die                              2,263,800 um2 (goal)           1,842.72 x 1,228.50 um, 2,263,781 um2
mutants, all and control         26 of 30, 14 of 20             30 of 30 (one set aside by rule), 18 of 20
coverage, lines and branches     90%                            99.6%, 99.3% by the main bench alone
planted faults                   each caught                    5 of 5 of the derivative's own
================================ ============================== ============================================

The main bench's twelve runs, as the sign-off run compiled them, take 21.5 s together on the derivative's RTL when
run one after another (13.4 s on ``charlock_cpe``'s; measured beside a CI run), within the 40 s that the runs may
take together.

The equivalence check notes, as at the base, that 352 of its 14,134 compare points (the lanes' product registers)
rest on 20,000 random cycles rather than a proof. The exceptions check lists the two multicycle paths of
``constraints/tpl2_reads.sdc`` as needing the project's own proof: the RTL assertions ``a_free_cycle`` and
``a_capture_late`` of the template store (specification, Template store) hold them in both benches and in the planted
faults of the two-cycle read.

Project checks (excerpt)::

    PASS lane slack: 16 lanes, worst 1.055 ns in lane 0
    PASS utilization: floorplan 53.16% (at most 53.5% in the outline fixed for 53%), with scan flops 56.19%, final 58.61%
    PASS cell-kinds: 34459 placed instances, +5762 against synthesis
    PASS clock gating: every group of more than 4 held bits is gated or listed, 91.7% of flops behind a clock gate
    PASS version ties: eight pairs side by side, one cell of each connected, version 0x01
    skew over the flops 0.253 ns, largest insertion delay 1.836 ns
    worst slew on the tree 0.130 ns at clkbuf_leaf_16_clk/A, over 6807 pins; 0 pins over 0.130 ns
    FAIL clock tree: skew 0.253 ns over 0.250
    OPEN tpl2-clock-tree-clk-func-slow: listed in signoff/pending as tpl2-clock-tree-clk
    PASS clock tree: clk, func mode, typical corner within its limits
    PASS clock tree: clk, func mode, fast corner within its limits
    PASS clock tree: pclk, func mode, slow corner within its limits
    PASS overflow: global routing leaves no track over the adjusted capacity
    PASS views-slow: charlock_cpe_tpl2_slow.lib leaves the chip its budget at every port group
    PASS views-fast: charlock_cpe_tpl2_fast.lib leaves the chip its budget at every port group
    PASS port margin: results in leaves at least 0.80 ns beyond the share
    PASS pin order: 207 signal pins on the released edges in the released order
    PASS lane compare: 16 lanes within 0.100 ns of the reference or above it
    test coverage 98.77%, fault coverage 94.94%, 1346 patterns, 818242 tester cycles, 32729.7 us at 25 MHz
    PASS test coverage: at least 98.0%
    818242 cycles, 0 mismatches (8 pieces, 822484 cycles simulated with the shifts at their joins twice)
    PASS pattern-sim-forced: each of 110 forced faults makes a strobe fail
    PASS pattern-sim-swapped: the patterns fail with two flops of chain 3 swapped
    test coverage 95.29%, fault coverage 75.22%, 3611 patterns (3592 clk, 19 pclk), 2196094 tester cycles, 87843.8 us at 25 MHz
    PASS at-speed coverage: at least 85.0%
    PASS atspeed-sim: every at-speed pattern's unload as expected, the inputs changed at each launch edge
    PASS atspeed-sim-forced: each of 110 forced faults makes a strobe fail
    PASS atspeed-sim-no-capture: the at-speed set fails with its capture pulses left out
    PASS atspeed-sim-swapped: the at-speed set fails with two flops of chain 3 swapped
    PASS STIL read-back: vectors stuck_at 818242, at_speed 2196094; 8 chains of 606 cells at most

The ``clk`` tree's skew at the slow corner, 0.253 ns against 0.25, is the same in all four modes and is open under
its pending row (R49 gives the causes and the attempts); the typical and fast corners and the whole ``pclk`` tree
meet every bar. The scan shift, reset X, SRAM pin cone, TopMetal2, port path, scan-enable settle and views read-back
checks passed as well (``make DESIGN=charlock_cpe_tpl2 views-check``: ``clk`` insertion 1.138 to 1.702 ns at the slow
corner and 0.505 to 0.747 ns at the fast corner, ``pclk`` 0.760 to 0.869 and 0.331 to 0.370 ns; every port group
keeps at least 0.080 ns of hold at both corners; ``m_axis_tready`` 1.364 ns beyond its share, the spectrum input
0.525 ns). The lane compare measures each lane against R19's figure; the closest lane, lane 0, stands 0.162 ns above
it.

The spare cell check failed on this run: a control-logic cell 231 um from the nearest spare flop. The derivative's
fifth spare group sits under a spare gate whose leaf had become a tree buffer's input when the routed balance moved
the branch, and the check had looked for the group's flops on the leaf alone. The check now follows tree buffers
below a spare gate (``5a98233``); on the same layout it passes, every control cell within 194.5 um of a spare flop.

Pattern sets
------------

Both sets come from the project's generators with release 1.8's fault models, classes, fill and defaults, on the
derivative's final netlist (34,447 instances, 4,325 flip-flops, 4,301 of them on 8 chains of 606, 602 x 5, 597 and 88;
24 spare flops off the chains), at six workers.

Stuck-at (``make DESIGN=charlock_cpe_tpl2 atpg``): 241,708 faults on 120,854 cell pins, 174,520 after collapsing.
Random patterns kept 961 for ``clk`` and 54 for ``pclk`` capture, the chain test's flush of 614 shift cycles detects
the scan, scan enable, clock and reset path faults, and SAT rounds over 4,194 faults and the classification of the
rest leave 2,202 patterns, compacted to 1,346 with no detected fault lost. Classes: detected 151,733, chain 13,953, tied 5,682, unused 723,
redundant 357, blocked by the SRAMs 1,980, aborted 25, undetected 67; test coverage 98.77% (the check's rounding;
the generator prints 98.76%), fault coverage 94.94%, 818,242 tester cycles, 32.7 ms at 25 MHz.

At-speed (``make DESIGN=charlock_cpe_tpl2 atspeed``): 241,708 transition faults, 198,058 after collapsing; 12 SRAM
enables held low where a pattern does not need them, and a quiet state for each clock with none of its scan bits
changing at the launch edge. SAT rounds over 15,782 faults give 4,932 patterns, compacted to 3,611 (3,592 ``clk``,
19 ``pclk``) in 851 s. Classes: detected 148,973, chain 18,646, clock 11,056, held 1,772, tied 9,810, unused 78,
redundant 364, blocked 3,087, not launchable 3,936, aborted 187, undetected 149; test coverage 95.29%, fault coverage
75.22%, 2,196,094 tester cycles, 87.8 ms at 25 MHz. Scan flops changing at the launch edge: 111.7 on average, 472 at
most of 4,301.

The serial simulations, forced faults, swapped chains, the at-speed set without its capture and the STIL read-back
of both sets are in the project checks above, each with the R50 testbench (constant delays), which simulated the
818,242 stuck-at and 2,196,094 at-speed cycles in eight pieces each.

Checks on bad inputs
--------------------

``make DESIGN=charlock_cpe_tpl2 checks-bad pin-order-bad`` on the same layout. Seven of the bad copies were first
made with ``charlock_cpe``'s names; the views, spare cell, window and clock tree copies now take the design's instance
prefix, view names and template SRAM from the make (the base's bad copies are unchanged, and their checks still fail
on them). At the derivative the scan shift, reset X, lane slack, utilization, TopMetal2, cell kind, clock gating,
spare cell, version tie, clock tree, clock window, views read-back, port margin, overflow report, lane compare,
``scan_en`` settle and pin order checks each fail on their bad input. Four bad inputs are ``charlock_cpe``'s own and
do not apply: the SRAM pin cone's and the port path's small netlists name the base's top and SRAM cells (the checks
are the same code, seen failing on them at the base), the overflow copy cuts the log after the first route, which
left no track over the capacity in this layout, and the LEF shape compare is the base's alone (the derivative has
the pin order check in its place).
