R23: layouts of release 1.4
===========================

Release 1.3's change folded into the sources and laid out anew at 7.60 ns, then the floorplan, clock and repair
changes of release 1.4, each judged on a whole flow to GDS (about a minute at eight threads) with the flow's own
extraction, and three of them by the whole sign-off run. The flow gives the same DEF at any thread count we tried,
and the same DEF again from synthesis (the closing layout's MD5 matched its trial's).

Fold
----

The 1.3 RTL with its patches applied synthesizes to 27,319 cells, the figure of release 1.3's patched synthesis. The
1.4 RTL gives 27,651 cells. By unit against release 1.3's synthesis:

================== ======= =======
Unit               1.3     1.4
================== ======= =======
``g_spare``        -       252
``u_regs``         909     928
``u_line_stats``   139     130
``u_mac_array``    16,775  16,877
``u_peak``         3,503   3,520
(top)              274     215
other units        4,719   4,729
total              27,319  27,651
================== ======= =======

``u_regs`` gains the sixteen version ties, ``u_line_stats`` loses the handshake logic in front of its running counts
and gains the four handshake flops and the count gate. The lanes and the top move by the synthesis's own choices.

The 1.3 RTL on release 1.2's flow (``base``) placed 31,414 cells and left global routing 21 tracks over the adjusted
capacity on 16 gcell edges, in the two places that release 1.2 had them (22 tracks, R19): the middle of the lane
grid's east edge and the inner corners of the spectrum SRAMs (``runs/congestion_r19.png``, release 1.2's layout
rebuilt from ``9afdb6a``).

Routing
-------

=========================================================== ======= ========= =============== =========== =========
Layout                                                      Cells   Setup     Overflow        Power       Note
=========================================================== ======= ========= =============== =========== =========
``base``: 1.3 RTL, flow of release 1.2                      31,414  +0.066    21 on 16 edges
group multiplexer in a 40 um gap between the middle columns 31,870  +0.145    31 on 21
the same, capture multiplexers fenced by the template gap,  31,975  +0.202    0               42.58 mW    sign-off
gap 100 um, density 0.60 (t11)
multiplexer in one strip along the east edge, fences kept   32,031  +0.220    18 on 18
strip, no capture fences, gap 80 um                         31,825  +0.369    7 on 7
one strip for each grid row (t16)                           31,870  +0.382    6 on 6
the same, gap 120 um, SRAM edges on a gcell boundary (t19)  31,823  +0.526    1 on 1          41.75 mW    sign-off
the same, ready budget, spares placed after the tree (t27)  31,892  +0.418    2 on 2
=========================================================== ======= ========= =============== =========== =========

Setup is the flow's closing figure on its own extraction, overflow the tracks over the adjusted capacity that global
routing leaves to detailed routing (``make overflow``).

The group multiplexer's first gates each read one lane of two quadrants, and the placer put them beside the
comparators at the middle of the grid's east edge, where all 544 sum wires met. In a gap between the grid's middle
columns, where the quadrants meet, they cleared that edge, but the 400 um from there to the comparators at the east
end cost about 500 cells of setup repair, 180 mm of wire and the power goal (42.58 mW against 42.5, with the capture
fences). A strip along the east edge kept the comparators close, but the placer still gathered the gates at its
middle. Each gate reads two lanes of the same grid row, so a strip segment for each row holds its gates at that
row's height, which cleared the edge without cost. A strip of 12 um, which makes the gates fill their rows' height,
gave 32,090 to 32,140 cells, over the goal, and was not kept.

At the lower spectrum SRAM's inner corner, the gcell column beside the SRAM had 9 vertical tracks where its neighbours
had 18, because the SRAM's east edge covered 3 um of it. The SRAMs' east edges now end 0.37 um short of a gcell
boundary, and the gap to the lane grid is 120 um, where the register file's template write data and the south row's
capture words pass. The capture multiplexers fenced between their row's capture bands and the grid also cleared the
corner, but their outputs then ran to the register file at the west end, for about 200 cells of repair. Putting the
lower SRAM's pin edge on a gcell boundary, moving it 5 um north or 1.6 um south, left 3 to 4 tracks, and was not kept.

The remaining one or two tracks move between the strip's middle and the corner from one layout to the next, and
every change of this release's flow moved them. One of the two that stay in the closing layout is in the strip where
a VDD strap's via column crosses it, which leaves that gcell 9 of its 19 tracks. A strip that leaves out the strap's
column, on the closing flow after R24, cleared the overflow, but its tree spread the flops over 0.275 ns with 2.071 ns
of insertion, and was not kept. The closing layout's figure is in R24.

Port margin of ``m_axis_tready``
--------------------------------

