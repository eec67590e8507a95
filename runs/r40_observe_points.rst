R40: observe points at the SRAMs' inputs, and the layout trials that placed them
================================================================================

R35 left the stuck-at test coverage at 97.77% against the bar of 98%, with about 1,700 faults after collapsing on
cells that drive only SRAM inputs: faults that the patterns cannot see, since each SRAM is a black box in capture.
The request allows observe points there. This record gives the estimate that chose them, the design, and six layout
trials, each a whole run of the flow at eight threads from the scan stage (trials 1, 2 and 6) or from placement
(trials 3 to 5), judged by the flow's own figures, the test generator and the global router's overflow. Times are
those of this machine: a layout takes about four minutes, the test generation about four.

Estimate
--------

On R36's final netlist, a script (not kept) added for each SRAM one XOR tree over the nets at its pins and one
observe flip-flop at a chain's end, and the test generator ran on the copy:

============================================================ ========== ======== ======= ============
Nets observed at each SRAM's pins                            XOR gates  Blocked  Test    Fault
============================================================ ========== ======== ======= ============
none (R36)                                                   0          3,727    97.77%  93.98%
data in                                                      330        2,990    98.22%  94.41%
data in, address, memory, write and read enables             509        2,828    98.32%  94.60%
============================================================ ========== ======== ======= ============

The self-test's data and mask pins are driven from two bits each through buffer trees; observing them too would
take another 128 XOR gates an SRAM for some 600 faults, and was not done. The functional inputs were chosen: the
address, data and enables of each port, which is what an observe point must see to check the buffers that the
layout puts on those nets. About 410 cells and 6,200 um2, within the floorplan check's room (about 10,600 um2 at
R36).

Design
------

The observe points are made by the scan stage on the netlist (``flow/observe_points.tcl``), not in the RTL, since
they have no function and no port could tell a change in them apart: written in the RTL, each would be a mutant that
no bench can kill. For each SRAM the nets on its functional input pins, each once and without the constants, feed a
balanced tree of XOR gates, neighbours by pin position paired first, into a scan flip-flop clocked from the ``clk``
port net, its reset held off by a tie cell. A stuck input flips the parity whatever the other inputs hold, so each
input is observed on its own. The scan stitch takes the flip-flops into the chains by location.

Trials
------

===== ========================================================================= ====== ====== ================ =======
Trial Change                                                                    Setup  Hold   Overflow         Test
===== ========================================================================= ====== ====== ================ =======
1     one tree an SRAM on the nets before placement; its cells in the SRAM's    +0.526 +0.127 20 tracks on 17  98.07%
      collar band (``flow/global_place.tcl``)                                                  edges
2     each XOR input moved, after electrical repair, onto the net that drives   +0.574 +0.131 86 on 58         98.11%
      its SRAM pin; constants found through buffers too
3     2, and each XOR placed at the mean x of its inputs                        +0.530 +0.114 24 on 20
4     3, and the move repeated after every later repair                         +0.536 +0.097 23 on 22         98.27%
5     4, and the XOR gates in the first row beside the SRAM's halo              +0.536 +0.088 29 on 26
6     5, and the two template SRAMs that reach under a spectrum SRAM with two   +0.534 +0.121 none             see R41
      trees each, split 60 um short of the spectrum SRAM's east end; each
      flip-flop beside its tree's root
===== ========================================================================= ====== ====== ================ =======

Setup and hold are the flow's own figures after the routed stage's repairs (``5_3_eco_after.rpt``); test coverage is
``make atpg`` on the trial's final netlist.

Trial 1. The gain was half the estimate's (blocked 3,266): the XOR inputs sat on the nets as synthesis left them,
and electrical repair then split each long net behind them, so the buffers between the tap and the pin stayed
unobserved (on ``A_DIN[0]`` of the lower west template SRAM, a ``buf_4`` that drives the pin and a ``buf_1`` on to
the next SRAM). Global routing overflowed in the channel between the lower spectrum SRAM and the template SRAM below
it, at the channel's mouth by the spectrum SRAM's east end, where R30 had found that spot fragile. Fix: move the XOR
inputs onto the pin nets after repair.

Trial 2. The first attempt stopped on a tie net that repair had made shared and fixed: the spectrum SRAMs' port B
data pins are constant, driven from a tie cell through synthesis's buffers, which the scan stage had not traced.
Constants are now found through buffers and inverters. The run then gained little (blocked 3,171) and the overflow
grew to 86 tracks: placement had put each XOR where the nets before repair pulled it, some hundreds of microns along
the band from their pins, and after the move their pin nets crossed the channel. Fix: place each XOR at its inputs.

