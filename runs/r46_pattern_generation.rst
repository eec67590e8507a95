R46: the at-speed generator's runs, their causes and fixes
==========================================================

The launch-on-capture generator (``dft/atspeed.py``) was run on release 1.7's netlist (R41's), on trial 1's and on
trial 2's (R44), each after the stuck-at set of the same netlist, whose redundant faults it reads. Each run is judged by
its class table, its test coverage and its pattern count; the closing set is judged by its serial simulation and its
power in R45. Times are this machine's, at the worker count given.

=== ========= ========================================================================= ========= ======== =========
Run Netlist   Generator                                                                 Coverage  Patterns Time
=== ========= ========================================================================= ========= ======== =========
G1  R41       first version: random patterns in a 10% window of quiet state, SAT per       94.69%    6,973    15 min, 8
              fault, quiet fill
G2  trial 1   G1, and the structural classes never simulated                            94.44%    5,657    18 min, 6
G3  trial 2   G2, and rounds of 1,024 faults in a seeded random order, the solver          94.44%    6,016    17 min, 8
              trying the quiet state first, cubes merged where they agree
G4  trial 2   G3, and every scan bit and input three-valued in the problem (the solver    94.44%    3,938    20 min, 8
              names only the bits that the detection needs), dynamic compaction in
              shares of 32 faults
G5  trial 2   G4 with shares of 128 faults                                              stopped   --       --
G6  trial 2   G4 with a 25% random window and 2,000 care bits a pattern                 stopped   --       --
G7  trial 2   G4, and a fault joins a pattern only within a launch power budget          94.44%   3,965    17 min, 8
=== ========= ========================================================================= ========= ======== =========

G1. Its class table counted 7,463 faults of the clock trees as detected. The generator's clock pins carry a pulse as a
value, so a gate whose enable differs between the frames looked like a "transition" of its output; that is no delay on
a data path, and the request leaves clock faults out of both sides. From G2 on, the chain, clock, held, tied and
unused faults are classed before any simulation and never simulated.

G2 to G3. G2 made about one pattern for every three faults that the solver answered: each answer held every input and
scan bit of both frames' cones, some 300 to 800 bits. G3 tried to merge the answers of a round: in netlist order a
round held the rise and fall faults of neighbouring pins, whose answers conflict, so the faults were shuffled by a
seeded order, and the solver tried the quiet state's values first. The answers still merged only 1.2 to 1.6 to a
pattern, since they set the shared control bits (the sequencer's and the lanes' state) in many ways, and G3 ended with
more patterns than G2.

G4. Two changes: each input and scan bit of the launch frame is three-valued in the problem, with the solver trying
the unknown value first, so that an answer names only the bits that the detection needs (three-valued logic is
monotone: any value in place of an unknown keeps the detection, so the rest take the quiet state); and each worker
builds patterns from a share of 32 faults, solving each further fault with the pattern's bits held, and adds it where
it has an answer (dynamic compaction), up to 1,000 care bits. Rounds then made 2.1 to 4.6 faults a pattern, and the
set came to 3,938 patterns after reverse-order compaction, with the same coverage. G4's settings are the generator's
defaults.

G5 and G6 were stopped: with shares of 128 faults the first round had not ended after five minutes (a share's work
grows with the square of its size), and with a 25% random window the random phase kept 1,990 patterns and the SAT
rounds trailed G4's (3,191 patterns against 2,508 after 5,120 faults).

Not tried: a generator that justifies values path by path rather than by a SAT problem over the whole cone; and
care-bit reduction by simulation. The test time is recorded, not held to a bar.

Serial simulation. The compiled netlist of release 1.8's layout runs about 600 tester cycles a second, where release
1.7's ran about 13,000 (50,000 cycles of the stuck-at set took 87 s on trial 2's netlist and 3.9 s on R41's, with the
same testbench). The cause was not found: both compile without a warning, and the difference is in the netlist. The
simulations therefore run in pieces side by side (``dft/sim_chunks.py``), each from a pattern's load to its last unload,
every strobe compared once: the stuck-at set (940,196 cycles) passed in 3.5 minutes at 12 pieces.

