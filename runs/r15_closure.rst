R15: closing run of release 1.1
===============================

Clean checkout of ``c297bf3``, ``make signoff SIGNOFF_FLAGS=--record`` at eight threads: the flow from synthesis to
GDS with the ECO stage, the hand-off views, the whole sign-off run with the figures recorded into
``runs/signoff.csv``, and ``make checks``. The whole target took 21.7 minutes, with other work on the machine. The
final DEF is byte for byte that of the working build of the same commit, on which ``make path-groups`` was run too;
``make power-groups`` and ``make views-check`` ran in the checkout.

A first closing run, of ``79b0724``, also gave SIGNOFF PASS (30,862 cells, 36.71 mW). Its abstract, compared with
that of release 1.0 rebuilt from ``abc71a8``, had 165 of the 207 signal pins at other places along their spans: the
pin placer had followed the new netlist. Release 1.1 must keep the pins of 1.0, so the floorplan now takes the pin
plan written from the 1.0 abstract (``c297bf3``), and the LEF of this run has every pin and strap of 1.0, shape for
shape. The figures below differ from that run's by the layout's own variation.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  bench        15 of 15 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 94 s
    PASS  crossings    7 of 7 items passed, 101 s
    PASS  antenna      1 of 1 items passed, 158 s
    PASS  placement    3 of 3 items passed, 164 s
    PASS  grid         7 of 7 items passed, 219 s
    PASS  electrical   19 of 19 items passed, 316 s
    PASS  parasitics   3 of 3 items passed, 317 s
    PASS  slack        36 of 36 items passed, 320 s
    PASS  corners      12 of 12 items passed, 321 s
    PASS  macros       11 of 11 items passed, 403 s
    PASS  gatesim      22 of 22 items passed, 496 s
    PASS  exceptions   3 of 3 items passed, 603 s
    PASS  routing      6 of 6 items passed, 604 s
    PASS  constrained  19 of 19 items passed, 611 s
    PASS  clocks       16 of 16 items passed, 633 s
    PASS  sdc          23 of 23 items passed, 645 s
    PASS  power        4 of 4 items passed, 776 s
    PASS  rtl          7 of 7 items passed, 862 s
    PASS  ir           2 of 2 items passed, 888 s
    PASS  mutants      2 of 2 items passed, 894 s
    PASS  lvs          11 of 11 items passed, 1107 s
    PASS  drc          3 of 3 items passed, 1118 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS charlock_cpe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The checkout had no lock folder beside it, so ``lock`` had nothing to compare there; the working tree's runs of the
same commit compared the limits and the locked testbench with the lock and passed. The three goals of release 1.1
passed with the rest: 30,829 placed cells (at most 31,000), 511,570 um2 of cell area (at most 530,000) and
36.98 mW (at most 37.0), with 4.82 mW of clock power beside it. The power goal passes by 0.02 mW: from one layout
to the next, the power moved by up to 0.3 mW with no change of cause (R14), so the figure is this layout's alone.

========================================= ================== ==================
Figure                                    R12 (release 1.0)  R15 (release 1.1)
========================================= ================== ==================
setup WNS, ``func``, slow                 +0.841 ns          +0.601 ns
hold WNS, ``func``, fast                  +0.082 ns          +0.049 ns
setup WNS, ``shift``, slow                +5.90 ns           +5.71 ns
worst lane loop slack, slow               +1.057 ns          +0.949 ns
synthesized cells                         29,364             26,732
placed cells, SRAMs aside                 35,455             30,829
cell area                                 571,111 um2        511,570 um2
utilization, floorplan / routed           52.73 / 57.88%     51.29 / 55.36%
flip-flops                                4,347              4,066
power, typical, workload                  39.05 mW           36.98 mW
clock power                               5.54 mW            4.82 mW
clock tree insertion delay, slow          1.65 ns            1.80 ns
clock skew, slow                          0.22 ns            0.30 ns
flops behind a clock gate                 88.8%              91.6%
static IR drop, worst rail                0.069%             0.077%
wire length                               2.43 m             2.52 m
coverage, lines / branches                99.4 / 98.6%       99.4 / 98.6%
mutants caught, all / control             27 / 19            26 / 18
========================================= ================== ==================

What changed since R12 is in R14 and in the specification: the scanning peak stage, the gated template pin
registers, the lanes' flags once a group, the lane grid, shared tie cells, the scan enable tree by place, the hold
margin by endpoint, smaller leaf clock buffers, power recovery and the ECO stage's corner parasitics.