Trial 3. The overflow fell to 24 tracks, still at the channel's mouth, in the gcell columns of two supply straps whose
via stacks leave 19 to 22 horizontal tracks. Of the 197 nets in those gcells, 175 had a pin in the channel and one
east of it, against 116 in R36: the template SRAM's capture words and write data, the collar, and the tree's own
wires from its east half to its root, which lies west of the mouth.

Trial 4. The clock tree's and the routed stage's repairs buffered the pin nets again after the move (on ``A_DIN[0]``
a ``buf_1`` between the XOR and the pin), so the move now follows each of them (``observe_retap`` in
``flow/setup.tcl``; 50 inputs after the tree, 41 after global routing, 5 in the routed stage). The coverage rose to
98.27%; the overflow stayed.

Trial 5. The XOR gates had stood in the collar band, behind the capture band, 25 to 50 um from their pins, which
repair buffered; they now stand in the first row beside the halo. The run first stopped in the clock tree's balance
step: a gate's clock pin had moved off a tree net, whose buffer was then removed, and a later gate still looked at
that net among its candidates. A removed net now leaves the candidates (``balance_gated_branches`` in
``flow/setup.tcl``), a fault of the flow that this layout was the first to reach. The overflow stayed at 29 tracks.

Trial 6. The tree's wires between its east half and its root were the tracks that the mouth could not take. The two
template SRAMs whose pin edge reaches under a spectrum SRAM now have two trees each, split ``corner_relief`` (60 um)
short of the spectrum SRAM's east end: 44 nets (data in 0 to 31, address and enables) and 32 (data in 32 to 63).
Each flip-flop stands beside its tree's root. Global routing ends with no track over the capacity, and the
equivalence check of the placed netlist with the RTL passes (``make equivalence``, registers free). This is the
layout of R41.

Eight observe flip-flops and 396 XOR gates (412 cells with the tie cells) are the design's observe points:

============================== ====== ===== ==================================================
Flip-flop                      Nets   XOR   Pins
============================== ====== ===== ==================================================
u_spectrum_0.observe_q         50     49    port A address, data, enable; port B address, enable
u_spectrum_1.observe_q         50     49    the same
u_template_store.u_sram0       44     43    data in 0 to 31, address, memory, write and read
.observe_q                                  enables
u_template_store.u_sram0       32     31    data in 32 to 63
.observe_east_q
u_template_store.u_sram1       76     75    data in, address, the three enables
.observe_q
u_template_store.u_sram2       44     43    as u_sram0
.observe_q
u_template_store.u_sram2       32     31    as u_sram0
.observe_east_q
u_template_store.u_sram3       76     75    as u_sram1
.observe_q
============================== ====== ===== ==================================================

The faults that they gained are in R41.

Clock tree repairs tried on trial 6's layout
--------------------------------------------

R41's sign-off of trial 6 found the ``clk`` tree's slew at 0.152 ns on a repeater that the routed stage had put ahead
of the lower west template SRAM's capture gate (the gate's clock pin read 0.129 ns before it), that gate's branch
the latest of the tree, so the flops' spread reached 0.283 ns against the skew bar of 0.25 ns, and ``pclk`` at
0.135 ns at its root buffer's input, 520 um from the pin. Two changes of the routed stage's clock slew round were
tried on trial 6's routed database (the stages before it repeat byte for byte at eight threads), judged by the
routed stage's own extraction, which read R41's figures within 0.01 ns:

===== ================================================================= ============ ==========
Trial Change                                                            Worst slew   Spread
===== ================================================================= ============ ==========
6     none (R41)                                                        0.152 ns     0.285 ns
7     the repeater of the second size, not the largest, and a buffer    0.138 ns     0.354 ns
      of the largest size at a clock port's pin where its root wire
      is over the aim
8     no repeater ahead of a clock gate                                 0.132 ns     0.257 ns
===== ================================================================= ============ ==========

In trial 7 legalization put the smaller repeater 98 um from its place, for want of a free site nearer, and the
routed stage's extraction read ``pclk``'s root wire under its aim of 0.115 ns, so the port buffer did not go in.
Trial 8 kept the spread 0.007 ns over the bar and the slew 0.002 ns over it. Neither met both bars, and both ranked
below the coverage, so trial 6 stands, and the clock tree's row in ``signoff/pending`` names these figures.
