R10: ECO stage on the routed database
=====================================

ECO stage of ``c2d799f``, 6 threads, run on two layouts: the current one, which passed sign-off in R8, and the
layout of R7, rebuilt from ``46f313a`` with that commit's own flow (82 s from synthesis to GDS). The stage ran on a
copy of R7's ``5_2_route.odb`` in a build folder of its own, then finish and the GDS followed. The R7 flow's setup,
constraints and route settings are the same as at ``c2d799f``. Its settings only lack the capture bands, which the
ECO stage does not read.

The stage (``5_3_eco``) sits between detailed routing and finish. It extracts the routed wiring, times setup at the
slow corner and hold at the fast one, and counts slew, capacitance and fanout violators. Where nothing fails it
writes the database on as it is. Otherwise it runs the repair of each check that fails, legalizes only the cells
that the repair added, resized or shifted, removes the wires of every net whose pins changed or moved, and routes
them again incrementally.

Passing layout
--------------

``make final`` at ``c2d799f`` gave::

    eco: setup WNS slow 0.611
    eco: hold WNS fast 0.114
    eco: slew violators 0
    eco: capacitance violators 0
    eco: fanout violators 0
    eco: nothing fails, the routed database is written unchanged

``5_3_eco.def`` is byte for byte the same as ``5_2_route.def``. The ``.odb`` has the same size and differs in
1,982 bytes, as many as a plain read and write of ``5_2_route.odb`` with no step between them. The stage took 4.4 s.

R7 layout
---------

``signoff run --only slack,electrical`` on the rebuilt layout repeated R7's failure::

    FAIL  electrical   13 of 19 items passed, 92 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over;
          worst u_template_store.u_sram2.u_macro/A_DOUT[18] 80.98 fF (at most 64)

The stage's report before the repair found the same pin, though the layout tool's extraction reads the load about
9% lower than sign-off::

    capacitance violators 1
    u_template_store.u_sram2.u_macro/A_DOUT[18]    0.0640    0.0735   -0.0095 (VIOLATED)

Only the capacitance repair was needed. It cut the 650 um read net into a chain of four new buffers (two
``sg13g2_buf_16``, two ``sg13g2_buf_8``) ahead of the buffer that already stood beside the capture flop. The chain
follows the old route around the east end of the lower spectrum SRAM, with one buffer at x = 736 um. On estimated
wires the read path into ``g_capture[2].capture_q[18]`` then missed setup by 1.164 ns, so setup repair ran too
and sized the new buffers up. To place the buffers, the repair shifted five neighbours by one to three sites (the
capture flop of bit 17, a tie cell and three older buffers). All nine cells were legalized with every other cell
locked, and none moved further. 17 nets were routed again, among them the clock leaf of the shifted flop. The
router's first pass left 17 violations, the second none. It bridged one antenna itself, and ``check_antennas``
then found none. The stage took 10.5 s, of which detailed routing took 1.9 s.

The report after the repair::

    setup WNS slow 0.271
    hold WNS fast 0.073
    slew violators 0
    capacitance violators 0
    fanout violators 0

``signoff run --only slack,electrical,routing,antenna,drc`` on the final DEF and GDS of the ECO, with R7's
synthesized netlist, passed every group::

    PASS  antenna      1 of 1 items passed, 67 s
    PASS  electrical   19 of 19 items passed, 127 s
    PASS  slack        36 of 36 items passed, 130 s
    PASS  routing      6 of 6 items passed, 344 s
    PASS  drc          3 of 3 items passed, 658 s

The price is setup slack on that read path: the SRAM read into ``capture_q[18]`` is now the worst setup path at
+0.196 ns, where R7's worst was a lane product at +0.363 ns. The capture bands of R8 remain the better fix, since
they take the long net away rather than drive it harder.

====================================== ============ ==============
Figure                                 R7 layout    after the ECO
====================================== ============ ==============
``A_DOUT[18]`` load, slow, sign-off    80.98 fF     under 47.8 fF
worst SRAM ``A_DOUT`` load, slow       80.98 fF     47.8 fF (bit 21)
electrical items passing               13 of 19     19 of 19
setup WNS, ``func``, slow, sign-off    +0.363 ns    +0.196 ns
setup WNS, slow, stage report          +0.392 ns    +0.271 ns
hold WNS, ``func``, fast, sign-off     +0.051 ns    +0.051 ns
hold WNS, fast, stage report           +0.073 ns    +0.073 ns
slew, capacitance, fanout violators    0, 1, 0      0, 0, 0
cells added, shifted                                4, 5
nets routed again                                   17
router violations, DRC markers                      0, 0
====================================== ============ ==============

What was not done or checked
----------------------------

* Hold repair, the removal of cells and the stage's own antenna repair did not run on either layout, so those parts
  of the script are untried.
* The stage repairs a check only when it fails, so it never buys margin. Because its capacitance reads about 9%
  under sign-off's, a pin just over the limit at sign-off can pass the stage.
* Sign-off ran five groups on the ECO'd layout. LVS, the netlist simulations, equivalence and the other groups were
  not run. The added buffers change no function, but this was not proved on the ECO'd netlist.
* Only the main DRC rules ran; the kit's extra rules and density were left out, as in R8.
