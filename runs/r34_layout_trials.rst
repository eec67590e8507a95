R34: synthesis and layout trials of release 1.7
===============================================

The first synthesis with the memory self-test, and the layouts that followed, each a whole run of the flow at eight
threads from the floorplan (the trials changed the RTL, the floorplan, the placement guides or the spare groups'
placement, all of which reach every later stage). Each was judged by the sign-off command where it was run whole
(trials 2 and 5), and otherwise by the flow's own figures at the end of the routed stage and the project's checks
named below. The bars are release 1.6's: setup +0.45 ns and hold +0.080 ns at every corner and mode, no track over
the adjusted capacity into detailed routing, every control cell within 210 um of a spare flop, clock skew 0.25 ns,
clock slew 130 ps at every tree pin.

The first commit of the release (``dbe766f``: the new limits with the capture mode, ``ID`` version 0x04 in the RTL and
in both testbenches, where it is the one line that changes) passed CI from a clean clone with an empty ``HOME``
(``.ci/run``, 305 s). So did the commit with the self-test and the test generator (``25a9837``, 566 s beside layout
runs).

First synthesis and the floorplan check
---------------------------------------

The first synthesis with the self-test (commit of the first trial, collars with pin registers) counted 29,672 cells
and put the floorplan at 53.43% utilization, against the floorplan check's 53.5% (``make flow-ci``,
``floorplan_check.log``): the ceiling that CR7-5 names was 0.07% away. After the redesign of trial 2 the synthesis
counts 29,352 cells and the floorplan 53.05%.

Trials
------

===== ====================================================================== ======= ====== ======== ====== ======
Trial Change                                                                 Setup   Hold   Overflow Spares Cells
===== ====================================================================== ======= ====== ======== ====== ======
1     collars with pin registers, compare straight from each SRAM's outputs  -0.935  --     --       --     --
2     compare after the capture registers, no pin registers (sign-off)       +0.557  +0.121 11       219    34,875
3     2 with each collar in a band along its SRAM's pin edge                 +0.437  +0.111 12       226    --
4     3 with cells sparse (30%) over the lower spectrum SRAM's east corner   +0.588  +0.085 2        248    --
5     4 at 15% and two gcells lower; spare centres on control cells          +0.499  +0.120 0        194    35,491
      (sign-off)
===== ====================================================================== ======= ====== ======== ====== ======

Setup and hold of trials 2 and 5 are the sign-off command's (``func``, slow and fast corners), the others the flow's
own at the end of the routed stage. Overflow is tracks over the adjusted capacity left into detailed routing
(``tools/grt_overflow.py``), spares the farthest control cell from a spare flop after the routed stage (um).

Trial 1. The tree stage reported -0.935 ns at ``u_template_store.g_collar[2].u_collar.fail_address[0]``: the SRAM's
read data leave 6.80 ns after its clock at the slow corner, and the compare's 64-bit reduction took 1.4 ns more. The
collars were redesigned before any routing: the read word is captured in the register that takes the SRAM's
functional reads (the template store's capture register, the pixel window's read register for port B), whose clock
gate opens on the self-test's capture flag, and compared a cycle later; the controller delays each read's flag,
expected bits and address to meet it. The pin registers left the collars too (the sequences' registers drive the
self-test pins), which took the synthesis from 29,672 to 29,352 cells.

Trial 2. Sign-off passed every timing, electrical, layout and deck check, and the gate-level bench failed only the
``self_test`` run, where the SRAM model counted a power-up value of the enable as a test (fixed in the model: tests
are counted once the first 16 edges have passed). Global routing left 11 tracks over at the lower spectrum SRAM's
north-east corner (x 770 to 778 um, y 417 to 468 um), and the congestion report named the register file's write data
and read multiplexer nets and the south template collars: the placer had put the collars of template SRAMs 2 and 3
250 um from their capture words, at that corner.

Trial 3. Each collar now has a region along its SRAM's pin edge (``flow/global_place.tcl``), beyond the capture band
for a template SRAM. The collars went there, but the corner still overflowed by 12 tracks, now with the register
file's nets alone: the register file sits above that corner, and its nets turn past it towards the template store.

Trial 4. A partial blockage at 30% over the corner and 60 um above it left 2 tracks, in the two rows of gcells just
below the SRAM's top edge, east of it. The spare groups' farthest control cell was 248 um from a spare flop: the
centre of the group by that corner fell into the gap blockage east of the lower spectrum SRAM and was legalized 91
um out of it.

Trial 5. The corner blockage reaches two gcells below the top edge at 15%, and each spare centre moves onto the
control cell nearest it. No track over; every sign-off check but the goals passed (placed cells 35,491 and area
578,364 um2 against the estimates of 34,500 and 570,000), and the mutant draw with the test-mode reset case reached
26 of 30. Its clock skew was 0.286 ns, above the bar of 0.25 ns.

What followed
-------------

The size table takes trial 5 as the planned size (specification, Size), and the goals follow it. The first closing
attempt, a clean rebuild of the committed flow, then left 261 um to the farthest control cell and clock slews of 139
to 155 ps at upper tree nets 900 um across and at a clock gate whose branch spans the die; see R36 for the changes
that followed (a greedy cover for the spare groups' centres, repeaters for such loads in the routed stage's slew
round).