Power, a first look. The first 16 patterns of G2 (random ones) measured 19.3 mW on average and 29.2 mW at worst in
their launch cycles, against 51.1 mW in the workload's worst cycle, 5.9% of the scan flops switching at worst against
14.3% in the workload (``dft/test_power.py`` on trial 2's netlist). R45 measures every pattern of the closing set.

Worker counts. The first run of G4's code at six workers kept G4's figures round by round, but its SAT phase ran
slower and would have reached the generator's time limit (900 s of the SAT phase) at a later round than the run at
eight, which ended at 699 s: the set would then have followed the machine's speed and the worker count. The limit
is now off by default (``--sat-seconds``), so the SAT phase ends when every fault has been tried, and the set
depends on the netlist and the seed alone. The stuck-at generator keeps its limit of 600 s, which its SAT phase has
never come near (33 s in R45).

The run at six workers with that code (``make atspeed ATSPEED_THREADS=6``, 29 minutes beside other runs) wrote the
same files as G4 at eight, byte for byte by MD5 sum: ``patterns.vec`` (``865fdf2a``), the STIL view (``b3216cbe``),
``patterns.json``, the class list, the forced faults and the testbench. Its SAT phase ended at 1,050 s, past the old
limit of 900 s, which it would have cut.

The stuck-at set's forced faults (R45). On release 1.8's netlist one of the 110 forced faults showed no failing strobe
in the compiled serial simulation: ``u_sequencer.tpl_read_address_q[2]/SCE`` stuck at 0, a fault of the chain test.
Its flop, at position 423 of chain 0, then loads its functional input, which comes from flops further up the same
chain and so carries the flush's 0011 pattern 152 cycles (a multiple of four) ahead of the scan path: the faulty
flop follows the pattern early, and the difference leaves ``scan_out[0]`` between cycles 479 and 631. The generator's
simulation of the flush counted it at cycle 550, where its good machine knows the output (the flops that the first
cycle resets), but the flush's vectors strobed the outputs only from one chain length on (630 cycles), so no strobe
saw it. The event-driven simulator with the kit's own cell models reported it (its forced input port forces the whole
net, which breaks the chain wider), and missed a fan-out branch fault instead, so it was not a check of its own. The
flush now strobes every value that the good machine knows from an unknown start (``flush_outputs`` in ``dft/atpg.py``),
the same classes and patterns follow, the whole set passes serially (940,196 cycles) and all 110 forced faults fail a
strobe (``make pattern-sim-forced``).

G4's power (R45's first measure). The timer measured every launch cycle of G4's 3,938 patterns: 19.4 mW on average,
52.7 mW at worst (pattern 3335), against 51.1 mW in the workload's worst cycle; four cycles were over it. Each had
most of the block's clock gates open (834 clock nets pulsing in pattern 3335): the dynamic compaction had joined
faults whose launches open different gates. A least-squares fit of the measured powers on the switching data nets
and the pulsing clock nets gives 0.00189 and 0.0358 mW a net and 5.04 mW besides; it puts the four highest cycles 3 to
7 mW under their measure. G7 lets a fault join a pattern only while that estimate stays within 38 mW (``dft/atspeed.py``,
``launch_estimate``), in the dynamic compaction and in the merge of the classification's answers; the random patterns,
the first 1,284, are not touched (46.7 mW at worst in G4).

G7 at six workers (26 minutes at a lowered priority, beside the release run) wrote the same files as the release run
R47 made at eight from a clean checkout, byte for byte by MD5 sum: ``patterns.vec`` (``2f3ecee8``), the STIL view
(``fb674850``), ``patterns.json``, the class list, the forced faults, the testbench and the summary. G7's classes and
coverage are G4's; the budget cost 27 patterns (3,965 against 3,938).
