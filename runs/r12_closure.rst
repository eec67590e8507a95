R12: closure at the fixed outline
=================================

Clean checkout of ``10998cf``, ``make signoff SIGNOFF_FLAGS=--record`` at eight threads: the flow from synthesis
to GDS with the ECO stage, the hand-off views, the whole sign-off run with the figures recorded into
``runs/signoff.csv``, and ``make checks``. The whole target took 15.5 minutes, 13.6 of them in the sign-off run.
The final DEF and netlist are byte for byte those of the working build of ``6c3ae9e``, on which R11's reference
figures, ``make path-groups`` and ``make checks-bad`` were also run.

::

    PASS  electrical   19 of 19 items passed, 124 s
    PASS  slack        36 of 36 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 197 s
    PASS  clocks       16 of 16 items passed, 238 s
    PASS  power        4 of 4 items passed, 418 s
    PASS  ir           2 of 2 items passed, 594 s
    PASS  mutants      2 of 2 items passed, 651 s
    PASS  lvs          11 of 11 items passed, 799 s
    PASS  drc          3 of 3 items passed, 814 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS charlock_cpe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed, the outline goal among them (2,434,194 um2 against at most 2,434,200). The checkout had no
lock folder beside it, so ``lock`` had nothing to compare there; in the working tree the same layout's run compared
the limits with the lock and passed it. A run of the same layout
just before it failed only ``record``, since setup, power and cell count had moved from R8's recorded values
(+0.557 to +0.841 ns, 41.3 to 39.0 mW, 30,137 to 29,364 cells); ``--record`` took the new values.

What changed since R8
---------------------

- Clock gates on the register file, the APB bridge and the rarely loaded groups of the input stage, sequencer and
  output stage (``88e8232``): 16 more gates, 88.8% of the flops behind a gate against 79.0% before, measured on
  the final netlist by ``make clock-gating``. The template request registers' gates open on ``core_srst`` too, so
  the synchronous clear still acts; ``make sram-cone-check`` still finds no asynchronous reset in the SRAM pin cone,
  and the bench's ``reset_in_transfer`` run passes.
- The outline is a setting of the flow, no longer derived from the synthesized area, and the floorplan check holds
  the die to it.
- Port buffers are inserted before timing-driven placement and the nets from each functional output's flop through
  its port buffer to the pin are kept out of repair. R8 had a setup-repair buffer between the ``s_axis_tready``
  flop and its port buffer, and 38 more outputs behind two cells. ``make port-path`` checks it.
- Each template SRAM's capture registers are placed a byte at a time under their read data pins, and the channels
  behind the spectrum SRAMs end short of that band. The legal placer takes those channels' partial blockage as a
  full one, so in R8 the west SRAMs' capture registers had drifted up to 370 um east of their pins, and one
  intermediate layout broke the 64 fF read pin limit with 127 fF.
- Scan chains start and end on flops of the free tree. With the new gates, a chain head behind a gate became a
  port register of the functional mode 0.54 ns after the mean clock arrival (limit 0.5 ns).
- The clock tree stage removes leaf buffers left driving nothing after the SRAM clock pins move (six).
- The ECO stage ``5_3_eco`` runs between detailed routing and finish (R10). On this layout it found nothing failing
  (setup +0.965 ns, hold +0.100 ns on its own extraction, no slew, capacitance or fanout violator) and wrote the
  database on unchanged.

============================================ ============== ==============
Figure                                       R8             R12
============================================ ============== ==============
setup WNS, ``func``, slow                    +0.557 ns      +0.841 ns
hold WNS, ``func``, fast                     +0.099 ns      +0.082 ns
setup WNS, ``shift``, slow                   +5.93 ns       +5.90 ns
worst lane loop slack, slow                  +0.948 ns      +1.057 ns
synthesized cells                            30,137         29,364
placed cells, SRAMs aside                    35,926         35,455
utilization, floorplan / routed              53.00 / 57.95% 52.73 / 57.88%
power, typical, workload                     41.3 mW        39.0 mW
clock power                                  6.9 mW         5.5 mW
flops behind a clock gate                    79.0%          88.8%
static IR drop, worst rail                   0.069%         0.069%
mutants caught, all / control                28 / 18        27 / 19
============================================ ============== ==============

