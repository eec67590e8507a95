R2: first placement and the SRAM views
======================================

Commits ``0a284db`` and ``816f3f8``. Slow corner, 5% derates, 255 ps uncertainty, wire estimate from placement,
ideal clocks.

The first placement missed setup by 0.115 ns, and about 260 SRAM read data pins carried repair buffers. The
platform's copy of the 512x64 SRAM Liberty limits ``DOUT`` to 6.4e-14 pF, a thousand times below the kit's own
0.064 pF, so repair buffered every read pin and put a buffer delay into each read path. With the kit's SRAM
views, which are also the ones that sign-off corrects to, the buffers disappeared.

================================ ============= =============
Figure                           platform view kit view
================================ ============= =============
setup WNS, ``clk``, slow         -0.115 ns     +0.264 ns
setup TNS                        below 0       0
hold WNS, fast (before tree)     not read      -0.705 ns
utilization, floorplan / placed  53.0% / 57%   53.0% / 57.0%
================================ ============= =============

The worst paths after the change were lane 0's accumulator bits. Hold at the fast corner was still open into the
SRAM ``DIN`` pins before the clock tree, which the clock-tree stage repairs (R5).

The planned Metal5 horizontal straps over the standard cells could not be built: the power-grid generator stopped
with PDN-0179 beside the spectrum SRAMs. Metal5 runs in the same direction as the Metal1 rails, so its straps cannot
tap the rails, and the generator then found bands of rails without a via stack to TopMetal1 (PDN-0178). Tries at
two pitches (50.4 um, and 52.92 um with the straps between rails) failed alike. The grid now takes the Metal1 rails
straight to vertical TopMetal1 straps, and Metal5 straps run only over the six SRAMs, where they cross the
macros' Metal4 supply pins. The static drop is judged by sign-off (R7).
