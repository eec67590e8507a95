R19: closing run of release 1.2
===============================

Clean checkout of ``0be96c4``, ``make signoff SIGNOFF_FLAGS=--record`` at eight threads: the flow from synthesis to
GDS with the ECO stage, the hand-off views, the whole sign-off run at 7.60 ns with the figures recorded into
``runs/signoff.csv``, and ``make checks``. The whole target took 17.2 minutes, with other work on the machine. The
final DEF is byte for byte that of the working build of the same commit, on which ``make path-groups``,
``make power-groups`` and ``make views-check`` were run.

A first closing run, of ``ba7ed8c``, also gave SIGNOFF PASS (31,252 cells, 41.50 mW, setup +0.277 ns). Its
abstract, compared with that of release 1.1, had two TopMetal1 pieces of ``VDD`` more, at x = 15.42 to 19.42 um
beside both spectrum SRAMs. Their 40 um channel held rows that reached the ``VSS`` strap at x = 28.44 um but no
``VDD`` strap, so the grid generator gave them a strap of their own. At 60 um the rows reach the ``VDD`` strap at
58.44 um, and this run's LEF has the pins, straps and obstructions of releases 1.0 and 1.1, shape for shape
(antenna figures aside). The extra DRC run that had started on the first layout was stopped.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  crossings    7 of 7 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  grid         7 of 7 items passed, 136 s
    PASS  placement    3 of 3 items passed, 141 s
    PASS  antenna      1 of 1 items passed, 153 s
    PASS  bench        15 of 15 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  parasitics   3 of 3 items passed, 213 s
    PASS  electrical   19 of 19 items passed, 214 s
    PASS  slack        36 of 36 items passed, 216 s
    PASS  corners      12 of 12 items passed, 218 s
    PASS  constrained  19 of 19 items passed, 324 s
    PASS  clocks       16 of 16 items passed, 325 s
    PASS  exceptions   3 of 3 items passed, 325 s
    PASS  sdc          23 of 23 items passed, 331 s
    PASS  gatesim      22 of 22 items passed, 336 s
    PASS  macros       11 of 11 items passed, 411 s
    PASS  power        4 of 4 items passed, 471 s
    PASS  routing      6 of 6 items passed, 490 s
    PASS  rtl          7 of 7 items passed, 622 s
    PASS  ir           2 of 2 items passed, 666 s
    PASS  mutants      2 of 2 items passed, 733 s
    PASS  drc          3 of 3 items passed, 886 s
    PASS  lvs          11 of 11 items passed, 888 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS charlock_cpe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The checkout had no lock folder beside it, so ``lock`` had nothing to compare there; the working tree's runs of the
