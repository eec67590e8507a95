R55: the derivative's clock balance in two rounds, and its closing run
======================================================================

R51's layout missed one bar, the ``clk`` tree's flop spread at the slow corner: 0.253 ns against 0.25 ns in all four
modes. Its earliest flop was the peak stage divider's ``busy_q`` at 1.583 ns, alone on a leaf of one flop
(``clknet_leaf_135_clk``), and its latest the self-test controller's template address flops behind
``u_bist_control.u_gate`` at 1.836 ns. The next earliest flops, 1.590 ns, are the input stage's port registers
(``ready_q`` drives ``s_axis_tready``), which the balance never delays, since the port budgets count from their clock
arrival.

Cause. The routed stage's balance (``balance_gated_branches`` in ``flow/setup.tcl``) ran once. It judges a move of a
gate's clock pin by the arrival at the new net's driver, without the new wire to the gate and the load that the gate
adds. In R51 the self-test controller's gate, whose flops arrived 1.737 to 1.781 ns, moved to a net read 0.003 ns
earlier, and its flops came out about 0.05 ns later after routing and extraction, the latest of the tree. The
one-flop leaf of the divider arrived later than the window's lower edge when the balance judged it, and earlier once
the moves of the other branches had been routed.

Trials
------

Each trial reran only the routed stage (``flow/eco.tcl``) on R51's routed database, which the flow rebuilds byte for
byte, at eight threads; spreads are the stage's own extraction, then sign-off's parasitics with the project's clock
tree check where the trial was carried on.

===== ======================================================= ============================== ==================
Trial Change                                                  Spread after each round (ns)   Sign-off
===== ======================================================= ============================== ==================
10    three rounds, each with moves and delays                0.252, 0.297, 0.255            not run
11    two rounds, the second with delays alone                0.252, 0.246                   0.247 ns, setup
                                                                                             +0.519, hold +0.128
12    as 11, a move judged by the arrival at the candidate    0.318, 0.321                   not run
      net's load nearest the gate
===== ======================================================= ============================== ==================

