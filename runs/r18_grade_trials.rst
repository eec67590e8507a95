R18: floorplan, clock tree and register copies for the grade
============================================================

Scratch layouts that decided the flow and RTL changes of release 1.2, each judged at global route (overflow left for
detailed routing) and by ``signoff run --only timing`` and, for the last ones, ``--only power``. The first set ran
on the RTL of ``64ab6d4`` at 7.60 ns, the rest on the RTL of ``b6a639b`` (one tap copy for each pair of lanes, the
first-tap flag once a lane). All ran at four threads, except the run of the flow itself (eight). The placement is
identical at four and eight threads up to the clock tree, and a layout moves by up to 0.3 mW and 0.2 ns of setup
from one setting to the next with no change of cause.

Global routing overflow
-----------------------

R17 left 91 tracks over the adjusted capacity. The congestion report's map put 60 of them in a column of 38 gcells
along the west edge, between the die edge and the lower spectrum SRAM, flush with the core 13 um from the edge. The
nets there were the register file's access address and write data, the APB request synchronizer, the scan chains'
inputs, the scan enable tree and the clock, on their way from the south-west pin corner to the input stage between
the spectrum SRAMs. A channel of 40 um between the west edge and both spectrum SRAMs (``spectrum_west_channel``)
emptied that column. The release uses 60 um, so that the channel's rows reach the first ``VDD`` strap (R19).

The rest sat at the lower spectrum SRAM's north-east corner and the upper one's south-east corner. There the words of
the two west template SRAMs' capture registers (below and above the spectrum SRAMs) rise past the spectrum SRAMs'
east ends to the tap broadcast's SRAM multiplexer and the register file's read-back multiplexer, which placement puts
beside those corners, and each gcell column under a TopMetal1 strap keeps only 7 to 9 of its 16 to 18 vertical
tracks, since the strap's via stacks reach every rail. Keeping the gap between the spectrum SRAMs and the lane grid
for routing (80 um, placed at most 30% full, which the legal placer takes as empty, as in the channels behind the
SRAMs) left a few gcells there.

============================================================ ============ =============
Layout                                                        Overflow     Setup, slow
============================================================ ============ =============
R17: SRAMs flush with the west edge, grid 20 um from them     91           +0.227 ns
west channel of 40 um, grid 40 um from the SRAMs (w1)         68           +0.191 ns
west channel, grid 80 um from the SRAMs (w2)                  73           +0.477 ns
with the register copies and the tree below (r1)              37           +0.206 ns
r1 and the 40 um gap kept for routing (r2)                    40           +0.333 ns
r1 with a Metal2 adjustment of 0.50 instead of 0.55 (r3)      35           +0.284 ns
r1 and an 80 um gap kept for routing (r4)                     20
the same in the flow at eight threads                         20           +0.418 ns
60 um west channel, ``buf_2`` clock leaves (R19)              22           +0.339 ns
============================================================ ============ =============

What is left lies at the east edge of the lane grid at its middle height, where the 544 wires of the lanes' sum
registers enter the peak stage's group multiplexer, and in two gcells at the lower spectrum SRAM's corner. Every
gcell there had free tracks, and detailed routing finished without a violation. A wider gap did not help on its own
(w2), because placement filled it, and a lighter Metal2 adjustment moved little, so neither was kept. Moving the
group multiplexer to the grid's middle, where the four quadrants meet, would end the entry at the east edge, but the
lanes' fences tile the whole grid and leave it no room; this was not tried.

Clock tree
----------

R17's tree, with ``sg13g2_buf_2`` leaves and a skew limit of 0.12 ns, had an insertion delay of 1.83 ns and a skew of
0.31 ns at the slow corner, the 1.1 tree. Trials on R17's placement:

==================================================== ============= ========== ============
Tree                                                 Insertion     Skew       Setup
==================================================== ============= ========== ============
``buf_2`` leaves, skew 0.12 ns (R17)                 1.83 ns       0.31 ns    +0.227 ns
leaves picked by the tree builder, skew 0.12 (c1)    1.67 ns       0.31 ns    +0.207 ns
``buf_4`` to ``buf_16`` only, skew 0.12 (c2)         1.81 ns       0.28 ns    +0.182 ns
``buf_4`` leaves, skew 0.08 (c3)                     1.52 ns       0.27 ns    +0.378 ns
``buf_4`` leaves, skew 0.05 (c4)                     2.07 ns       0.20 ns    +0.277 ns
==================================================== ============= ========== ============

Two more trees were stopped after the tree builder's own report: a ``buf_16`` root with a ``buf_8`` tree (r5) had
1.75 to 1.86 ns there, and buffers at most 250 um apart (r6) 2.88 to 2.98 ns.

A tighter skew limit gave a shorter tree down to 0.08 ns; at 0.05 ns the builder padded every branch to the
slowest. Larger trunk buffers or a shorter distance between buffers made it longer. Then, with the register copies,
on the placement of the flow, the leaves decided the power:

==================================================== ============= ========== ============ ========== ==========
Tree (skew limit)                                    Insertion     Skew       Setup        Power      Clock
==================================================== ============= ========== ============ ========== ==========
``buf_4`` leaves (0.08), flow at eight threads       1.73 ns       0.25 ns    +0.418 ns    42.74 mW   6.20 mW
``buf_2`` or ``buf_4`` leaves by load (0.08) (k3)    1.57 ns       0.29 ns    +0.414 ns    42.44 mW   6.01 mW
``buf_2`` or ``buf_4`` leaves by load (0.10) (k4)    1.77 ns       0.24 ns    +0.059 ns    42.56 mW   6.08 mW
``buf_2`` or ``buf_4`` leaves by load (0.12) (k5)    1.73 ns       0.24 ns    +0.447 ns    42.69 mW   6.27 mW
``buf_2`` leaves (0.10) (k2)                         1.78 ns       0.24 ns    +0.211 ns    41.95 mW   5.45 mW
``buf_2`` leaves (0.08) (k1)                         1.85 ns       0.26 ns    +0.277 ns    41.50 mW   5.34 mW
==================================================== ============= ========== ============ ========== ==========

The only tree that reached release 1.0's 1.65 ns (k3) took 0.7 mW more clock power than ``buf_2`` leaves and left
the power goal of 42.5 mW 0.06 mW, less than the layout's own variation. The grade keeps ``buf_2`` leaves with the
skew limit at 0.08 ns: skew falls from 0.31 to about 0.26 ns, and the insertion delay stays about where R15 had it
(1.80 ns). A shorter tree costs about 0.7 mW of clock power for each 0.2 ns of insertion, which the goal cannot
spare; the figures of the closing run are in R20.

Register copies
---------------

With one tap register for each pair and the first-tap flag in each lane, the accumulator group rose from +0.282
(R17) to +0.487 ns in the flow's layout, and the product register group from +0.356 to +0.418 ns, now led by a
window register's path instead of a tap register's. The synthesized netlist has 96 tap flops and 16 flag flops
(27,180 cells, against 27,028). The copies cost 0.34 mW in the tap broadcast and about 0.2 mW in the lanes (power
groups of r1 against R17).
