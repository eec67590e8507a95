R30: layout trials of release 1.6
=================================

Each trial ran the flow from a scratch copy of the sources at eight threads or fewer, from the stage its change
touched (a trial that changed only the clock tree started from the placed database, one that changed only the routed
stage from the routed one), and was judged on the flow's own extraction: ``scripts/clock_tree.tcl`` (skew over the
flops, largest insertion and worst slew at the slow corner), ``tools/grt_overflow.py`` on the global route,
``scripts/cell_kinds.py`` and the final report's worst slacks. Those of the slew that the trials up to 34 read came
from the layout tool's own extraction, which read clock slews 9 to 20% short of sign-off's (trial 32, below); from
trial 35 on the flow extracts as sign-off does. The folded RTL of ``5681b51`` was the input to every trial, with the
same synthesis (27,700 cells).

The bars: setup +0.45 ns and hold +0.080 ns at sign-off, no track over the adjusted capacity, clock slew 130 ps at
every pin and corner, skew 0.25 ns and insertion 1.87 ns at the slow corner, every lane at R19 less 0.10 ns, and
32,500 placed cells. The first column is the trial; setup and hold are the flow's worst slack at the end of the
routed stage, slew is the worst clock pin.

===== ================================================================== ======= ====== ====== ====== ===== ======== ======
Trial Change                                                             Setup   Hold   Skew   Insert Slew  Overflow Cells
===== ================================================================== ======= ====== ====== ====== ===== ======== ======
base  release 1.4's flow on the folded RTL                               +0.484  +0.104 0.295  1.937  0.168 --       --
1     tree builder: root ``buf_16``, 250 um between tree cells, cap       -0.416  +0.096 0.191  3.118  0.182 4        32,405
      derate 0.5
2     1 with weak tree buffers one size up (aim 0.105 ns)                 -0.404  +0.077 0.202  3.064  0.161 2        32,397
3     2 with 150 um and derate 0.4                                        -1.468  +0.083 0.377  4.271  0.172 3        33,383
4     root ``buf_16`` only, weak buffers up, a buffer at each weak gate's  +0.433  +0.094 0.273  1.841  0.129 4        32,350
      output (first tree within 130 ps)
8     4 with each lane's loop repaired to 1.15 ns                          +0.407  +0.096 0.274  1.827  0.135 9        32,638
10    gates' buffers moved beside them, ``buf_8`` at most, second stage    +0.345  +0.107 0.292  1.831  0.125 6        32,310
11    10 with gated branches balanced on the placement estimate           +0.433  +0.097 0.200  1.730  0.122 5        32,420
12    11 with routability-driven placement                                +0.423  +0.095 0.229  1.707  0.128 3        32,783
13    11 with a setup margin of 0.55 ns                                   +0.470  +0.091 0.208  1.745  0.124 7        32,489
14    13 with the SRAM edges on the gcell grid and two-cut strap vias      +0.574  +0.111 0.372  1.832  0.210 5        32,251
15    13's placement, global routing without slack weighting              +0.462  +0.093 0.209  1.758  0.123 3        32,552
17    14 with 15's routing and the balance's reach                         +0.559  +0.090 0.319  1.792  0.120 3        32,494
18    17 with the peak stage padded                                        +0.440  +0.104 0.297  1.817  0.118 1        32,725
19    18 with the balance's window 0.08 ns                                 +0.433  +0.092 0.311  1.833  0.119 2        32,521
20    19 with the spectrum SRAMs 7.2 um further west                       +0.555  +0.089 0.248  1.759  0.129 1        32,591
21    19's placement, cells by an overflowed gcell padded                  +0.432  +0.091 0.309  1.835  0.118 6        32,509
24    19 without the corner bands, balance also on the extracted wiring    +0.076  +0.106 0.221  1.768  0.127 1        32,570
28    24 without delays ahead of port registers, SRAM clocks 0.4 ns early  +0.565  +0.117 0.226  1.767  0.129 1        32,582
29    28 with the corner bands                                             +0.423  +0.112 0.279  1.835  0.117 0        33,012
31    28 with setup margin 0.50, the branch moved to the best net          +0.618  +0.105 0.189  1.737  0.127 3        32,649
32    31 with each lane held to R19 less 0.05 ns                           +0.587  +0.107 0.211  1.750  0.127 0        32,418
33    32 with the corner bands                                             +0.426  +0.115 0.281  1.828  0.115 1        32,874
39    32 with repeaters on long wires of the largest buffer at the tree    +0.609  +0.108 0.218  1.834  0.123 4        32,512
      stage
