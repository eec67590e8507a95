R1: first synthesis at full size
================================

Commit ``29c8eba``, RTL as of ``05b3c9b``, 16 lanes, slow corner Liberty, 8 threads.

The first synthesis of the whole block gave 30,199 cells, of which 4,344 are registers, against the planned
31,000. We kept 16 lanes, since the count is within 3% of the plan and the 8-lane option exists only for a large
overrun. The peak stage is twice its estimate and the rest is below it, as the table shows.

============================== ======== ========
Unit                           Planned  Measured
============================== ======== ========
16 lanes (``u_mac_array``)      18,500   16,649
window and tap broadcast         2,500    2,477
input stage and sequencer        1,800    1,604
peak stage and divider           3,000    6,126
template store, regs, bridge     2,700    2,293
output, top, wrappers, syncs     2,500    1,050
total                           31,000   30,199
============================== ======== ========

The peak stage grew because every 34-bit compare of the 16-way maximum costs about 100 cells at this corner, the
shared neighbour selector about 500, and the divider, which delivers two quotient bits a cycle, three 38-bit
subtractors and a 37-bit adder. A divider of one bit a cycle would save about 500 cells but would push the peak
stage's latency from 12 to 15 cycles, past its budget of 14. The flow adds clock-tree, hold and port buffers
later, which brings the routed block to about 36,000 cells (R6).