The power run is the bench's workload, two lines of 128 points with the templates loaded beforehand and no APB
access during the traffic. The new gates cut 2.3 mW, 1.4 mW of it in the clock network: the register file's and
the bridge's registers see no clock edge at all while the lines stream, and the gated groups of the input stage,
sequencer and output stage see one only when they load.

Accumulator loops
-----------------

``make lane-slack`` on this layout with sign-off's slow-corner parasitics, every lane's loop from its accumulator
bits back to them, no exception on any of them:

==== ============================================= ===========
Lane Worst endpoint                                Slack (ns)
==== ============================================= ===========
0    ``g_lane[0].u_lane.accumulator[33]``          +1.439
1    ``g_lane[1].u_lane.accumulator[33]``          +1.481
2    ``g_lane[2].u_lane.accumulator[33]``          +1.764
3    ``g_lane[3].u_lane.accumulator[32]``          +1.467
4    ``g_lane[4].u_lane.accumulator[33]``          +1.364
5    ``g_lane[5].u_lane.accumulator[31]``          +1.532
6    ``g_lane[6].u_lane.accumulator[33]``          +1.395
7    ``g_lane[7].u_lane.accumulator[31]``          +1.373
8    ``g_lane[8].u_lane.accumulator[31]``          +1.360
9    ``g_lane[9].u_lane.accumulator[33]``          +1.376
10   ``g_lane[10].u_lane.accumulator[32]``         +1.283
11   ``g_lane[11].u_lane.accumulator[30]``         +1.476
12   ``g_lane[12].u_lane.accumulator[31]``         +1.132
13   ``g_lane[13].u_lane.accumulator[33]``         +1.161
14   ``g_lane[14].u_lane.accumulator[32]``         +1.314
15   ``g_lane[15].u_lane.accumulator[31]``         +1.057
==== ============================================= ===========

Worst setup paths by group
--------------------------

``make path-groups`` on the same parasitics. The report has every path in full; a few lines of each:

=========================== =========== ==========================================================================
Group                       Slack (ns)  Worst path
=========================== =========== ==========================================================================
product register            +0.841      ``u_window.window_q[7][1]`` to ``g_lane[7].u_lane.product_q[27]``
accumulator loop            +1.039      ``g_lane[13].u_lane.first_q`` to ``g_lane[13].u_lane.accumulator[33]``
template SRAM read          +1.485      ``u_sram3`` ``A_DOUT[24]`` to ``g_capture[3].capture_q[24]``
template SRAM inputs        +4.696      ``write_data_q[18]`` to ``u_sram0`` ``A_DIN[18]``
spectrum SRAM read          +1.732      ``u_spectrum_0`` ``B_DOUT[31]`` to ``u_window.read_word_q[31]``
spectrum SRAM inputs        +2.615      ``u_input.beat_valid_q`` to ``u_spectrum_1`` ``A_MEN``
input ports                 +1.435      ``s_axis_tdata[23]`` to ``u_input.beat_data_q[23]``
output ports                +1.238      ``u_input.ready_q`` to ``s_axis_tready``
=========================== =========== ==========================================================================