same commit compared the limits and the locked testbench with the lock and passed. The ``rtl`` check compared 362 of
14,188 points by 20,000 random cycles rather than by proof (the lanes' products), as it noted. All seven goals
passed: the period of 7.60 ns, 31,393 placed cells (at most 32,000), 522,359 um2 of cell area (at most 545,000),
41.98 mW on the bench workload at 7.60 ns (at most 42.5), with 5.42 mW of clock power beside them. ``make checks``
passed on the same layout.

========================================= ================== ================== ==================
Figure                                    R15 (release 1.1)  R17 (1.1 RTL)      R19 (release 1.2)
========================================= ================== ================== ==================
``clk`` period                            8.51 ns            7.60 ns            7.60 ns
setup WNS, ``func``, slow                 +0.601 ns          +0.227 ns          +0.339 ns
hold WNS, ``func``, fast                  +0.049 ns          +0.053 ns          +0.045 ns
setup WNS, ``shift``, slow                +5.71 ns                              +6.16 ns
worst lane loop slack, slow               +0.949 ns          +0.618 ns          +0.825 ns
synthesized cells                         26,732             27,028             27,180
placed cells, SRAMs aside                 30,829             31,382             31,393
cell area                                 511,570 um2                           522,359 um2
utilization, floorplan / routed           51.29 / 55.36%                        51.55 / 55.81%
flip-flops                                4,066              4,066              4,126
power, typical, workload                  36.98 mW           40.75 mW           41.98 mW
clock power                               4.82 mW            4.82 mW            5.42 mW
clock tree cells                          1,113              943                1,132
clock tree insertion delay, slow          1.80 ns            1.83 ns            1.87 ns
clock skew, slow                          0.30 ns            0.31 ns            0.29 ns
global routing overflow into detailed     100 to 230 (R14)   91                 22
flops behind a clock gate                 91.6%                                 91.5%
static IR drop, worst rail                0.077%                                0.089%
wire length                               2.52 m                                2.51 m
coverage, lines / branches                99.4 / 98.6%                          99.4 / 98.6%
mutants caught, all / control             26 / 18                               26 / 19
========================================= ================== ================== ==================

Worst path of each group
------------------------

``make path-groups`` on the sign-off's slow extraction of the same layout:

=========================== =========== ==========================================================================
Group                       Slack       Worst path
=========================== =========== ==========================================================================
product register            +0.450 ns   ``u_window.window_q[8][1]`` to ``g_lane[8].u_lane.product_q[27]``
accumulator                 +0.676 ns   ``u_mac_array.product_first_q[8]`` to ``g_lane[8].u_lane.accumulator[33]``
template SRAM read          +0.435 ns   ``u_sram2`` ``A_DOUT[23]`` to ``g_capture[2].capture_q[23]``
template SRAM inputs        +4.230 ns   ``write_data_q[57]`` to ``u_sram1`` ``A_DIN[57]``
spectrum SRAM read          +0.843 ns   ``u_spectrum_1`` ``B_DOUT[0]`` to ``u_window.read_word_q[32]``
spectrum SRAM inputs        +2.730 ns   ``u_input.beat_valid_q`` to ``u_spectrum_0`` ``A_MEN``
input ports                 +0.487 ns   ``rst_n`` to ``u_core_reset_sync.stage2_q`` (reset recovery, 7.0 ns bound)
output ports                +0.786 ns   ``u_input.ready_q`` to ``s_axis_tready``
all                         +0.339 ns   ``u_output.tail_q[1]`` to ``u_sequencer.preload_word_q[6]``
=========================== =========== ==========================================================================

Against R17 the product group gained 0.09 ns and the accumulator group 0.39 ns; neither is led by a copied register
any more. The template SRAM read keeps +0.435 ns with the SRAM clocks 0.3 ns early, the margin that the
specification expects at 7.60 ns. The reset recovery at ``rst_n`` (+0.487 ns), ``s_axis_tready`` (+0.786 ns) and
the spectrum SRAM read (+0.843 ns) lost what the period lost, less the repair.

Accumulator loops
-----------------

``make lane-slack``, setup slack of each lane's accumulator loop at the slow corner, 7.60 ns:

===== ======== ===== ======== ===== ======== ===== ========
Lane  Slack    Lane  Slack    Lane  Slack    Lane  Slack
===== ======== ===== ======== ===== ======== ===== ========
0     +0.893   4     +1.109   8     +0.900   12    +1.078
1     +1.147   5     +1.221   9     +0.969   13    +0.935
2     +0.825   6     +1.123   10    +0.989   14    +1.223
3     +0.933   7     +0.902   11    +1.170   15    +0.982
===== ======== ===== ======== ===== ======== ===== ========

Cells by kind and hold buffers
------------------------------

``make cell-kinds`` on the final DEF:

========================================================= ========
Kind                                                      Cells
========================================================= ========
synthesized, SRAMs included                               27,180
removed by the layout steps                               -787
port buffers                                              203
scan enable tree                                          593
clock tree                                                1,132
setup repair                                              605
hold buffers                                              279
slew, capacitance and fanout repair                       1,499
antenna diodes                                            20
tie cells                                                 675
placed, fill excluded                                     31,399
========================================================= ========

The checks count 31,399 instances with the antenna diodes and tie cells, and sign-off 31,393. Of the 279 hold
buffers, 278 serve SRAM input pins (each buffer is counted for every endpoint behind it), 12 the input stage's beat
registers and the rest the bridge's request and a few scan inputs.

Clock tree
----------

1,132 cells (1,113 in R15), insertion delay 1.87 ns and skew 0.29 ns at the slow corner (1.80 and 0.30 ns), and
5.42 mW of clock power (4.82 mW at 8.51 ns; 5.4 mW at 7.60 ns with R15's tree, scaled by the clock). The leaves stay
``sg13g2_buf_2``; with the skew limit at 0.08 ns instead of 0.12 ns the skew fell by 10 ps here and by 50 ps in the
trials of R18, and the insertion delay did not reach release 1.0's 1.65 ns, which a tree with ``sg13g2_buf_4`` leaves
where the load asks for them did (1.57 ns) for 0.7 mW more (R18).

Power by group
--------------

``make power-groups``, bench workload at 7.60 ns:

============================================== ======== =========
Group                                          Cells    Power
============================================== ======== =========
SRAMs, spectrum                                2        9.56 mW
SRAMs, template                                4        0.16 mW
clock tree and gates                           1,200    5.37 mW
lanes, product and accumulator registers       992      7.88 mW
lanes, sum registers                           544      1.31 mW
lanes, multipliers, adders and flags           15,035   8.72 mW
pixel window                                   2,021    3.33 mW
tap broadcast                                  343      1.08 mW
peak stage and divider                         3,442    0.54 mW
input stage and sequencer                      1,572    1.62 mW
template store logic                           518      0.43 mW
register file, bridge, output, resets          1,635    0.20 mW
buffers and tie cells added by the layout      4,091    1.78 mW
total                                          31,399   41.98 mW
============================================== ======== =========

Not checked in this run: the kit's extra DRC rules (R20), metal fill and density, and a proof that the register
copies equal the registers they replace (assertions and the locked bench stand for it).