Trial 10. The second round moved eight gates again and took seven leaf delays; the moves swung branches by up to
0.06 ns either way (the peak stage's gate from 1.831 to 1.842 ns), and the leaf delays of the same round were
judged after those moves: the divider's leaf read 1.523 ns there against 1.579 ns before them, most likely because
the nets that the moves changed had lost their extracted parasitics (not looked into further). The third round came
back to 0.255 ns. Moves after the first round did not converge.

Trial 11. The second round takes only delays: a buffer ahead of an early leaf of flops alone, or ahead of an early
gated branch, each where its latest flop stays within the window after the delay step and none of its registers
takes a port. It delayed five leaves, among them the divider's one-flop leaf (1.579 ns), and moved nothing. The
spread fell from 0.252 to 0.246 ns on the stage's extraction and to 0.247 ns at sign-off (1.589 to 1.836 ns), with
setup +0.519 ns and hold +0.128 ns at every corner and mode.

Trial 12. Judging a move by the arrival at the candidate net's load nearest the gate counts the wire to that place,
but it drew the gates to upper tree nets (``clknet_3_0__f_clk``, 0.17 to 0.20 ns earlier), which overshot: the peak
stage's gate came out at 1.572 ns, and the spread grew to 0.318 ns. Dropped.

Fix (``70e661d``): the routed stage balances in up to ``clock_balance_rounds`` rounds while the spread is over its
target, each on a new route and extraction, and rounds after the first move no clock pin unless
``clock_balance_later_moves`` is set. The derivative takes two rounds with delays alone in the second
(``flow/tpl2/settings.tcl``); ``charlock_cpe`` sets neither and takes one round as before, and its final DEF rebuilt
through the changed flow is R45's byte for byte (MD5 ``7c7e8b98``).

Closing run
-----------

``make signoff-macro DESIGN=charlock_cpe_tpl2 SIGNOFF_FLAGS=--record`` on ``70e661d``: the flow rebuilt from synthesis
at eight threads gave trial 11's final DEF byte for byte (MD5 ``aeddbf32``), then the hand-off views, the pattern sets
(``make DESIGN=charlock_cpe_tpl2 atspeed``, with the stuck-at set before it), ``signoff run
signoff/charlock_cpe_tpl2.toml -j 8 --record``, which wrote the figures to ``runs/signoff.csv``, and ``make
DESIGN=charlock_cpe_tpl2 checks``, with ``signoff/pending`` empty.

Sign-off with ``--record`` (excerpt)::

    PASS  equiv        6 of 6 items passed, 53 s
    PASS  bench        16 of 16 items passed, 173 s
    PASS  slack        66 of 66 items passed, 259 s
    PASS  clocks       32 of 32 items passed, 407 s
    PASS  lvs          11 of 11 items passed, 434 s
    PASS  power        4 of 4 items passed, 437 s
    PASS  gatesim      24 of 24 items passed, 437 s
    PASS  drc          3 of 3 items passed, 458 s
    PASS  ir           2 of 2 items passed, 523 s
    PASS  mutants      2 of 2 items passed, 551 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 122 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=5.6242e+05 ... power_mw=43.271 period_ns=7.6 setup_slack_ns=0.51878
             hold_slack_ns=0.12805 ... clock_power=6.2928
    SIGNOFF PASS charlock_cpe_tpl2: 30 passed; not applicable: frozen, rebuilt, levels, record

================================ ============================== ============================================
Figure                           Bar                            R55 (R51)
================================ ============================== ============================================
setup, ``func`` and ``atspeed``  +0.45 ns at 7.60 ns            +0.519 ns, TNS 0 (+0.517)
hold, every corner and mode      +0.080 ns                      +0.128 ns (+0.128)
``clk`` flop spread, slow corner 0.25 ns                        0.247 ns, 1.589 to 1.836 ns (0.253)
``clk`` insertion, slow corner   1.87 ns                        1.836 ns (1.836)
clock slew, every tree pin       130 ps                         130 ps over 6,817 ``clk`` pins (130 ps)
power, bench workload            43.5 mW (goal)                 43.27 mW at typical, clock 6.29 mW (43.26)
placed cells                     34,900 (goal)                  34,456 (34,459)
cell area                        577,000 um2 (goal)             562,420 um2 (562,444)
================================ ============================== ============================================

Project checks (excerpt)::

    PASS lane slack: 16 lanes, worst 1.055 ns in lane 0
    PASS utilization: floorplan 53.16% (at most 53.5% in the outline fixed for 53%), with scan flops 56.19%, final 58.60%
    PASS cell-kinds: 34456 placed instances, +5759 against synthesis
    PASS clock gating: every group of more than 4 held bits is gated or listed, 91.7% of flops behind a clock gate
    PASS spare cells: 24 spare flops, every control-logic cell within 210 um of one
    PASS version ties: eight pairs side by side, one cell of each connected, version 0x01
    flop    4213 pins, arrival 1.589 to 1.836 ns, spread 0.247 ns
    skew over the flops 0.247 ns, largest insertion delay 1.836 ns
    worst slew on the tree 0.130 ns at clkbuf_leaf_16_clk/A, over 6817 pins; 0 pins over 0.130 ns
    window: SRAM clock pins 1.242 to 1.634 ns, the earliest 0.346 ns ahead of the flops
    PASS clock tree: clk, func mode, slow corner within its limits
    skew over the flops 0.071 ns, largest insertion delay 0.960 ns        (pclk, slow corner)
    PASS overflow: global routing leaves no track over the adjusted capacity
    PASS views-slow: charlock_cpe_tpl2_slow.lib leaves the chip its budget at every port group
    PASS views-fast: charlock_cpe_tpl2_fast.lib leaves the chip its budget at every port group
    PASS port margin: results in leaves at least 0.80 ns beyond the share
    PASS pin order: 207 signal pins on the released edges in the released order
    PASS lane compare: 16 lanes within 0.100 ns of the reference or above it
    test coverage 98.77%, fault coverage 94.94%, 1340 patterns, 814600 tester cycles, 32584.0 us at 25 MHz
    PASS pattern-sim-forced: each of 110 forced faults makes a strobe fail
    PASS pattern-sim-swapped: the patterns fail with two flops of chain 3 swapped
    test coverage 95.29%, fault coverage 75.22%, 3613 patterns (3593 clk, 20 pclk), 2197310 tester cycles, 87892.4 us at 25 MHz
    PASS atspeed-sim-no-capture: the at-speed set fails with its capture pulses left out
    PASS STIL read-back: vectors stuck_at 814600, at_speed 2197310; 8 chains of 606 cells at most
    launch cycles at 7.60 ns: worst 38.06 mW (pattern_1520), mean 16.60 mW over 3613 patterns
    workload cycles at 7.60 ns: worst 54.96 mW (cycle_11823) of the 64 cycles with the most switching nets among 32924
    flip-flops switching at the launch edge: worst 11.1%, mean 2.6% of the scan flip-flops; workload: worst 24.4%, mean 13.5% of the flip-flops a cycle
    PASS test power: every launch cycle at most the workload's worst cycle
    PASS scan-enable-settle: 34.356 ns to spare of the 40.0 ns settle time, with 1 ns for the setup

The self-test's power configuration on the same layout (``signoff run signoff/charlock_cpe_tpl2_bist.toml --only
power,ir -j 8``): 12.38 mW over the self-test's run at 7.60 ns (R51: 12.37 mW), static drop 0.126% on ``VDD`` and
0.131% on ``VSS``.

