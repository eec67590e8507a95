R24: closing run of release 1.4
===============================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``f4c675b`` at eight threads: synthesis, the flow to
GDS, the hand-off views, the whole sign-off run and ``make checks``, in 10 minutes 53 seconds. The final DEF's MD5 sum
begins ``8b641e9d``, as in the trial layout of the same configuration (R23). The figures went into
``runs/signoff.csv``. The checks of later commits (version ties, the placed design's constraint check, the clock
gating share without spares) ran on the same build.

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed, 39 s
    PASS  bench        16 of 16 items passed, 59 s
    PASS  antenna      1 of 1 items passed, 66 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  electrical   19 of 19 items passed, 177 s
    PASS  slack        36 of 36 items passed, 177 s
    PASS  clocks       16 of 16 items passed, 226 s
    PASS  gatesim      24 of 24 items passed, 281 s
    PASS  power        4 of 4 items passed, 302 s
    PASS  rtl          7 of 7 items passed, 365 s
    PASS  drc          3 of 3 items passed, 452 s
    PASS  lvs          11 of 11 items passed, 458 s
    PASS  mutants      2 of 2 items passed, 477 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS charlock_cpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 15 checks passed as well. Setup +0.503 ns and hold +0.090 ns at 7.60 ns, 31,984 placed cells, 531,231 um2
of cells, 41.68 mW on the bench's workload (5.24 mW in the clock tree), 2.49 m of wire. Coverage 99.5% of lines and
98.7% of branches, mutants 27 of 30 and 18 of 20 by the design's own bench; the survivors are 5, 10 and 17, and 96 in
the control set, as in release 1.3 but for 11, the reset of a lane group's last-tap flag, now caught.

Project checks
--------------

::

    PASS scan shift: 8 chains, 1254 cycles at 40 ns
    PASS reset X check: control outputs known from 3 cycles after a 60 ns reset
    PASS lane slack: 16 lanes, worst 0.746 ns in lane 13
    PASS utilization: floorplan 51.90% (at most 53.5% in the outline fixed for 53%), with scan flops 54.47%, final 56.19%
    PASS port-path: each functional output port is one buffer from its flip-flop (78 ports read)
    PASS cell-kinds: 31990 placed instances, +4339 against synthesis
    PASS clock gating: every group of more than 4 held bits is gated or listed, 91.4% of flops behind a clock gate
    PASS spare cells: 24 spare flops, every control-logic cell within 210 um of one
    PASS version ties: eight pairs side by side, one cell of each connected, version 0x02
    FAIL clock tree: slew 0.177 ns at clkbuf_3_1__f_clk/A over 0.130
    PASS clock tree: typical corner within its limits
    PASS clock tree: fast corner within its limits
    FAIL overflow: global routing leaves 2 tracks over the adjusted capacity
    PASS port margin: results in leaves at least 0.80 ns beyond the share

The views readback passed in every part, and the LEF equals release 1.3's in its 209 pins, the supply straps and the
obstructions (``make lef-compare`` with release 1.3's abstract built from ``9afdb6a``; 1,804 antenna lines here,
1,762 there, not compared). Each new check failed on its bad input: a spare group taken out (268.0 um), a version tie
moved out of its pair, a skew bar of 0.125 ns, the log cut after the first route (8 tracks), a port margin bar of
5 ns, and a pin moved by 1 um in the LEF.

Clock tree
----------

On the sign-off extraction, ``clk`` at the slow corner:

=================================== ================ ================ ================
Figure                              R19 (1.2)        R21 (1.3)        R24 (1.4)
=================================== ================ ================ ================
flops, clock arrival                                 to 2.044 ns      1.642-1.848 ns
skew over the flops (goal 0.25)     0.29 ns          0.50 ns          0.206 ns
largest insertion (goal 1.87)       1.867 ns         2.044 ns         1.848 ns
SRAM clock pins                     from 1.111 ns    from 1.113 ns    1.150-1.661 ns
clock gates' pins                                                     0.798-1.785 ns
worst slew, typical / slow / fast                    145 ps typical   116 / 177 / 85 ps
clock power                         5.42 mW          5.60 mW          5.24 mW
=================================== ================ ================ ================

The spread was set by the lanes' sum registers, a buffer level ahead of everything else since release 1.0 hung
their gates on the MAC gates' nets, and in release 1.3 by the statistics flops one gate delay after the leaves. The
statistics no longer hang below the leaves, and a ``sg13g2_buf_1`` ahead of each sum gate takes back part of the sum
registers' lead: the earliest flops are now ungated leaves of the peak stage at 1.642 ns. The worst slew at the slow
corner is at the inputs of the tree's third-level buffers and of the leaves under the lanes' gates; 639 pins lie
over 130 ps there (R23).

Routing
-------

