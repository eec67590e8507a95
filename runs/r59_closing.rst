R59: ``charlock_cpe``'s closing run of release 1.10
====================================================

``make signoff-macro SIGNOFF_FLAGS=--record`` on the flow of R58's trial 11: the layout rebuilt from synthesis at
eight threads gave trial 11's final DEF byte for byte (MD5 ``227f8dc7``), then the hand-off views, ``signoff run
signoff/charlock_cpe.toml -j 8 --record``, which wrote its figures to ``runs/signoff.csv``, and ``make checks``. The
stuck-at and at-speed sets did not start beside the sign-off run, since this machine's Python lacked the SAT solver
package that ``.ci/run`` installs (``python-sat``); they were made after it on the same netlist, and their checks run
then.

Sign-off with ``--record`` (excerpt)::

    PASS  equiv        6 of 6 items passed, 61 s
    PASS  bench        16 of 16 items passed, 247 s
    PASS  coverage     3 of 3 items passed, 366 s
    PASS  routing      6 of 6 items passed, 370 s
    PASS  slack        66 of 66 items passed, 384 s
    PASS  power        4 of 4 items passed, 638 s
    PASS  lvs          11 of 11 items passed, 703 s
    PASS  ir           2 of 2 items passed, 768 s
    PASS  mutants      2 of 2 items passed, 841 s
    FAIL  goals        4 of 7 items passed, 0 s
            fail placed_cells: 35875 (at most 35800)
            fail cell_area_um2: 5.8498e+05 (at most 5.82e+05)
            fail power_mw: 43.337 (at most 43)
    PASS  faults       15 of 15 items passed, 335 s
    figures: ... cell_area_um2=5.8498e+05 wire_length_um=2.9305e+06 power_mw=43.337 period_ns=7.6
             setup_slack_ns=0.53875 hold_slack_ns=0.11003 ... clock_power=6.7254
    SIGNOFF FAIL charlock_cpe (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels,
    record

The three goals stand in ``signoff/pending``, so a run with that list reads SIGNOFF OPEN. Every other check passes.

================================ ============================== ============================================
Figure                           Bar                            R59 (R45, release 1.8)
================================ ============================== ============================================
setup, ``func`` and ``atspeed``  +0.45 ns at 7.60 ns            +0.539 ns, TNS 0 (+0.629)
hold, every corner and mode      +0.080 ns                      +0.110 ns (+0.131)
``clk`` flop spread, slow corner 0.25 ns                        0.235 ns, 1.525 to 1.759 ns (0.237)
``clk`` insertion, slow corner   1.87 ns                        1.759 ns (1.822)
clock slew, every tree pin       130 ps                         113 ps ``clk``, 93 ps ``pclk`` (125, 104)
placed cells                     35,800 (goal)                  35,875, open (34,869)
cell area                        582,000 um2 (goal)             584,984 um2, open (576,662)
power, bench workload            43.0 mW (goal)                 43.34 mW at typical, clock 6.73 mW, open (42.42)
self-test power                  within 43.0 mW                 25.67 mW, static drop 0.141% (25.11)
static IR drop                   3%                             0.160% (0.156%)
mutants                          26 of 30, 14 of 20             26 of 30, 18 of 20
planted faults                   each caught                    15 of 15 (13 of 13)
================================ ============================== ============================================

Project checks (excerpt)::

    PASS lane slack: 16 lanes, worst 1.073 ns in lane 8
    PASS utilization: floorplan 53.08% (at most 53.5% in the outline fixed for 53%), with scan flops 56.10%, final 58.47%
    PASS SRAM pin cone: 136 pin registers and 145 flops behind them at 4 template SRAMs, none with an asynchronous reset in use
    PASS cell-kinds: 35881 placed instances, +6496 against synthesis
    PASS clock gating: every group of more than 4 held bits is gated or listed, 91.7% of flops behind a clock gate
    PASS spare cells: 24 spare flops, every control-logic cell within 210 um of one
    skew over the flops 0.235 ns, largest insertion delay 1.759 ns
    worst slew on the tree 0.113 ns at clkbuf_leaf_22_u_window__0001_/A, over 7138 pins; 0 pins over 0.130 ns
    PASS clock tree: clk, func mode, slow corner within its limits
    FAIL overflow: global routing leaves 64 tracks over the adjusted capacity
    PASS port margin: results in leaves at least 0.80 ns beyond the share
    PASS lef: pins and supply straps equal to the earlier release
    PASS lane compare: 16 lanes within 0.100 ns of the reference or above it
    PASS scan-enable-settle: 33.345 ns to spare of the 40.0 ns settle time, with 1 ns for the setup
    test coverage 98.28%, fault coverage 94.50%, 1506 patterns, 951554 tester cycles, 38062.2 us at 25 MHz
    test coverage 94.42%, fault coverage 74.48%, 4087 patterns (4067 clk, 20 pclk), 2583614 tester cycles
    launch cycles at 7.60 ns: worst 41.48 mW (pattern_2534), mean 19.99 mW over 4087 patterns
    workload cycles at 7.60 ns: worst 56.95 mW (cycle_9037)
    PASS test power: every launch cycle at most the workload's worst cycle

The overflow is open in ``signoff/pending``: 64 tracks over the flow's adjusted capacity on 54 gcell edges, all in
one column north of template SRAM 2's pins, where the hold buffers on the SRAM's inputs gather beside the capture
band's nets and the widened trunk. Detailed routing is clean. Trunk wires of 0.4 um at the default spacing left 40
(R58 trial 16, global route alone). The flow as committed in ``f7b8c59`` rebuilt the final DEF from the routed
database to the same MD5 sum.

Not run on this layout: the kit's extra DRC rules (a run of about an hour, left out of the whole run as at a
release of over 10,000 cells).