40    32's route, the routed stage on sign-off's extraction with clock     +0.634  +0.092 0.199  1.810  0.124 0        32,429
      slews repaired there (the closing configuration)
41    40 with the spare flops first in their groups                        +0.527  +0.090 0.196  1.811  0.125 4        32,426
45    40 with the spare reach repair of the routed stage                   +0.635  +0.092 0.199  1.810  0.124 0        32,429
===== ================================================================== ======= ====== ====== ====== ===== ======== ======

Trials 5 to 7, 16, 22, 23, 25 to 27, 30, 34 to 38 and 42 to 44 were variants that did not carry forward: the tree
builder's own balance repair (``repair_clock_tree``) on the routed layout put the insertion at 2.3 ns and slews at
0.32 ns (25); moving late leaves up one at a time on timing that each move changed made the spread worse (22); a
delay ahead of an early leaf of input registers took hold buffers and cost the input path its setup (24 and 27, +0.07
ns); splitting a trunk net of the largest buffer delayed a whole subtree (35, insertion 2.05 ns); repeaters on trunk
nets at the tree stage did the same (37, 2.24 ns); the legalizer took spare flops moved by a few microns back to their
own sites (42 to 44).

Causes found and fixes kept:

- Slew. The tree builder's leaves of ``sg13g2_buf_2`` with eight loads read 0.12 to 0.15 ns at the slow corner on the
  extraction: the flow sizes each weak buffer up. The clock gates (size 1) drove the long wire to their first buffer:
  that buffer moves beside its gate. A long wire of the largest buffer to a lone gate in the south-west corner read
  0.139 ns at sign-off while the layout tool's extraction read 0.115: the routed stage extracts as sign-off does
  (546 ohms there where sign-off has 1,035) and repairs on that.
- Skew. The fixes above moved branches off the builder's balance (0.27 to 0.32 ns): gated branches move to a tree net
  that brings them within 0.08 ns of the median, early ones take a delay, on the placement estimate and again on the
  extracted wiring.
- Lanes. The first-tap flag launched after the gated accumulators captured (R24): with the balance they arrive within
  0.1 ns; the lanes' bar goes into repair as extra uncertainty on the accumulators.
- Overflow. One or two tracks over at the control region's corner above the lower spectrum SRAM, where its nets leave
  eastwards, in nearly every trial: the SRAM edge on the gcell grid (capacity 15 to 18 tracks), narrower strap vias,
  routing without slack weighting and the peak stage padded took it from 7 and 9 tracks to 0 or 1; which of 0 and 1
  a layout lands on moved with small changes elsewhere (trials 40 and 41 differ only in where the spare flops stand).
- Setup. Template SRAM reads into the capture registers limited setup at +0.42 ns (19, 29): the SRAMs' clock pins move
  0.4 ns ahead; repair aims at 0.50 ns and the routed stage repairs below +0.47 ns.

Trial 4 is the first whose tree met 130 ps at the slow corner (on the layout tool's extraction, then the flow's own);
its 32,350 placed cells are release 1.6's planned size in the specification, within the goal of 32,500.

Trial 32's routed database, through the routed stage of trial 40 and the spare repair of trial 45, is the closing
layout; R31 rebuilt it from the sources and signed it off.