Product register. The multiplier's operand leaves the pixel window through a single ``sg13g2_inv_1`` that drives
136 fF across the array at 0.85 ns of slew::

    0.497    2.233 v u_window.window_q[7][1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    0.755    2.988 ^ u_mac_array.g_lane[7].u_lane._1148_/Y (sg13g2_inv_1)      fanout 2, 0.136 pF
    0.537    3.524 v u_mac_array.g_lane[7].u_lane._1149_/Y (sg13g2_inv_1)      fanout 8
    ...
    0.189    8.658 v u_mac_array.g_lane[7].u_lane._1796_/Y (sg13g2_xnor2_1)
             1.535  clock network delay at the product register, against 1.736 at the window register

Repair left it because the path met its 0.3 ns setup margin. What we would change first is that wire: a buffer of
the window's output at the lane, or the inverter sized up, should take a good part of the 1.3 ns of the first two
stages, and placing the window's copy for each lane beside the lane would remove the wire. The 0.2 ns by which the lane's gated clock comes
before the window's is the next item.

Template SRAM read. The SRAM gives its data 6.78 ns after its clock, which arrives at 1.327 ns, 0.27 ns ahead of
the capture register's 1.599 ns (the clock tree stage moves the SRAM clock pins to earlier nets)::

    6.780    8.107 ^ u_template_store.u_sram3.u_macro/A_DOUT[24] (RM_IHPSG13_1P_512x64_c2_bm_bist)
             1.599  clock network delay at the capture register

The capture register now sits under its pin, so the wire is short. The next gain is a larger clock advance for the
template SRAMs (``sram_clock_advance``, 0.3 ns now), which hold at their inputs (+0.10 ns at the fast corner) can
still pay for in part.

Spectrum SRAM read. The same shape: 5.63 ns from the SRAM's clock to ``B_DOUT`` and a wire into the window's read
register. Here the SRAM clock (1.581 ns) arrives no earlier than the capture register's (1.554 ns), because no
earlier tree net passed within reach of the pin, so a dedicated early branch for the two spectrum SRAMs would
come first.

Ports. Inputs go through one port buffer (``sg13g2_buf_1``, 0.11 ns) to their flop, with 1.44 ns to spare after
the 5.53 ns budget. ``s_axis_tready`` leaves through an ``sg13g2_buf_1`` port buffer that takes 0.55 ns into the
10 fF load and its wire; the flow may resize it, and a stronger port buffer is the first change if the budget ever
tightened.

Cells beyond synthesis
----------------------

``make cell-kinds`` counts each placed instance of the final DEF against the synthesized netlist, by the step that
added it (instance names: port buffers ``input``/``output``, the tree's ``clkbuf_`` and SRAM clock buffers, setup
repair's ``rebuffer``/``split``/``remap``, ``hold``, electrical repair's ``fanout``/``load_slew``/``max_cap``/``wire``,
``ANTENNA_``, and tie cells added beside their loads):

::

    synthesized instances, SRAMs included      29370
      removed by the layout steps              -1900
      kept (some resized or swapped for scan)   27470
    added: port buffers                          203
    added: clock tree                            795
    added: setup repair                         4579
    added: hold buffers                          624
    added: slew, capacitance and fanout repair     444
    added: antenna diodes                         10
    added: tie cells                            1336
    placed instances, fill excluded            35461
    fill cells                                245359

Synthesis leaves buffers and inverters in its netlist. Repair takes most of them out and buffers again by
placement, which is why 1,900 synthesized instances are removed and 4,579 setup repair cells added. Tie cells are
added beside their loads: the SRAMs' tied test, mask and delay pins, the tied test inputs and the scan flops' reset
pins where a flop has no reset. So the 35,461 placed instances (35,455 cells and the six SRAMs) are 27,470 of the
29,370 synthesized ones and 7,991 added by the layout, 6,091 more than synthesis in all, against the plan's about
31,000 cells. The clock tree takes 795 of them and hold repair 624.

Hold
----

The repair margin of 0.15 ns put in 624 hold buffers. One run with 0.05 ns (R11) closed hold at the fast corner after
extraction at +0.035 ns with 110. The paths show why: 307 of the endpoints behind a hold buffer at 0.15 ns are the
lanes' result registers ``sum_q``, loaded by a plain wire from the accumulator behind another clock gate, whose
hold slack lies between 0.05 and 0.15 ns; and the SRAM data and address pins are the worst hold endpoints at
either margin (+0.082 ns here, +0.035 ns at 0.05 ns). The flow keeps 0.15 ns.

Own checks
----------

``make checks`` on this layout::

    PASS scan shift: 8 chains, 1300 cycles at 40 ns
    PASS reset X check: control outputs known from 3 cycles after a 60 ns reset
    PASS lane slack: 16 lanes, worst 1.057 ns in lane 15
    PASS utilization: floorplan 52.73% (target 53% within 0.5 point), with scan flops 55.41%, final 57.88%
    PASS SRAM pin cone: 112 flops in the cone of 4 template SRAMs, none with an asynchronous reset in use
    PASS TopMetal2: no shape in charlock_cpe (6 macro instances)
    PASS port-path: each functional output port is one buffer from its flip-flop (78 ports read)
    PASS cell-kinds: 35461 placed instances, +6091 against synthesis
    PASS clock gating: every group of more than 4 held bits is gated or listed, 88.8% of flops behind a clock gate

``make checks-bad`` and ``make views-check-bad`` failed each check on its damaged input as they should (run on the
identical working build). ``make path-groups`` is a report and has no bad input.

Not run or not checked: the kit's extra DRC rules (run in R13 on the same layout), density rules and fill, ATPG.
