R6: first whole sign-off
========================

Layout of ``afc9fc3`` (flow ``d14b31d``), sign-off configuration of ``24f4a5a``, 10 cores. Stopped by hand after
65 minutes, in the kit's extra DRC rules.

Every group that finished passed but one. The comparison of the final netlist with the RTL found 1040 of 4343
registers different, all of them in the 16 lanes, although the netlist passed the bench from random starts,
equivalence with the synthesized netlist, and the project's own equivalence check against the RTL.

::

    FAIL  rtl  5 of 6 items passed, 709 s
          fail registers: 1040 of 4343 registers' next states differ from the RTL:
          u_mac_array.g_lane[0].u_lane.accumulator[0], ... and 1035 more
    PASS  lvs  11 of 11 items passed, 1075 s

The cause was the naming of the tap broadcast's copies. They were unpacked arrays of single bits
(``logic first_q [GROUPS]``), which the comparison's RTL reader turns into a vector in reverse order, so it paired
group 0's flags with group 3's and group 1's with group 2's. The copies hold equal values in every reachable state,
which is why simulation and the other proofs agreed. Commit ``be6ce7c`` holds them in packed vectors, and the same
check then passed on the rebuilt layout in 407 s, with the multiplier products resting on 64 random runs of 20,000
cycles.

The kit's extra DRC rules run flat, one part to a core. Four of their six parts ended clean after 6 to 12 minutes;
the front-end part and the latch-up part had not ended after 55 minutes. The next run leaves them out, as a release
of over 10,000 cells does, and the README says so.

The static drop read 0.03% with the supply taken in along every TopMetal1 strap, and power 14.9 mW over the whole
workload run, most of which is the template load. The configuration now feeds each strap at two points and measures
power over the two lines of traffic only (``afe5d56``): 0.08% and 40.8 mW.
