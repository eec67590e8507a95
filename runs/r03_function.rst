R3: function on the RTL
=======================

Commit ``afc9fc3`` (RTL) with the testbench of ``7d62ef3``. ``signoff run --only lock,design,bench,coverage,mutants``.

The ten bench runs pass on the RTL in about 5 s of simulation. The first run of the bench, on ``05b3c9b``, found
two faults in the RTL. ``STATUS.BUSY`` stayed set after a core reset while the source held an unaccepted beat, and
the result spacing drifted from 128 to 129 cycles because the latency of a freshly started point grew from 154 to
156 over the run. The fixes in ``4ceb736`` take busy only from accepted beats and start a fresh point at a fixed
distance from its last beat, so every result now leaves 156 cycles after its last beat.

==================================== =========== ==========
Figure                               before      after
==================================== =========== ==========
``bench_cycles_per_point`` (128)     129         128
``bench_latency_cycles`` (160)       156         156
runs passing                         8 of 10     10 of 10
line coverage                                    98.7%
branch coverage                                  97.6%
mutants caught, all / control                    27 of 30, 16 of 20
==================================== =========== ==========

Seven mutants survived, all within the bars: a template write's done flag, the word-ownership compare and two other
terms of ``s_axis_tready``, the half of the latest complete spectrum, the synchronous core reset, and the loading
of the bridge's held address while the core is in reset. They are answered by better tests, never by a change of
the design (see the run table for the follow-up).