=================================== ================ ================
Global routing into detailed        R19 (1.2)        R24 (1.4)
=================================== ================ ================
first route                         31 tracks, 24    8 tracks, 7
after the incremental routes        22 tracks, 17    2 tracks, 2
=================================== ================ ================

``runs/congestion_r19.png`` and ``runs/congestion.png`` show the gcells over capacity before and after. The two left
are at the lane grid's east strip (1612.8, 604.8 um), where a VDD strap's via column leaves the gcell 9 tracks, and
above the lower spectrum SRAM's inner corner (770.4, 482.4 um). Detailed routing ended with no violation.

Result port
-----------

From the slow and fast views at 7.60 ns (``make views-check``), beyond the block's share:

=========================== ================ ================ ================
Group                       R19 (1.2)        R21 (1.3)        R24 (1.4)
=========================== ================ ================ ================
``m_axis_tready`` setup     0.846 ns         0.145 ns         1.645 ns
``m_axis_tready`` hold      0.244 ns         0.306 ns         0.264 ns
spectrum input setup        0.954 ns         0.786 ns         0.531 ns
``s_axis_tready`` setup     0.939 ns         1.068 ns         1.042 ns
results out setup           1.963 ns         2.073 ns         1.970 ns
=========================== ================ ================ ================

The spectrum input keeps its budget with 0.531 ns to spare, 0.25 ns less than in release 1.3, since the views count
its registers against the largest insertion delay and those registers are clocked early in this tree.

Lanes
-----

Accumulator loop slack at the slow corner (``make lane-slack``, ns):

===== ====== ====== ====== ====== ===== ====== ====== ====== ======
Lane  R19    R21    R24    change Lane  R19    R21    R24    change
===== ====== ====== ====== ====== ===== ====== ====== ====== ======
0     0.893  0.892  0.847  -0.046 8     0.900  0.900  0.888  -0.012
1     1.147  1.140  1.253  +0.106 9     0.969  0.969  0.993  +0.024
2     0.825  0.813  1.036  +0.211 10    0.989  0.989  0.960  -0.029
3     0.933  0.933  0.928  -0.005 11    1.170  1.170  1.099  -0.071
4     1.109  1.108  0.813  -0.296 12    1.078  1.077  0.822  -0.256
5     1.221  1.221  1.170  -0.051 13    0.935  0.935  0.746  -0.189
6     1.123  1.123  0.922  -0.201 14    1.223  1.223  0.999  -0.224
7     0.902  0.902  1.260  +0.358 15    0.982  0.986  0.851  -0.131
===== ====== ====== ====== ====== ===== ====== ====== ====== ======

Six lanes lie more than 0.10 ns below R19. In lane 13 the worst path starts at the lane's first-tap flag, which an
ungated leaf clocks at 1.735 ns, and ends at the accumulator, whose gated branch captures at 1.571 ns: 0.164 ns of
the cycle go to that skew, where release 1.2's less balanced tree clocked the MAC branches later. Every lane keeps
at least +0.746 ns. The row stands in ``signoff/pending``.

Power by group
--------------

``make power-groups``, bench workload at 7.60 ns, typical corner:

============================================== ======== ========= ========
Group                                          Cells    R24       R19
============================================== ======== ========= ========
SRAMs, spectrum                                2        9.56 mW   9.56 mW
SRAMs, template                                4        0.16 mW   0.16 mW
clock tree and gates                           1,214    5.17 mW   5.37 mW
lanes, product and accumulator registers       992      7.98 mW   7.88 mW
lanes, sum registers                           544      1.22 mW   1.31 mW
lanes, multipliers, adders and flags           14,960   8.64 mW   8.72 mW
pixel window                                   2,051    3.26 mW   3.33 mW
tap broadcast                                  342      1.05 mW   1.08 mW
peak stage and divider                         3,301    0.54 mW   0.54 mW
input stage and sequencer                      1,558    1.60 mW   1.62 mW
template store logic                           521      0.42 mW   0.43 mW
register file, bridge, output, resets          1,689    0.21 mW   0.20 mW
buffers and tie cells added by the layout      4,812    1.88 mW   1.78 mW
total                                          31,990   41.68 mW  41.98 mW
============================================== ======== ========= ========

Release 1.3 drew 42.26 mW (R21). The spare cells and version ties draw leakage only; they are among the register file
and the cells added by the layout above.

Spares
------

``make spare-check``: 252 spare cells of 3,767 um2 in twelve groups (24 flops, 12 gates, 24 NAND2, 24 NOR2, 24
inverters, 12 each of AOI21, OAI21, XOR2, MUX2, buffers and delay cells, 12 diodes, 60 tie cells), and 6,554 of the
6,555 control-logic cells within 200 um of a spare flop, the farthest at 202.6 um (``runs/spares.png``).

Not checked in this run: the kit's extra DRC rules (R25).