Accumulator loops
-----------------

``make lane-slack`` on this layout with sign-off's slow-corner parasitics, every lane's loop from its accumulator
bits back to them, no exception on any of them:

==== ============================================= ===========
Lane Worst endpoint                                Slack (ns)
==== ============================================= ===========
0    ``u_mac_array.g_lane[0].u_lane.accumulator[30]`` +1.098
1    ``u_mac_array.g_lane[1].u_lane.accumulator[33]`` +1.203
2    ``u_mac_array.g_lane[2].u_lane.accumulator[33]`` +1.360
3    ``u_mac_array.g_lane[3].u_lane.accumulator[33]`` +1.122
4    ``u_mac_array.g_lane[4].u_lane.accumulator[32]`` +1.388
5    ``u_mac_array.g_lane[5].u_lane.accumulator[32]`` +1.144
6    ``u_mac_array.g_lane[6].u_lane.accumulator[30]`` +1.213
7    ``u_mac_array.g_lane[7].u_lane.accumulator[32]`` +1.148
8    ``u_mac_array.g_lane[8].u_lane.accumulator[31]`` +1.266
9    ``u_mac_array.g_lane[9].u_lane.accumulator[33]`` +1.209
10   ``u_mac_array.g_lane[10].u_lane.accumulator[32]`` +1.412
11   ``u_mac_array.g_lane[11].u_lane.accumulator[31]`` +0.949
12   ``u_mac_array.g_lane[12].u_lane.accumulator[30]`` +1.025
13   ``u_mac_array.g_lane[13].u_lane.accumulator[33]`` +1.381
14   ``u_mac_array.g_lane[14].u_lane.accumulator[31]`` +1.068
15   ``u_mac_array.g_lane[15].u_lane.accumulator[31]`` +1.037
==== ============================================= ===========

Worst setup paths by group
--------------------------

``make path-groups`` on the same parasitics:

=========================== =========== ==========================================================================
Group                       Slack (ns)  Worst path
=========================== =========== ==========================================================================
product register            +0.601      ``u_tap_broadcast.tap_q[37]`` to ``g_lane[13].u_lane.product_q[27]``
accumulator loop            +0.647      ``u_mac_array.product_first_q[1]`` to ``g_lane[7].u_lane.accumulator[32]``
template SRAM read          +1.149      ``u_sram1`` ``A_DOUT[62]`` to ``g_capture[1].capture_q[62]``
template SRAM inputs        +5.013      ``memory_enable_q[3]`` to ``u_sram3`` ``A_MEN``
spectrum SRAM read          +1.952      ``u_spectrum_0`` ``B_DOUT[4]`` to ``u_window.read_word_q[4]``
spectrum SRAM inputs        +3.318      ``u_input.beat_valid_q`` to ``u_spectrum_1`` ``A_MEN``
input ports                 +1.500      ``rst_n`` to ``u_core_reset_sync.stage1_q`` (reset recovery)
output ports                +1.741      ``u_input.ready_q`` to ``s_axis_tready``
all                         +0.601      the product register path above
=========================== =========== ==========================================================================

Product register. R12's worst path, a window register's inverter driving 136 fF across the array into lane 7, is
gone: each lane now stands beside its window registers. The worst product path now starts at a tap register copy
and passes the operand recoding that synthesis shares between the four lanes of a group, whose last inverter and
one repair buffer spread the recoded bit over the group's quadrant::

    0.446    2.370 v u_tap_broadcast.tap_q[37]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
    0.252    3.088 ^ u_mac_array._0794_/Y (sg13g2_inv_2)                    fanout 6, 0.072 pF
    0.303    3.590 ^ u_mac_array._1264_/Y (sg13g2_inv_1)                    fanout 6
    0.368    3.958 ^ fanout27549/X (sg13g2_buf_1)
    ...
             1.925  clock network delay at the tap register

What we would change first is the drive of those cells, then a tap register copy for each pair of lanes.

Accumulator loop. The worst loop path starts at the group's first-tap flag, now one register for four lanes, which
reaches 136 multiplexer selects through a ``sg13g2_buf_4`` and an inverter before the 34-bit carry chain. It has
0.65 ns, against 1.04 ns in R12, where each lane had its own flag.

The SRAM read paths and the ports are as in R12: the template SRAM read has 1.15 ns with the capture registers
under their pins, and the spectrum SRAM read 1.95 ns.

Cells beyond synthesis
----------------------