With the statistics on the registered handshake, the views of t11 and t19 left 0.583 and 0.689 ns beyond the port's
share, against 0.846 ns in release 1.2. The worst path went from the port to ``line_sync``'s register, which stands
by its pin on the south edge, 765 um from the output stage, through a ``sg13g2_nor2b_1`` driving 0.146 pF with a
1.87 ns slew. Global routing's estimate gave that path 1.33 ns of slack where the extraction gave 0.68 ns, so repair
never saw it. The flow now repairs the port's paths against a budget 0.85 ns tighter than the written one, in the
closing repair on the extracted wiring too, and that path then kept 1.47 ns of slack on the flow's extraction (t25).

Spare groups
------------

Placed once after the timing-driven global placement, the groups' centres left every control cell within 179 um,
but on the final layout one cell lay 262 um from the nearest spare flop (t25) and another 385 um (t19 variant): the
tree builder moves clock gates to the middle of their registers, and the repair after the tree moved an inverter of
the peak stage by 650 um. A clock gate now counts at the middle of its registers, and the clock tree stage places the
groups again after its repairs and hangs each spare gate on the nearest leaf with room. The farthest control cell then
lay 202.6 um from a spare flop (t27).

Clock tree
----------

On the flow's extraction the trees of these layouts spread the flops' clock arrival over 0.26 to 0.32 ns at the slow
corner, with the largest insertion delay at 1.77 to 1.96 ns. The earliest flops are always a lane's sum registers,
whose gate hangs on the MAC gate's own tree net since release 1.0, so that they capture the accumulator over a plain
wire with hold to spare. The latest are the widest gated branches (a lane's MAC gate with 62 flops behind it, the tap
gate, a template capture gate). Splitting each lane's MAC gate in two, so that each drives at most five leaves, gave
0.22 ns of spread, but 2.10 ns of insertion and 1,100 more cells of repair, on the layout with the multiplexer in the
middle, and was not kept. The later trials, on the closing floorplan:

=============================================================== ========= =========== =========== ==========
Tree                                                            Spread    Insertion   Overflow    Cells
=============================================================== ========= =========== =========== ==========
sum gates on the MAC gates' nets (t27)                          0.282 ns  1.786 ns    2           31,892
a ``sg13g2_buf_1`` ahead of every sum gate (t32, kept)          0.229 ns  1.819 ns    2           31,990
the same, row strips 20 um wide (t34)                           0.264 ns  1.944 ns    0           31,952
the buffer only where a lane's lead exceeds 0.15 ns             0.255 ns  1.900 ns    1           31,933
the same at 0.10 ns                                             0.189 ns  1.899 ns    1           31,896
sum gates left where the tree builder put them, strips 20 um    0.231 ns  1.931 ns    0           31,990
one tap gate for each lane group as well                        0.213 ns  1.998 ns    5           31,931
the tree builder's slew aim at 110 ps                           0.232 ns  1.941 ns    0           32,269
=============================================================== ========= =========== =========== ==========

With a buffer in every lane the sum registers overshot in some lanes and became the latest flops (1.944 ns). Where
the sum registers no longer set the spread, the latest branch sets the insertion delay: the tap gate's 96 flops, and
once that gate was split, the window's gate. The slew aim added 350 cells to the tree and still left 198 ps at a
third-level buffer's input. Only the second row met the skew, the insertion delay and the cell goal together; the
narrower strips cleared the overflow in layouts that missed the clock tree's figures, and no layout met all three.

The worst slew on the tree was 0.155 to 0.194 ns at the slow corner, 0.108 ns at the
typical corner and 0.071 ns at the fast one (t19), at the inputs of the tree's upper buffers and of leaves below the
lanes' gates.

Sign-off findings
-----------------

The whole sign-off run on t11, t19 and a layout of the same flow before the closing changes found three things that
the flow had not:

- Antennas: ``net29546`` and ``net29547`` on Metal2 into ``u_template_store.u_sram2.u_macro`` ``A_ADDR[2]`` and
  ``A_ADDR[3]``, ratios 321.12 and 228.26 against 200. The router's own check credits the driving buffer, which
  only Metal3 joins, and read 64 against a bar of 28,272. The flow now checks the routed DEF by sign-off's rule in the
  open timer (``flow/antenna_check.tcl``), and the closing repair puts a diode beside each such pin; the next layout
  had one such pin, and the diode cleared it.
- Hold: +0.035 ns at the fast corner, at ``u_input.beat_user_q`` from ``s_axis_tuser``, then ``s_axis_tvalid``
  (+0.037) and ``apb_paddr[11]`` (+0.046), where the flow's own extraction read +0.051. The closing repair now takes
  the inputs' earliest arrival 0.07 ns sooner; it added 19 hold buffers at the input registers (t31).
- Power: 42.58 mW on t11 against the goal of 42.5 mW, from the multiplexer in the middle; 41.75 mW on t19.

Not checked here
----------------

The kit's extra DRC rules and the release run are in R25. The trials' congestion reports were read by their gcell
coordinates and nets only; the layer of each over-capacity edge was not reported.
