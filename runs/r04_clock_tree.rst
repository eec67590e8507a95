R4: clock trees and the SRAM read paths
=======================================

RTL of ``05b3c9b`` to ``afc9fc3``, flow of ``d14b31d``, 8 threads. Setup at the slow corner and hold at the fast
corner, both corners loaded during repair.

The first trees (clusters of eight, a skew bound of 0.12 ns) met setup by 0.42 ns after repair, but left four
slew misses at a template SRAM's ``A_DIN`` pins, where hold buffers drove long wires. Repairing slew after hold
then put slow buffers on those pins and cost setup 0.62 ns at the template capture registers: the SRAM clock
arrived 0.12 ns after its capture flops, and its 6.86 ns read path had no room for that. We now move each SRAM
clock pin to a net of the same ungated tree that arrives at least 0.3 ns earlier and passes within 150 um, with a
``buf_8`` beside the macro, and repair setup and hold once more after the slew repair. Moving pins by tree depth
was tried first and dropped, since depth did not follow arrival and one try crossed onto a gated clock.

========================================= ========= ========= ========= =========
Try                                       setup WNS hold WNS  SRAM clk  SRAM slew
========================================= ========= ========= ========= =========
plain tree, repair                        +0.42     +0.10     late      ok
plus slew repair after hold               -0.62     +0.10     late      ok
SRAM pins two levels up                   +0.69     +0.10     early     0.48 ns
SRAM pins by depth                        +0.36     +0.10     mixed     0.34 ns
SRAM pins by arrival, ``buf_8`` at macro  +1.06     +0.10     0.2-0.6   37-56 ps
========================================= ========= ========= ========= =========

On the routed and extracted layout the first sign-off of timing read hold of only +0.009 ns at a template SRAM
data pin, whose hold time is 0.37 ns, because extraction reads the SRAM input wires faster than the global route
estimates them. The hold margin of repair went from 0.10 to 0.15 ns, and the next run read +0.079 ns (R5).