``make cell-kinds`` against R12:

============================================ ======== ========
Kind                                         R12      R15
============================================ ======== ========
synthesized instances, SRAMs included         29,370   26,738
removed by the layout steps                   -1,900   -1,337
port buffers                                     203      203
scan enable tree                                   -      582
clock tree                                       795    1,113
setup repair                                   4,579    1,096
hold buffers                                     624      280
slew, capacitance and fanout repair              444    1,479
antenna diodes                                    10       10
tie cells                                      1,336      671
placed instances, fill excluded               35,461   30,835
============================================ ======== ========

In R12 the scan enable tree and the buffers behind the tie cells were counted as setup repair, since placement
built them. Now the scan enable tree is built by place and the constant pins hang on shared tie cells, and the
repair after placement does the rest of the buffering on the final places, which is why more of it is electrical.
The clock tree has 318 more cells, the price of the smaller leaf buffers.

Hold buffers by the endpoints that they serve (R12's layout rebuilt from ``abc71a8``, byte for byte the same DEF):

=========================================== ======== ========
Endpoint                                    R12      R15
=========================================== ======== ========
SRAM input pins                             169      277
lane sum registers, data and scan input     308      0
template write data, data and scan input    69       0
other flops                                 206      15
hold buffers                                624      280
=========================================== ======== ========

The SRAMs' pins keep the 0.15 ns margin and take nearly all hold buffers; elsewhere the margin is 0.05 ns and the
sum gates hang on their MAC gates' nets.

Power by group
--------------

``make power-groups`` on the sign-off run's power table, the bench's workload at the typical corner:

============================================ ======== ========
Group                                        R12      R15
============================================ ======== ========
SRAMs, spectrum                              8.54     8.54
SRAMs, template                              0.15     0.15
clock tree and gates                         5.50     4.77
lanes, product and accumulator registers     7.36     7.09
lanes, sum registers                         1.11     1.17
lanes, multipliers, adders and flags         7.71     7.50
pixel window                                 2.82     2.96
tap broadcast                                0.65     0.65
peak stage and divider                       0.47     0.46
input stage and sequencer                    1.46     1.43
template store logic                         0.89     0.38
register file, bridge, output, resets        0.18     0.19
buffers and tie cells added by the layout    2.21     1.68
total (mW)                                   39.05    36.98
============================================ ======== ========

The spectrum SRAMs take a write on every cycle at the full input rate and draw 23% of the power; nothing in the
block changes that. The peak stage draws little in either release, since it works for five cycles of each pass and
twelve of each point.

Mutants
-------

26 of 30 and 18 of 20 caught. The survivors, each unchanged by any test that the locked bench could hold:

- 5 and 96 (control), the word-ownership rule of the input stage, which never binds at 16 lanes (design review).
- 9, a clock gate's clock inverted; the register behind it loads half a cycle early, which no cycle-based test sees.
- 16, the synchronous clear of the template SRAM pin registers never asserted; a template write that meets a core
  reset is then always finished, which the interface allows.
- 10, the group's last-tap flag without its reset. During any reset it takes the tap registers' cleared flag at the
  first clock edge, so no run from a reset can see the difference.
- 105 (control), the array-read test of one SRAM's address register stuck at 1, so that register follows every array
  read. A register-file access to that SRAM in a cycle in which the array reads another SRAM would then use the array's
  address. No run of the bench makes such an access while the array reads, so this is a gap of the bench, which is
  locked for this release.

Own checks
----------

``make checks`` on this layout::

    PASS scan shift: 8 chains, 1224 cycles at 40 ns
    PASS reset X check: control outputs known from 3 cycles after a 60 ns reset
    PASS lane slack: 16 lanes, worst 0.949 ns in lane 11
    PASS utilization: floorplan 51.29% (at most 53.5% in the outline fixed for 53%), with scan flops 53.80%, final 55.36%
    PASS SRAM pin cone: 112 flops in the cone of 4 template SRAMs, none with an asynchronous reset in use
    PASS TopMetal2: no shape in charlock_cpe (6 macro instances)
    PASS port-path: each functional output port is one buffer from its flip-flop (78 ports read)
    PASS cell-kinds: 30835 placed instances, +4097 against synthesis
    PASS clock gating: every group of more than 4 held bits is gated or listed, 91.6% of flops behind a clock gate

Not run or not checked here: the kit's extra DRC rules (passed in R16 on the same layout), density rules and fill,
ATPG.
