R14: area and power recovery
============================

Release 1.0 placed 35,455 cells with 571,111 um2 of cell area and drew 39.0 mW (R12). Release 1.1 aims at 31,000
cells, 530,000 um2 and 37.0 mW with the same function, clock, outline and pins. This record covers the layouts and
partial sign-off runs that decided each change, between ``509578e`` and ``79b0724``. The experiments ran on scratch
copies of the flow at four threads, from the netlist of ``509578e``, and were judged by ``make cell-kinds`` on the
routed DEF and by ``signoff run --only power`` (with placement, slack, electrical and clocks where the layout was a
candidate). Figures at four threads differ from the flow's eight by a few tens of cells, so each change is compared
within one thread count.

Where the cells were
--------------------

R12's 6,091 cells beyond synthesis were 4,579 named by setup repair, 1,336 tie cells, 795 in the clock tree, 624
hold buffers, 444 of electrical repair and 203 port buffers, less 1,900 synthesized buffers and inverters that the
layout removed. Following each added buffer back through buffers and inverters to the cell that drives the chain
showed that most of the "setup repair" buffers were not for timing:

======================================================= =========
Root of the buffer chain (R12 placement)                Buffers
======================================================= =========
``scan_en`` port                                        760
tie cell (the tied reset pins of flops without a reset) 701
template store registers                                612
logic inside the lanes                                  574
window registers                                        476
peak stage                                              318
======================================================= =========

The Liberty's fanout limit of 8 sets a floor for the first two: about 640 buffers for the 4,400 scan enable pins,
and about 480 tie cells for the 3,870 tied reset pins if each pin group gets a tie cell of its own. Timing-driven
placement built these trees in its two repair passes, at overflows of 0.3 and 0.18, before the cells had their
places.

Changes and what each saved
---------------------------

Each row is one layout against the one before it. The first five ran at four threads on the netlist of
``509578e``, the others at eight on the RTL of their commit. A layout moves by up to about 200 cells and 0.3 mW
from one netlist or setting to the next with no change of cause, so only the larger steps are read as savings.

======================================================== ================ ================ ===================
Change (scratch run)                                     Cells, before    Cells, after     Power, mW
======================================================== ================ ================ ===================
tie cells shared, 8 pins within 30 um (v0)               35,455 (R12)     34,081           
hold margin 0.05 ns, 0.15 ns at the SRAMs, sum gates     34,081           33,942           38.52
hung on the MAC gates' nets (h2)
leaf clock buffers ``sg13g2_buf_2`` (c1)                 33,942           34,055           38.52 -> 37.47
power recovery at the clock tree and global route (r2)   34,055           34,237           37.47 -> 37.37
lane grid with fences removed before repair, no          34,237           33,954           37.37 -> 37.43
buffering in placement (q7)
tie cells replace the buffers behind them, scan enable   33,954           33,525           
tree by place (flow at eight threads)
peak stage scanning four lanes a cycle (eight threads)   33,525           30,869           37.66
template write data and address registers gated          30,869           30,652           37.66 -> 37.17
lanes' flags once a group                                30,652           30,686           37.17 -> 36.51
======================================================== ================ ================ ===================

Hold. Run R11 had shown that 307 of the 624 hold buffers served the lanes' sum registers, and that a margin of
0.05 ns closed hold after extraction (+0.035 ns) with the SRAM pins as the worst endpoints. Hanging each lane's sum
gate on its MAC gate's tree net alone (h1, margin still 0.15 ns) cut the buffers on ``sum_q`` from 169 to 19 in the
scratch layout, since the sum gate's smaller subtree then clocks the sum registers before the accumulator. The flow
now repairs hold to 0.05 ns, and to 0.15 ns at the SRAMs by extra hold uncertainty on their clock pins during
repair: 272 hold buffers against 583 in v0.

Clock tree. The leaves of the tree drove 3.6 of the 5.5 mW of clock power in R12, 442 of them ``sg13g2_buf_4`` and
136 ``sg13g2_buf_8`` for clusters of at most eight registers. Leaf buffers of ``sg13g2_buf_2`` cut the clock power
from 5.12 to 4.47 mW for 113 more cells and 0.2 ns more insertion delay.

Power recovery. ``repair_timing -recover_power`` after the last repair of a stage left 0.14 ns of setup at global
routing (r1). Placed between the clock tree stage's two repair rounds and ahead of the global routing stage's
repair, it sizes cells down and the repair that follows restores the margins (r2: setup +0.44 ns at global route).

Lanes. Regions that keep their fences through repair failed in every form tried: two rows of lane fences at 50%
and 40% density (L5, L4: global route overflow of 1,475, up to 9,227 setup repair cells), group fences in a row
(g1: 35,213 cells, 41.2 mW) and the 4 x 4 grid (q6: 36,193 cells, 40.1 mW, hold -0.69 ns). A fence keeps every
cell but its own out, so the buffers of the lanes' own nets and their clock trees were legalized outside and long
wires followed. With the fences removed after timing-driven placement (q7), the grid keeps each lane and its window
registers within one fence's square and the buffers go where they are needed: 283 fewer cells than r2 at the same
power. Letting placement and repair weigh power on random inputs (p1) raised the power to 39.2 mW
against 38.5 mW and was dropped.

Synthesis and repair. With placement's own repair passes left out and the synthesized buffers removed before
placement (v5), electrical repair put in 3,912 buffers where v0 had 4,741 named by setup repair and 396 by
electrical repair, but held more hold buffers; the net change was within 250 cells either way. The flow keeps the
synthesized netlist as it is and leaves all buffering to repair on the final places, which is what q7 does.

Peak stage. The new stage (see the specification, Peak stage) synthesizes to 3,442 cells against 6,096, and the
whole design to 26,738 against 29,364.

Registers clocked without need. The power table of the sign-off run, with the flops' clock and output toggle
rates from its activity file, showed two groups that take every clock edge and change rarely: the template SRAMs'
write data and address registers (100 flops, 0.53 mW, loaded from the register file in every cycle) and the lanes'
four pipeline flags, 64 flops that repeat in each lane of a group what the group's tap registers already hold
(0.36 mW). Both changes are in the RTL and the specification.

ECO timing. On the layout of the new peak stage the ECO stage read setup +0.40 ns on its own extraction where
sign-off read -0.11 ns, on a path of long wires in the peak stage. The stage timed both corners on the nominal
extraction, while sign-off scales the slow corner's capacitance by 1.12. It now scales the extraction per corner as
the hand-off views do, and repaired the -0.27 ns that it then saw with two cells.

What failed or was left
-----------------------

- Sign-off's RTL comparison and the mutant prover stopped on the gated address registers written as one unpacked
  array, which its reader takes for a memory with four write clocks. Each register now lives in its SRAM's generate
  block (``79b0724``).
- The lane grid raised global route overflow from about 30 to about 100 to 230 before detailed routing, which
  routed with no violation.
- The clock tree's insertion delay rose from 1.65 to 1.84 ns and its skew from 0.22 to 0.29 ns with the smaller
  leaf buffers; the chip balances to the insertion delay (see the integration notes).
- Not tried: a buffer tree of the window's outputs placed by query, since with the lanes beside their window
  registers the window's outputs needed no buffers beyond the multipliers' own inverters.