Every one of the 88 project check lines passed, none open (``signoff/pending`` is empty); the make exited 0 in 38
minutes.

All 24 clock tree checks pass (both clocks, four modes, three corners): the ``clk`` spread is 0.247 ns at the slow
corner in every mode, 0.164 ns at the typical and 0.115 ns at the fast corner; ``pclk`` 0.071 ns. The views
read-back gives ``clk`` insertion 1.137 to 1.702 ns at the slow corner and 0.505 to 0.747 ns at the fast one, and
``pclk`` 0.761 to 0.867 and 0.331 to 0.370 ns; every port group keeps at least 0.080 ns of hold at both corners, the
spectrum input 0.526 ns of setup beyond its share and 0.309 ns of hold at the fast corner, ``m_axis_tready`` 1.363 ns.
The closest lane to R19's figure is lane 0, 0.162 ns above it.

Pattern sets. The stuck-at set: 2,166 patterns compacted to 1,340, classes detected 151,733, chain 13,953, tied
5,682, unused 717, redundant 357, blocked by the SRAMs 1,980, aborted 25, undetected 67; test coverage 98.77% (the
generator prints 98.76%), fault coverage 94.94%, 814,600 tester cycles, 32.6 ms at 25 MHz. The at-speed set: 4,928
patterns compacted to 3,613 (3,593 ``clk``, 20 ``pclk``) in 699 s; classes detected 148,974, chain 18,646, clock
11,056, held 1,772, tied 9,810, unused 72, redundant 364, blocked 3,087, not launchable 3,936, aborted 186,
undetected 149; test coverage 95.29%, fault coverage 75.22%, 2,197,310 tester cycles, 87.9 ms; scan flops changing
at the launch edge 111.4 on average and 477 at most of 4,301. With the self-test's 0.69 ms the production test
takes about 121 ms a die at 25 MHz, as in R51.

The workload's flip-flop share. R52 had found the derivative's workload cycles switching 24.4% of the flops at worst
and 13.5% on average, against 14.3% and 9.1% at ``charlock_cpe``, and left the cause open. Counting each flop's
switching in both of R52's workload dumps showed it: 1,917 of ``charlock_cpe``'s 4,496 flops, and 2,157 of its 34,954
driven nets, were not in its dump at all, all with names that begin with an underscore (``_0590_``, the output of
``u_input.beat_count_q[0]``), which Verilator dumps only with ``--trace-underscore``; the derivative's names all
begin with ``u_cpe.`` and its dump was complete. The input stage's flops switched 0.6 times a cycle in the base's
dump against 19.9 in the derivative's, and the window's 13.4 against 104.6, on the same traffic. So the base's
workload cycles were measured low, which made its test power check stricter than meant, not weaker. The power
testbench is now compiled with ``--trace-underscore``, and ``dft/test_power.py`` fails when any driven net is not in
the dump: on R52's base dump it fails with 2,157 missing nets, and ``make test-power-bad`` (in ``make checks-bad``)
fails on a copy of the dump's header without the input stage's nets (at the derivative: 621 nets missing). The
derivative's figures above are unchanged by it; the base's are measured again in R56.
