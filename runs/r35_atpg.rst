R35: the test generator's attempts, the pattern simulation and the forced faults
================================================================================

The stuck-at pattern set is made by ``make atpg`` (``dft/atpg.py`` with its fault simulator ``dft/faultsim.cpp``) on
a final netlist. Three attempts at the coverage bar of 98% were made in this job, on the netlists of the layout
trials of R34; each changed how the faults on the scan, scan enable, clock and reset paths are judged, since those
are what a capture pattern cannot see. The figures are test coverage (detected and chain over all faults less tied,
unused and redundant) and fault coverage (over all).

======= ============================================================ ========= ======= ======= ======== ========
Attempt Chain test                                                   Netlist   Test    Fault   Blocked  Patterns
======= ============================================================ ========= ======= ======= ======== ========
1       flush from an unknown start, inputs at 0                     placed    95.73%  92.00%  3,462    1,593
2       1 with both resets low in the flush's first cycle            placed    96.00%  92.25%  3,462    1,588
3       2, and from an all-zero and an all-one start of the flops     trial 3   97.75%  93.95%  3,321    1,604
        that the reset leaves unknown (both must show the fault)
3       the same                                                     trial 5   97.77%  93.98%  3,329    1,586
4       3, with observe points at the SRAMs' inputs (R40)            R41       98.27%  94.47%  2,906    1,479
======= ============================================================ ========= ======= ======= ======== ========

The fourth attempt is of the layout after this record was first written: R40 gives the observe points and R41 the
closing netlist's classes.

Attempt 1 left 3,077 to 3,518 faults of the shift paths undetected, nearly all a stuck-at 0 on a flop's scan
enable: such a flop loads its functional input during the flush, and where that input depends on the flop itself
(an accumulator bit, a held register) an unknown start stays unknown in three-valued simulation however long the
flush runs. Attempt 2 cleared the flops with a reset, which settled those with a reset pin (+446 faults). Attempt 3
settled the rest: from each of the two starts the flush shows the fault, so it shows it whatever the flop held.

What stays below the bar on the trial 5 netlist (179,018 faults after collapsing): 3,329 blocked, 502 undetected and
12 aborted. The blocked faults are of two kinds. About 1,700 sit on cells that drive only SRAM inputs: 576 nets
feed SRAM pins and nothing else, driven by 443 buffers, 91 hold delay cells, 11 AND gates of the self-test enables,
10 inverters and 21 tie cells. The rest need an SRAM's read data, which the patterns take as unknown: the data,
clock and test-enable pins of the 256 capture registers, the 64 bits of the pixel window's read register and the 64
of the spectrum collars' port A registers. 384 of the undetected faults are the scan-enable faults of those same
registers, which load read data during the flush; the rest are scan-enable tree faults of them and a few scan
enables whose functional input equals the flush's bits. The self-test reaches all of these in production; the
patterns do not count them.

Observe points on the 576 nets that feed only SRAM inputs would take about 575 XOR gates (14.5 um2 each in the
kit) and a few observe flops, some 8,800 um2 against the 0.45% of core area (about 10,600 um2) that the floorplan
check leaves, and they would have to be inserted after the layout's repair, which makes most of those nets. On that
estimate the bar was first left open. An estimate on R36's netlist then showed that the
functional inputs alone (address, data in and enables, about 410 cells) would be enough, and R40 made them.

Serial simulation and forced faults (trial 5 netlist, run by hand before the checks were written in make):

- All 1,586 patterns, 1,000,446 tester cycles, passed serially on the netlist with cell models from the kit's
  Liberty and the kit's SRAM models: 0 mismatches, 44 s compiled.
- 110 faults forced onto the netlist one at a time (100 detected by the patterns, drawn at random, and 10 of the
  chain test's class, each over the chain test's cycles) each made a strobe fail.
- With flops 300 and 301 of chain 3 swapped in a copy of the netlist, the patterns failed with 2,485 mismatches.
- The STIL view read back to the same 1,000,446 vectors.

The event-driven simulator with the kit's own cell models had not finished the 132,000 cycles of the forced faults
after 8.5 minutes, so the checks compile the testbench instead (``make pattern-sim``).
