Charlock-CPE specification
==========================

Charlock-CPE is the peak engine of a chromatic confocal line sensor. For each of the 128 measurement points of a
line it receives a dark- and flat-corrected spectrum of 512 pixels, correlates it with a template around the
spectrum's coarse maximum, and returns the peak position to a fraction of a pixel together with its amplitude. With
16 MAC lanes a point takes 128 core cycles in the array, as long as its spectrum takes to arrive, so at 117.5 MHz the
block keeps up with lines at 117.5 MHz / (128 x 128) = 7.17 kHz. It is one flat hard macro, ``charlock_cpe``, in IHP
SG13G2, with about 31,000 standard cells and six SRAMs.

Since release 1.2 the block is closed at 7.60 ns (131.6 MHz), a speed grade for an 8 kHz line rate, since
131.6 MHz / (128 x 128) = 8.03 kHz. The same layout serves 117.5 MHz, and every period from 7.60 to 8.51 ns, with the
port budgets unchanged in nanoseconds.

What is seen at the ports and registers, including the exact arithmetic, is given in :doc:`interface`, which is
part of this specification. The Python reference model in ``model/`` computes the same results bit for bit.

Block diagram
-------------

Spectra enter on the west edge. The input stage registers each beat, finds the coarse maximum while the spectrum
streams in, and writes the pixels into two spectrum buffers that form a ping-pong pair. Once a spectrum is complete
and a place for its result is reserved, the point sequencer starts the point. The pixel window reads the spectrum
back four pixels a cycle, and the template store reads the point's template. Each cycle the tap broadcast sends one
tap to all 16 lanes of the MAC array, and each lane multiplies it with its own pixel from the window. The peak stage
picks the largest lag, interpolates, and hands the result word to the output stage on the east edge. The register
file and the template store are loaded over APB through a bridge in the ``pclk`` domain.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Function
   * - input stage
     - ``cpe_input``
     - registers beats with no logic ahead of the first flops, coarse maximum (lowest index wins a tie), beat and
       point counts, framing, writes port A of both spectrum buffers, drives ``s_axis_tready`` from a flop
   * - spectrum buffers
     - ``cpe_sram_2p_256x32`` x2
     - two-port 256x32 SRAMs, words 0 to 127 form half 0 and words 128 to 255 half 1
   * - point sequencer
     - ``cpe_sequencer``
     - starts points, keeps a running and a next address context, counts passes and taps
   * - template store
     - ``cpe_template_store``, ``cpe_sram_1p_512x64`` x4
     - one word every four cycles for the array, register accesses in the other cycles
   * - tap broadcast
     - ``cpe_tap_broadcast``
     - selects the tap from the template word, registered and replicated for each pair of lanes
   * - pixel window
     - ``cpe_window``
     - reads port B ahead, preloads each pass's first sixteen pixels, shifts one pixel a cycle
   * - MAC array
     - ``cpe_mac_array``, ``cpe_lane`` x16
     - registered 12x16 signed by unsigned product, 34-bit accumulator, pass sum register
   * - peak stage
     - ``cpe_peak``, ``cpe_divider``
     - largest of 64 lags (lowest lag wins a tie), parabolic offset, rounding, clamp, amplitude, checks
   * - output
     - ``cpe_output``
     - result FIFO of four words, AXI4-Stream master, ``line_sync``
   * - register file
     - ``cpe_regs``
     - control, status, error flags, indirect template access
   * - APB bridge
     - ``cpe_apb_bridge``
     - APB slave on ``pclk``, one request and acknowledge handshake for each access
   * - wrappers
     - ``cpe_clock_gate``, ``cpe_sync``, ``cpe_reset_sync`` and the SRAM wrappers
     - the only modules that name kit cells or macros

Point computation
-----------------

A point is computed in four passes of 32 cycles. In pass ``p`` (0 to 3), lane ``k`` (0 to 15) works on lag
``L = 16p + k`` and accumulates ``tap[t] * x[b + L + t]`` for ``t`` = 0 to 31, one tap per cycle. The tap is the same
for every lane in a cycle, and the window hands lane ``k`` the pixel ``k`` places above lane 0's, so the window only
shifts between neighbouring lanes. At the end of a pass each lane copies its accumulator into its sum register and
restarts from zero with the next pass. Four passes give the 64 lags that the peak stage searches.

The window base ``b`` is the coarse maximum less 48, clamped to 0 to 417. The upper bound keeps the last pixel used,
``b + 63 + 31``, inside the spectrum. The template is number ``2 x point + h``, where ``h`` selects the half of the
wavelength range in which the coarse maximum lies. Its eight words sit in one SRAM, and a pass reads each of them
once, one word every four cycles. The exact formulas for the coarse maximum, the correlation, the offset, the
rounding and the result fields are in the Arithmetic and Templates sections of :doc:`interface`.

As an example, point 5 with its coarse maximum at pixel 300 has ``b = 252`` and ``h = 1``, so it uses template 11,
which is words 88 to 95 of template SRAM 0. Its lags cover first pixels 252 to 315, and tap 16 faces pixels 268 to
331, which bounds the reported position.

Schedule and latency
--------------------

We count cycles from cycle 0, the cycle in which the spectrum's last beat is accepted. The result must be accepted
by cycle 160, which is the array time of 128 cycles plus 32. The schedule below leaves a margin of ten cycles.

=============================================================== ====== =======
Step                                                            Cycles Ends at
=============================================================== ====== =======
final coarse maximum, window base and template address               2       2
first five port B reads, window preload, tap registers               6       8
operands, product and first accumulation                             2      10
four passes                                                        128     138
maximum over the last pass's sums and their neighbours               3     141
offset by the divider (two quotient bits a cycle) and rounding       6     147
amplitude, threshold, position and output register                   3     150
=============================================================== ====== =======

The implementation keeps to this budget with a different split. The sequencer starts a point's array work at a
fixed 13 cycles after its last beat, so that results leave exactly 128 cycles apart at the full rate, and the peak
stage takes 12 cycles from the last pass's sums to the result (see Peak stage below). The bench measures 156 cycles
from the last beat to the accepted result for every point, which leaves four cycles of margin.

The sequencer starts the next point during the running point's last pass, from its second address context, so the
new point's first accumulation comes on the cycle after the old point's last. At the full input rate the array
therefore accumulates on every cycle, and the sums of consecutive passes arrive exactly 32 cycles apart.

Peak stage
----------

The peak stage finds the largest of a point's 64 sums, takes its two neighbours and turns the three into the result
word. Each pass's sixteen sums stay in the lanes' sum registers for 32 cycles, so the stage scans them four lanes a
cycle with the same hardware for every pass. This needs four 34-bit comparators, where release 1.0 had a tree of
fifteen that took all sixteen sums at once, and its divider delivers one quotient bit a cycle instead of two. The
stage keeps release 1.0's 12 cycles from the last pass's sums to the result.

We count peak-stage cycles from cycle 0, the cycle in which a pass's sums are valid (``sums_valid``). Between
cycle 5 of one pass and cycle 0 of the next, the scan and the merge are idle and every register keeps its value.

Scan. In cycle ``s`` (0 to 3) the stage selects lanes ``4s`` to ``4s + 3``. Two comparators take the larger of
lanes ``4s`` and ``4s + 1`` and the larger of lanes ``4s + 2`` and ``4s + 3``, and a third takes the larger of the
two. A higher lane wins only with a strictly larger sum, so the lower lag wins a tie. At the end of cycle ``s`` the
group's winner is registered with its lane, its left neighbour and, for lanes ``4s`` to ``4s + 2``, its right
neighbour. The left neighbour of lane ``4s`` is lane ``4s - 1``, which the stage keeps in a register loaded in each
scan cycle with the group's last lane. For lane 0 that register holds lane 15 of the previous pass, loaded in cycle 3
of that pass and kept until cycle 0 of the next.

Merge. In cycle ``s + 1`` the fourth comparator compares the group's winner with the peak held from the lower lags,
that is from the earlier groups and passes. The winner replaces the peak only with a strictly larger sum, except for
the first group of pass 0, which always loads. The peak register holds the sum ``P``, the lag ``16p + lane``, the left
neighbour ``L`` and the right neighbour ``R``. When the new peak is lane ``4s + 3`` with ``s`` below 3, ``R`` is lane
``4s + 4``, which the scan selects in that same cycle. When it is lane 15, ``R`` is lane 0 of the next pass: a pending
flag is set, and in cycle 0 of the next pass the stage loads ``R`` from lane 0 and clears the flag, before that
pass's first merge in cycle 1 can replace the peak. The flag is also set for lag 63, where it is harmless, because
the next point's first merge always loads.

Window edges. Lags 0 and 63 have only one neighbour inside the window. Such a point is marked invalid and its offset
is forced to zero, so the missing neighbour is never used, and the ``L`` or ``R`` register may hold any value,
including an unknown one after reset.

Divider. The sums are below 2^32 in magnitude (32 products of a 12-bit signed tap and a 16-bit pixel), so off the
window edges ``n = |R - L|`` is below 2^33 and ``d = 2P - L - R`` below 2^34, and both fit 35-bit unsigned values. Off
the edges ``L < P`` and ``R <= P``, because the lower lag wins a tie, so ``d > 0`` and ``n <= d``. A restoring divider
delivers ``q = min(floor(128 n / d), 127)`` one bit a cycle, most significant first, from a 35-bit remainder and a
36-bit trial subtraction. It reads ``d`` from the peak registers, which hold their values until the result is formed,
so no copy of the divisor is kept, and no adder of its own forms it either: each step takes ``2r - d`` as one sum of
the four terms ``2r``, ``-2P``, ``L`` and ``R``. In cycle 5, after the last pass's final merge in cycle 4, the stage
forms ``n`` and ``d`` and the first quotient bit from ``2n - d`` in one step. Bits 2 to 6 follow in cycles 6 to 10 and
the last bit in cycle 11. For ``n = d`` every step subtracts, so ``q`` is 127 rather than 128. The offset magnitude
``q / 2 + q[0]`` is ``64 n / d`` rounded to nearest with ties away from zero, and it is never above 64, so the clamp
to half a pixel needs no logic. The offset is negative when ``R < L``, which the stage registers in cycle 5 from the
held ``L`` and ``R``, so that no subtraction lies ahead of the position in cycle 11.

Result. In cycle 11 the last quotient bit, the amplitude, the threshold test and the position form the result word,
which is registered and offered to the output FIFO in cycle 12. The position is the peak pixel plus or minus the
offset. Both candidate positions, for a last quotient bit of 0 and of 1, are formed before the bit arrives, which then
only selects one. The configuration of the point (base, threshold, amplitude shift, last and slot) is taken with each
pass's sums and used only after the last.

================================================ ====== ===============
Step after the last pass's sums                  Cycles Ends in cycle
================================================ ====== ===============
scan of the four groups                          4      3
merge of the last group                          1      4
offsets' operands and first quotient bit         1      5
quotient bits 2 to 6                             5      10
last quotient bit and result word                1      11
================================================ ====== ===============

Every step is a single-cycle path with no timing exception. The scan step is the longest, a 4:1 selection of the group
followed by two comparator levels and the selection of the neighbours, about 6.5 to 7 ns of the 8.26 ns left after the
clock uncertainty at the slow corner at 8.51 ns; after placement it arrived at 6.9 ns. At 7.60 ns only 7.345 ns are
left, and the peak stage holds the worst path of the block in a layout of the 1.1 RTL (+0.227 ns, run R17, see Timing
budgets). If it ever misses, the 4:1 group selection can be registered, since the sums are held for 32 cycles, at
the cost of one cycle of latency (157 of 160). Each divider cycle holds the four-term
sum, and the last one the selection between the two positions after it. The next sums come no earlier than 32 cycles
after the last pass's, so the held peak, neighbours and configuration are never overwritten before the result word is
formed in cycle 11. RTL assertions check that spacing, the order of the passes, and ``L < P``, ``R <= P`` and ``n <=
d`` off the window edges.

Memories
--------

Spectrum buffers
~~~~~~~~~~~~~~~~

Beat ``w`` of a spectrum is written across both spectrum SRAMs in one cycle. SRAM 0 takes pixels ``4w`` and
``4w + 1``, and SRAM 1 pixels ``4w + 2`` and ``4w + 3``. Words 0 to 127 of both SRAMs form half 0 and words 128 to
255 half 1, so the two halves hold alternate spectra. The input stage writes through port A and the pixel window
reads through port B.

Ownership is tracked by word rather than by half. The input stage may write word ``k`` of a half only when the
array has finished with that half, or when the lowest word that the array still has to read there is above ``k``.
We need this because ``s_axis_tready`` comes from a flop and must be decided one cycle ahead. Handing over a whole
half would be one cycle late and cost a cycle per spectrum. At the full rate the writer of the next-but-one spectrum
reaches word ``k`` in cycle ``130 + k``, while the last pass of the point still in that half reads only words 12 and
above (its first pixel is at least 48) and is done near cycle 133. The rule therefore never stops the input at the
full rate. When a point starts late, after a stall of the result port, the writer waits rather than overtaking the
reader. Note that at 16 lanes the first-beat rule below admits a spectrum only when the running point has about 12
cycles left, when it reads only words 12 and above, so the word rule never binds there. It stays as a guard and for
the 8-lane build, and the RTL assertion checks it in every run.

The SRAMs have no collision logic, so the two ports of a spectrum SRAM must never address one word in the same cycle.
The word ownership rule guarantees this, and RTL assertions check both.

Template store
~~~~~~~~~~~~~~

The array reads at most one template word every four cycles, and always from one SRAM. A register-file write or
read of a template word waits for a cycle in which its SRAM is not read by the array, which is at most one cycle. The
array reads each of a point's eight words once in each of the four passes (see `Point computation`_), so a word
rewritten while the point is in flight reaches the passes that read it after the write, each read taking the word
whole, as described in :doc:`interface`.

Memory self-test
~~~~~~~~~~~~~~~~

Since release 1.7 a self-test reaches every bit of the six SRAMs through their own self-test ports, at the core
clock. :doc:`interface` gives the registers, the algorithm and the outcome of each request; this section covers the
hardware. The functional paths are release 1.6's: no multiplexer stands on an SRAM's functional pins, because each
macro has its own multiplexer behind ``A_BIST_EN`` (and ``B_BIST_EN``).

Structure. ``cpe_bist_control`` sits in the control region. It holds two march sequences, ``cpe_bist_sequence``, one
for the 512-word template SRAMs with one port and one for the 256-word spectrum SRAMs with two, and runs them side
by side in a slot. Each sequence sends one operation a cycle from its registers: valid, write, read, port, address,
and four bits that stand for the data word and the mask (the value of the even bits and of the odd bits). A collar
at each SRAM (``cpe_bist_collar_1p``, ``cpe_bist_collar_2p``) gates the operation onto the self-test pins with the
SRAM's own request, fans the four bits out to the 64 (or 32) data and mask pins, and holds the self-test enable.

Read path. A read's data leave the SRAM 6.8 ns after its clock at the slow corner, too late for a compare in the
same cycle. The read is therefore captured first in the register that already takes the SRAM's functional reads:
the template store's capture register, and for port B of a spectrum SRAM the pixel window's read register. Each
of these registers' clock gates opens on the self-test's capture flag too. Port A of a spectrum SRAM reads only in
the self-test, so its collar holds a 32-bit read register of its own. The compare follows in the next cycle, in the
collar, against the expected word. The controller delays each operation's read flag, expected bits and address by
two cycles to meet the captured word, so a collar keeps no copy of the operation. A mismatch sets the collar's fail
flag and takes the address (and port) of the first one.

Enables. The self-test enable comes from a flop in the collar that has no reset. It rises a cycle after the
controller's request and falls two quiet cycles after the request drops, so it is steady for at least two cycles
around every self-test access, also when a core reset cuts a test short: the reset drops the request through the
synchronous reset, the pin registers of the functional side are quiet for the same reason, and the enable falls
six cycles after ``rst_n`` falls, inside the 60 ns minimum reset. The SRAM models of ``tb/models`` check this at the
macro's pins in every bench run on the RTL and on the netlists. The first operation follows the request by four
cycles.

Power. The kit's tables give 69 to 80 pJ for an access of a 512x64 SRAM and 26 to 33 pJ for a port access of a 256x32
one. At one access a cycle and 7.60 ns that is about 10.5 mW a template SRAM and 4.3 mW a spectrum port, so all six
at once would take about 51 mW in the SRAMs alone. Two slots of two template SRAMs and one spectrum SRAM each take
about 25 mW in the SRAMs, which with the rest of the block leaves room under the functional goal of 43.0 mW. The
test of all six SRAMs is the power workload of ``signoff/charlock_cpe_bist.toml`` (see the README for the figure).
Three slots would have cut the power by a third for half as much test time again; one slot is ruled out by the goal.

Length. A port of ``N`` words takes 30 ``N`` operations: March C- over two backgrounds (20 ``N``) and the mask
element (10 ``N``). Both sequences take 15,360 operations, the spectrum sequence as two ports of 7,680. With 3
cycles to settle and 9 to drain, a slot takes 15,372 cycles, and a test of all six SRAMs ends 30,746 cycles after
the start write is carried out, 234 us at 7.60 ns. The bench measures each test over APB within 40 cycles above
that figure.

Clock gating. The controller and each collar take a gated clock that opens on the start, the request, the enable and
the synchronous reset, so the self-test logic is still while idle. The self-test pins' ``MEN``, ``WEN`` and ``REN``
are the request ANDed with the operation, low whenever no test runs, so the kit's power tables charge nothing for
the self-test clock pins, which share the functional clock's net.

Input admission and output slots
--------------------------------

A point starts in the array only when a place in the four-word result FIFO is reserved for it. A stall of the
result port therefore stops the array and then the input, and no result is lost.

After such a stall, two complete spectra can be waiting, one in each half, while the writer fills the freed words of
the first half. Without a further rule, once the port is released with input at the full rate, every later point
waits about 128 extra cycles for the array and takes about 270 cycles, because the input and the array both need 128
cycles a point and the backlog never drains.

The input stage therefore accepts the first beat of a spectrum only while the array work left for the running point
and for any complete spectrum that waits is at most 140 cycles. At the full rate the work left at a first beat is
about 137 cycles (the running point's last few cycles and the 128 cycles of the point that has just completed), so
``s_axis_tready`` stays high. After a stall the rule holds back one spectrum until the backlog is down to one point.

We chose 140 so that the limit holds for an admitted spectrum. Its first beat is accepted no earlier than cycle
-127, so the array is free by about cycle 13 and the point's first accumulation comes by cycle 14. The result is then
ready by about cycle 154 against 160. The same limit serves at 8 lanes, where a point ends by about cycle 282 against
288.

Clocks, resets and crossings
----------------------------

============ =================== ========================= ==================================================
Clock        Period              Uncertainty               Domain
============ =================== ========================= ==================================================
``clk``      7.60 ns (131.6 MHz) 255 ps setup, 50 ps hold  datapath, register file, template store
``pclk``     20 ns (50 MHz)      600 ps setup, 50 ps hold  APB bridge only, asynchronous to ``clk``
============ =================== ========================= ==================================================

The only crossings are the bridge's request (address, write data, direction) and its answer (read data, error).
Each is qualified by a level handshake through a two-stage synchronizer, and the data registers hold steady while the
level crosses. The capturing registers on each side load through a clock gate that the synchronized level opens
(``u_regs.u_access_gate`` for the request and ``u_apb_bridge.u_answer_gate`` for the answer). The crossing paths
are bounded by ``set_max_delay`` of 7.0 ns with ``-ignore_clock_latency`` and have their hold checks removed. The
bound is the period less twice the setup uncertainty, rounded down (7.60 - 2 x 0.255 = 7.09 ns), as 8.0 ns was at
8.51 ns in releases 1.0 and 1.1, so it stays under one core period with room for the capturing flop's setup. The held
data is captured at least two core periods after the first synchronizer stage sees the level, so the bound is ample.
The bridge raises a new request only after the previous answer level has fallen. The resets' spread is bounded by the
same 7.0 ns.

Each reset asserts asynchronously and is released through a two-stage synchronizer of its own clock, which
``test_mode`` bypasses. A reset never drives the other domain's asynchronous reset pins. Each domain sees the other
domain's reset as a level through a two-stage synchronizer and treats it as a synchronous abort, so no flop changes
while the other side samples it. What each reset clears is given in the Resets section of :doc:`interface`.

Registers that hold data across the boundary and registers that drive SRAM pins have no asynchronous reset, so an
access is never cut inside an SRAM's hold window. For the template SRAMs the rule reaches one register level further.
Every flop behind a pin register, through its data input or the enable of its clock gate, has no asynchronous reset
and is cleared synchronously by ``core_srst``, the synchronously asserted copy of the core reset. This holds for the
self-test pins too, ``A_BIST_EN`` among them, so the register file's self-test start and selection are cleared by
``core_srst``. Otherwise address and request flops cleared at slightly different times could write a word that
nobody addressed. An asynchronous reset further upstream can only cancel or start a whole access one cycle later.

Two places are exceptions, and neither can harm data that outlives the reset. The spectrum SRAMs' write port takes
``A_MEN``, ``A_WEN`` and ``A_ADDR`` through logic from the input stage's asynchronously cleared ``beat_valid_q``,
``beat_ready_q``, ``beat_count_q``, ``write_half_q`` and ``line_open_q``, so a core reset can cut a spectrum write.
That word belongs to a spectrum that the reset drops. In ``charlock_cpe_tpl2`` a register access also waits for the
array's read of the next cycle (``tpl_read_next``), which is worked out from the next state of the sequencer, the
input stage's completed spectrum and the output stage's pointers, all of them cleared asynchronously. The term
reaches the template address and the memory and read enables alone, and it is masked for writes, so a core reset can
change only a register read, which the reset abandons.

Each reset must stay low for at least 60 ns and for at least three ``pclk`` cycles. This follows from the bridge's
side of a core reset, which is the slowest handshake to clear. The bridge sees the asserted core reset after at most
two ``pclk`` cycles of its synchronizer (40 ns, counting the arbitrary phase of the assertion), and drops its request
in the next cycle (20 ns). With ``pclk`` slower than 50 MHz the three cycles are the longer bound, and a 60 ns reset
could be missed or only half seen by the bridge. The core
only leaves reset one to two ``clk`` cycles after ``rst_n`` rises, through its own two-stage release, which adds 7.6
to 15.2 ns at 7.60 ns that we keep as margin. An APB reset alone reaches the core after two ``clk`` cycles and is
acted on in the next, well inside 60 ns. No order between the two resets is required, but both clocks must run while
either is asserted.

Test
----

Every flop is a mux-D scan flop, swapped in after the floorplan and stitched by location after the first global
placement. There are eight chains, seven on ``clk`` and one on ``pclk``, so no chain changes clock.

=========== ===================== ============================================================================
Mode        Clocks                Case analysis and budgets
=========== ===================== ============================================================================
``func``    7.60 ns and 20 ns     ``scan_en`` = 0, ``test_mode`` = 0
``shift``   both 40 ns (25 MHz)   ``scan_en`` = 1, ``test_mode`` = 1, resets held inactive, ports at 16 ns
``capture`` both 40 ns (25 MHz)   ``scan_en`` = 0, ``test_mode`` = 1, resets held inactive, ports at 16 ns
``atspeed`` 7.60 ns and 20 ns     ``scan_en`` = 0, ``test_mode`` = 1, resets held inactive, ports as in ``func``
=========== ===================== ============================================================================

The ``atspeed`` mode (``constraints/atspeed.sdc``, release 1.8) times the launch and capture pulses of the at-speed
set: the functional clocks at the 7.60 ns grade, the functional port budgets, and the crossings bounded at 8 ns as in
``capture``, since a pattern pulses one clock only. Timed at 7.60 ns it covers setup at every longer period of a
slower grade; hold does not depend on the period. ``scan_en`` is held at 0 by case analysis: no mode times it, and
the settle time that the chip gives it before the launch (one shift period, 40 ns) is checked against the tree's latest
arrival at every scan flop and clock gate by ``make scan-enable-settle``.

The capture mode is timed since release 1.7 (``constraints/capture.sdc``). A pattern pulses one clock, so no path
between the clocks is captured in one shot; those paths keep the functional bound of 8 ns all the same. With
``test_mode`` at 1 the reset synchronizers are bypassed and both resets are held high, as the patterns hold them.

Test generation
~~~~~~~~~~~~~~~

No ATPG is installed, so the project has its own (``dft/``, run by ``make atpg``). It reads the final netlist and the
kit's slow Liberty, and turns every cell into two-input operations on signals, with a signal of its own for each
cell input pin. Its fault model is stuck-at 0 and 1 on every pin of every standard cell. Equivalent faults are
merged: a net with one reader with that reader's pin, and a pin's controlling value with the output value that it
forces. A scan flop's state is a pseudo input and its next state a pseudo output; its clock pin carries a pulse as
a value, which clock gates pass where their enable or test enable is high, so faults of the clock trees and of the
gates' pins take part. The SRAMs are black boxes whose outputs are unknown.

The generator simulates three-valued logic, 64 patterns at once, and follows each fault's difference through its
fan-out. Random patterns come first, each pulsing one capture clock. Every fault left gets a SAT problem on its cone
(python-sat with CaDiCaL), in three-valued logic, so that no detection rests on an unknown value: first on its six
nearest observed signals, then on its whole fan-out. The chain test, a flush of 0011 through every chain after a
reset, is fault simulated in shift mode on the faults of the scan data, scan enable, clock and reset paths that
capture cannot see; the tester strobes every scan output value of the flush that the good machine knows from an unknown
start, from the first cycle on (since release 1.8; before, only from one chain length on, while the simulation counted
the earlier cycles too, R46). A fault counts as detected by it when the flush shows it from an unknown start, or from both
an all-zero and an all-one start of the flops that the reset leaves unknown; the second case is a flop that loads
from its own state, such as an accumulator bit whose scan enable is stuck, whose unknown start three-valued
simulation never resolves.

Each fault ends in one class:

=============== ===============================================================================================
Class           Meaning
=============== ===============================================================================================
detected        by a capture pattern
chain           by the chain test only
tied            held at its stuck value by the test-mode constants in capture, and in shift where it lies on the
                scan, scan enable, clock or reset paths (resets, ``test_mode``, spare and tie cells)
unused          reaches no observed signal and no SRAM
redundant       the solver proves that no capture pattern detects it even with the unknown values free, and it is
                not on a path that a shift can show
blocked         reaches only SRAM inputs, or needs an unknown value (an SRAM's read data) to be seen
aborted         the solver gave no answer within 20,000 conflicts
undetected      a fault of the shift paths that the chain test missed, which another shift sequence may show
=============== ===============================================================================================

Test coverage is detected and chain over all faults less tied, unused and redundant; blocked, aborted and undetected
stay in the denominator. Fault coverage is over all faults. The patterns are compacted by fault simulation in
reverse order. The solver's results come back in the order of the faults, and each fault's unassigned bits come from
a random source seeded by that fault, so the set depends on the netlist and the seed alone, whatever the number of
worker processes (R41: equal files at six and eight; R37 had found the count following the workers' timing). ``make
atpg-test`` checks the generator on a small circuit whose redundant, tied, unused and missed faults are known, and a
netlist with a broken chain, which it must refuse.

The blocked faults at the SRAMs' read data (the capture registers' data pins and the read registers behind them) are
reached in production by the memory self-test, whose compare reads exactly those registers. They are not counted as
detected here.

Observe points
~~~~~~~~~~~~~~

In capture an SRAM is a black box, so a fault on a cell that drives only SRAM inputs reaches no scan flop. Each SRAM
therefore has observe points on its functional inputs: the nets on its address, data-in and enable pins of each
port, each net once and constants left out, feed a balanced tree of two-input XOR gates into an observe flip-flop.
One stuck input flips the tree's parity whatever the others hold, so each input is observed on its own. The two
template SRAMs whose pin edge reaches under a spectrum SRAM have two trees each, split 60 um short of the spectrum
SRAM's east end, so that no tree wire crosses the channel's mouth there (R40 trial 6). The observe flip-flops are
clocked from the ``clk`` port net, have their reset held off by a tie cell and join the scan chains by location;
their output goes nowhere else, so they have no function outside the test modes.

They are made by the flow's scan stage on the netlist (``flow/observe_points.tcl``), not in the RTL: electrical,
setup and hold repair put buffers and delay cells on these nets, so each XOR input moves after every repair onto the
net that then drives its pin (``observe_retap`` in ``flow/setup.tcl``), and each XOR stands in the first row beside
its SRAM's halo, at the mean position of its inputs. Eight flip-flops, 396 XOR gates and 8 tie cells, which tie
sharing later merges into the shared ones:

============================================ ===== ===== ===================================================
Observe flip-flop                            Nets  XOR   Pins
============================================ ===== ===== ===================================================
``u_spectrum_0.observe_q``                   50    49    port A address, data in, enable; port B address,
                                                         enable
``u_spectrum_1.observe_q``                   50    49    the same
``u_template_store.u_sram0.observe_q``       44    43    data in 0 to 31, address, memory, write and read
                                                         enables
``u_template_store.u_sram0.observe_east_q``  32    31    data in 32 to 63
``u_template_store.u_sram1.observe_q``       76    75    data in, address, the three enables
``u_template_store.u_sram2.observe_q``       44    43    as ``u_sram0.observe_q``
``u_template_store.u_sram2.observe_east_q``  32    31    data in 32 to 63
``u_template_store.u_sram3.observe_q``       76    75    as ``u_sram1.observe_q``
============================================ ===== ===== ===================================================

The observe points gained what the table below gives (R41's netlist, counted by the cells whose fan-out reaches
no scan flop but that observe flip-flop, their faults stuck-at 0 and 1 on every pin before collapsing, those that the
pattern set detects; the trees' own cells are among them). Setup repair re-mapped three XOR gates of
``u_sram3.observe_q``'s tree into one XOR and two XNOR gates, which keep its parity. Over the whole netlist the blocked faults fell from
3,727 to 2,906 after collapsing and the test coverage rose from 97.77% to 98.27% (R35, R41).

============================================ ====== ========================================== ========
Observe flip-flop                            Cells  Of them                                    Faults
============================================ ====== ========================================== ========
``u_spectrum_0.observe_q``                   121    49 XOR, 60 buffers, 9 delay cells, 2 inv   582
``u_spectrum_1.observe_q``                   136    49 XOR, 69 buffers, 18 delay cells         642
``u_template_store.u_sram0.observe_q``       74     43 XOR, 29 buffers, 2 inverters            382
``u_template_store.u_sram0.observe_east_q``  43     31 XOR, 8 buffers, 3 delay cells, 1 inv    234
``u_template_store.u_sram1.observe_q``       193    75 XOR, 111 buffers, 7 inverters           922
``u_template_store.u_sram2.observe_q``       86     43 XOR, 41 buffers, 2 inverters            430
``u_template_store.u_sram2.observe_east_q``  34     31 XOR, 3 buffers                          198
``u_template_store.u_sram3.observe_q``       215    73 XOR, 2 XNOR, 138 buffers, 2 inverters   1,010
total                                        902                                               4,400
============================================ ====== ========================================== ========

The self-test's data and mask pins, driven from two bits each through buffer trees, are not observed;
their faults stay blocked, and the self-test's own writes and reads reach them.

At-speed test
~~~~~~~~~~~~~

Release 1.8 adds a launch-on-capture transition-delay set (``dft/atspeed.py``, run by ``make atspeed`` after the
stuck-at set on the same netlist). A pattern loads the chains at 25 MHz with ``scan_en`` high; ``scan_en`` falls and
settles for one shift period with no clock; one clock then pulses twice at its functional period, launch and capture,
while the other stays off; the chains shift out. ``scan_en`` never switches at speed. The chip's clock controller
makes the two pulses: ``clk`` at the period of the grade that the die is tested for (7.60 ns for the 131.6 MHz grade,
8.51 ns for the 117.5 MHz one) and ``pclk`` at 20 ns.

Fault model. Slow-to-rise and slow-to-fall on every pin of every standard cell of the final netlist, the stuck-at
set's universe. Faults are merged only where a transition stays the same transition: a net with one reader and that
reader's pin, and the input and output of a buffer (the same transition) or an inverter (the opposite one). The
stuck-at set's merges through controlling values do not hold for transitions and are not used.

Model. The generator evaluates two frames of the netlist. The launch frame starts from the loaded state and the
inputs that the pattern sets, and its next state is what the launch pulse stores. The capture frame starts from that
state with every functional input unknown: in the chip the inputs come from registers that take the launch pulse
too, so no pattern may rely on them after the launch edge, and no output is strobed. An SRAM's read data are unknown
in both frames. A clock gate passes a pulse only where its enable, latched in that frame, is high; a flop whose clock
does not pulse keeps its value. A fault is detected where its site holds the initial value in the launch frame and
the final value in the capture frame, and the site held at the initial value through the capture frame changes a
captured scan flop. The serial simulation has no delays: the at-speed timing is the ``atspeed`` mode's.

Generation. Random patterns come first, each the quiet state (below) with one run of 10% of the scan bits, in chain
order, and the inputs drawn at random. Every fault left gets a SAT problem on both frames of its cone in three-valued
logic (its six nearest observed flops first, then its whole fan-out), with the launch condition on the site. Each
input and scan bit of the launch frame is itself three-valued in the problem, and the solver tries the unknown value
first, so that an answer names only the bits that the detection needs (three-valued logic is monotone: any value in
place of an unknown keeps the detection). The faults go in rounds of 1,024 in a seeded random order, and each worker
builds patterns from a share of 32 of them by dynamic compaction: the first fault's answer, then each further fault
solved with the pattern's bits held, which joins it where it has an answer, up to 1,000 care bits and within the
power budget below. The patterns are
fault simulated after each round, and compacted by fault simulation in reverse order at the end. The SAT phase ends
when every fault has been tried, with no time limit, so the set depends on the netlist and the seed alone, whatever
the number of worker processes (R46: equal at six and eight).

Fill and power. A loaded state drawn at random switches about half the flops at the launch edge and can enable every
SRAM at once. The bits that a pattern leaves free take the block's quiet state, which the next-state function
reaches from all zeros with the inputs low, pulsing each clock in turn (a fixed point: no scan flop changes at the
launch edge from it, and every SRAM is disabled). The SAT problem first holds each SRAM's memory enables (``A_MEN``,
``B_MEN`` and the self-test's ``*_BIST_MEN``) low in the launch frame and not high in the capture frame, and drops
that condition only for a fault that needs it. A fault joins a pattern under construction only while the pattern's
launch cycle stays within a power budget of 38 mW, estimated from the nets that switch in it (0.00189 mW a data net,
0.0358 mW a clock net that the launch pulse passes, 5.04 mW besides: a least-squares fit of the timer's report over
the 3,938 launch cycles of the first set, R46 G4, whose four highest cycles the estimate put 3 to 7 mW low). That set
had four cycles over the workload's worst, each with most of the clock gates open.

Classes. Each fault ends in one class:

=============== ===============================================================================================
Class           Meaning
=============== ===============================================================================================
detected        by a launch-on-capture pattern
chain           on the scan path or the scan enable only (scan data and enable pins, the chains' links and ends):
                tested by the chain test at shift speed only
clock           on the clock trees, from each port to every clock pin (buffers, gates' clock pins and outputs,
                flops' clock pins): a late edge there is no delay on a data path
held            both polarities on nets that the ``atspeed`` constants hold (``scan_en``, ``test_mode``, resets)
tied            on nets that tie cells hold
unused          reaches no flop and no output
redundant       its stuck-at twin (the stuck-at fault at its initial value) is redundant in the stuck-at set
blocked         reaches only SRAM inputs, or needs an SRAM's read data or an unknown start: the solver finds a
                pattern only with those free
not launchable  the capture frame alone can show it from some state and inputs, but no launch from a loaded state
                reaches it with the inputs unknown after the launch edge: no functional launch in one step, or
                only across the clocks
aborted         the solver gave no answer within 20,000 conflicts
undetected      the rest, among them faults that reach only output ports, which the set does not strobe
=============== ===============================================================================================

The at-speed test coverage counts only faults detected by a launch-on-capture pattern. Chain, clock, held, tied,
unused and redundant faults are left out of both the numerator and the denominator, and their counts are recorded;
blocked, not launchable, aborted and undetected stay in the denominator. The bar is 85%. The stuck-at set stays its own
set with its own bar of 98%.

Checks. ``make atspeed-sim`` simulates every pattern serially on the final netlist with the kit's cell and SRAM
models (shift in, settle, launch, capture, shift out), the functional inputs changed at each launch edge, and meets
every unloaded value. ``make atspeed-sim-forced`` forces 110 detected faults drawn at random, one at a time, as late
transitions: the pin keeps the value that it had before the launch edge through the capture edge where it would change,
and each makes a strobe fail. The set fails with its capture pulses left out (``make atspeed-sim-no-capture``) and on a
netlist with two flops of one chain swapped (``make atspeed-sim-swapped``). The STIL view holds both sets, the at-speed
one with a waveform table for each clock's two pulses, and reads back (``make atspeed-stil-check``). ``make
atspeed-test`` runs the generator on a small circuit with known launchable, not-launchable, clock, held, chain, tied
and unused faults, simulates its patterns and forced transitions, and must fail with the capture left out and on a
copy whose launch path is changed.

Power in the test. Only the launch cycle can slow a path, so each pattern's launch cycle is measured alone, by the open
timer's power report at the typical corner and 7.60 ns (``make test-power``, ``dft/test_power.py``): a net switches in
it where the generator's two frames give it another value, or an unknown one (counted as switching), a clock net that
the launch pulse passes switches twice, and a net that drives an SRAM input has its value's duty. The bench workload's
cycles come from its run on the same netlist, every cycle of its traffic; the cycles with the most switching nets
and SRAM accesses are measured the same way, and the worst pattern must stay at or under the workload's worst cycle.
Every driven net of the netlist must be in the workload's dump, or the check fails: Verilator dumps names that begin
with an underscore only with ``--trace-underscore``, and without it ``charlock_cpe``'s dump lacked 2,157 of its
34,954 driven nets, 1,917 of them flip-flop outputs, so that its workload cycles were measured low until release 1.9
(R55; the derivative's names all carry the ``u_cpe.`` prefix and were complete).

Clock gating
~~~~~~~~~~~~

Clock gates are ``sg13g2_slgcp_1`` cells behind ``cpe_clock_gate``, with their test enable on ``scan_en`` so that
every gate is open during shift. A register group that loads on a condition takes its clock from a gate opened by
that condition, so the flops behind it need no multiplexer back from their own output. The lanes are gated only
between points, so the accumulator loop carries no enable multiplexer either. The bridge's two gates take ``pclk``.

The template SRAMs' write data and address registers load through gates since release 1.1. They were clocked in
every cycle, although they change only for an access, and the sign-off power table put 0.53 mW on them in a workload
without template writes (run R14). They now load exactly when their SRAM's enable register is set, so the SRAM sees
the same pins in every cycle in which it is enabled. The lanes' pipeline flags (the point's activity, the last tap
one cycle behind the operands, and the sum capture) are registered once for each group of four lanes instead of once
a lane. The first-tap flag behind the operands is registered once a lane again since release 1.2 (see Timing
budgets), and the tap once for each pair of lanes.

Where a gated register is also cleared synchronously, the clear is part of the gate's enable. The template request
registers (``tpl_write``, ``tpl_address``, ``tpl_wdata``) are in the template SRAMs' pin cone and have no
asynchronous reset, so their gates open on ``core_srst`` as well as on a template request. A gated register with an
asynchronous reset keeps it, since the reset does not need the clock.

Every group of more than four bits that keeps its value under some condition is either gated or listed with its
reason, and ``make clock-gating`` checks this on a netlist. It takes a flop as held where its next state, worked out
from its own output and the nets around it, equals that output under some condition. A counter bit, whose next
state can also be the inverse, counts as held too. A flop counts as gated where its clock pin is reached from a
gate's output through buffers and inverters only. Groups of four bits or fewer
(status flags, handshake levels, state machines and small counters) stay on enable multiplexers, where a gate would
stop few clock edges for its own cost.

.. list-table:: Register groups with an enable
   :header-rows: 1
   :widths: 16 34 8 42

   * - Unit
     - Registers
     - Bits
     - Gate and its enable, or the reason for none
   * - register file
     - ``cfg_threshold``
     - 32
     - ``u_threshold_gate``, a write to THRESHOLD
   * - register file
     - ``cfg_enable``, ``cfg_amp_shift``
     - 6
     - ``u_control_gate``, a write to CTRL or AMP_SHIFT (each keeps its own select behind the shared gate)
   * - register file
     - ``wdata_low``
     - 32
     - ``u_wdata_low_gate``, a write to TPL_WDATA_LO
   * - register file
     - ``template_address``
     - 11
     - ``u_template_address_gate``, a write to TPL_ADDR, a completed template write or a read of TPL_RDATA_HI
   * - register file
     - ``rdata_high``
     - 32
     - ``u_rdata_high_gate``, a completed template read
   * - register file
     - ``access_address``, ``access_write``, ``access_wdata``
     - 43
     - ``u_access_gate``, the start of an access
   * - register file
     - ``tpl_write``, ``tpl_address``
     - 12
     - ``u_tpl_request_gate``, a template request or ``core_srst``
   * - register file
     - ``tpl_wdata``
     - 64
     - ``u_tpl_wdata_gate``, a template write request or ``core_srst``
   * - register file
     - ``ack_rdata``, ``ack_error``
     - 33
     - ``u_answer_gate``, the end of an access that is still requested
   * - APB bridge
     - ``req_address``, ``req_write``, ``req_wdata``
     - 43
     - ``u_request_gate`` on ``pclk``, an access taken while the core runs
   * - APB bridge
     - ``apb_prdata``, ``apb_pslverr``
     - 33
     - ``u_answer_gate`` on ``pclk``, every completion of an access
   * - input stage
     - ``max_value_q``, ``max_index_q``
     - 25
     - ``u_max_gate``, a beat that raises the running maximum or starts a spectrum
   * - input stage
     - ``point_count_q``
     - 7
     - ``u_point_count_gate``, a line start, a framing error or a completed spectrum
   * - input stage
     - ``done_half_q``, ``done_point_q``
     - 8
     - ``u_done_gate``, a completed spectrum
   * - input stage
     - ``beat_count_q``
     - 7
     - none, since it advances with every beat and the gate would stay open through a spectrum
   * - point sequencer
     - ``preload_busy_q``, ``preload_count_q``, ``preload_word_q``
     - 11
     - ``u_preload_gate``, a committed point or a preload in progress
   * - point sequencer
     - the point fields of each half (``threshold_q``, ``amp_shift_q``, ``base_q``, ``template_q``, ``slot_q``,
       ``last_q``)
     - 57 x2
     - ``u_fields_gate``, the half's spectrum completing or its point being committed
   * - point sequencer
     - ``lead_q``
     - 7
     - none, since it advances in every cycle while a point runs
   * - point sequencer
     - ``stream_word_q``
     - 7
     - none, since it loads in at least one cycle of four while a point runs and a gate would save little on seven
       flops
   * - output
     - ``out_data_q``, ``out_last_q``
     - 33
     - ``u_out_gate``, the output register taking a filled entry
   * - output
     - ``entry_data_q``, ``entry_last_q``
     - 33 x4
     - ``u_entry_gate``, a reservation or a result
   * - template store
     - ``write_data_q``
     - 64
     - ``u_write_gate``, a template write that starts (release 1.1)
   * - template store
     - ``address_q`` of each SRAM
     - 9 x4
     - ``g_address[s].u_address_gate``, an array read or a register access of that SRAM (release 1.1)
   * - line statistics
     - ``point_count_q``, ``valid_count_q``
     - 7 x2
     - ``u_count_gate``, the registered handshake (since release 1.4; release 1.3 kept them on the ungated clock as
       port registers of ``m_axis_tready``)
   * - line statistics
     - ``valid_points_q``, ``points_q``, ``aborted_q``, ``lines_q``
     - 25
     - ``u_stats_gate``, the registered handshake of a line's last word
   * - MAC array, window, tap broadcast, template store, peak stage, divider
     - accumulators, products, sums, pixel window, tap and template capture, peak search and divider registers
     - 3,235
     - their own gates, opened while the unit works on a point

Release 1.4 has 3,813 of 4,171 flops (91.4%) behind a gate on its final netlist (run R24), its 24 spare flops not
counted. Release 1.3 had 3,799 of 4,167 (91.2%, run R21), with its running counts on the ungated clock.
Measured by ``make clock-gating`` on the final netlist of release 1.2 (run R19), 3,774 of the 4,126 flops (91.5%)
take their clock from a gate: 3,698 of 4,038 on ``clk`` and 76 of 88 on ``pclk``. The 48 added tap copies load
through the tap gate, and the 12 added flag copies, like the flags they copy, through none. Release 1.1 had 3,726 of
4,066 (91.6%, run R15) and release 1.0 3,858 of 4,347 (88.8%, run R12). Before the register file, the bridge and the
groups above were gated, the same measure gave 79.0% on the synthesized netlist, with no flop of ``pclk`` gated.

Clock tree
~~~~~~~~~~

Bars, at every corner and in every mode on the sign-off extraction, for both trees: slew at most 130 ps at every pin
(port to root, clock gates, SRAM and self-test clock pins, flops), the flops' spread at most 0.25 ns and insertion at
most 1.87 ns (``make clock-tree``).

Clock window. Every flop of a clock and every clock pin that the Liberty views publish arrives within the flops'
insertion window, with one planned exception: the SRAMs' functional clock pins (``A_CLK``, ``B_CLK``) are clocked
early for their read paths, which set the template SRAMs' side of the 7.60 ns grade (Timing budgets). The tree stage
moves each to a net of its own tree that arrives between 0.40 and 0.80 ns before the leaf that it built for the pin,
or leaves it on that leaf; the check allows an SRAM pin up to 0.80 ns ahead of the earliest flop and gives the slack
of each such pin's read path. The self-test clock pins (``*_BIST_CLK``) stay on the leaves that the tree built for
their SRAM, which the tree stage balances with the flops; the routed stage's balance round then delays the earliest
flop leaves, not these, so they may arrive up to 0.05 ns ahead of the earliest flop (two pins in R45, 0.011 and
0.049 ns), and the check gives the slack of the self-test's paths into each such port (3.7 ns and more). No other pin
moves ahead. A clock gate leads its flops by its own branch; the check reports each gate's
lead and its enable's setup slack, and fails a gate that arrives after its earliest flop.

How the tree meets them (release 1.8, R44): each functional clock gate stands at the middle of its loads before the
tree is built; each root buffer stands beside its port; the tree stage sizes a leaf so that its loads see at most
0.100 ns on the placement estimate, which the extraction reads at most 1.2 times higher for 99 pins in 100 (so the
routed stage adds no repeater; it compares the two for every tree pin); the routed stage balances again whatever it
changes in the tree.

Timing budgets
--------------

All timing must hold at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast corner. A ``clk``
path has 7.60 ns less 255 ps of uncertainty, that is 7.345 ns. With the 5% late derate and a capturing scan flop's
setup of about 0.31 ns (``sg13g2_sdfrbpq_1`` at the slow corner), a data path of about 6.7 ns in the slow Liberty
fills it. Releases 1.0 and 1.1 were closed at 8.51 ns, which left 8.255 ns. The paths below
set the clock. No timing exception may touch the accumulator loops, and the closing report gives the worst slack of
each lane's loop at the slow corner.

.. list-table:: Critical paths at the slow corner
   :header-rows: 1
   :widths: 24 26 50

   * - Path
     - Estimate
     - Design
   * - template SRAM clock to output
     - 6.42 to 6.73 ns, 7.07 ns derated
     - capture register at the SRAM pins with no logic ahead of it, SRAM clock early; with the capture flop's
       setup the worst output leaves nothing and a pin load of 8 fF about 0.2 ns, which is why the grade stops at
       7.60 ns (+0.408 ns measured in R17, with the SRAM clock 0.3 ns early)
   * - spectrum SRAM clock to output
     - 5.25 to 5.57 ns, 5.85 ns derated
     - the same, leaving about 1.2 ns (+0.777 ns in R17)
   * - accumulator loop
     - about 3.5 ns
     - 34-bit adder, the pass clear gates the feedback operand, first-tap flag once a lane (+0.282 ns from the
       group's flag in R17, +0.618 ns from the accumulator itself)
   * - 12x16 multiplier
     - 5 to 7 ns
     - one registered stage, the tap's operand recoding shared by a pair of lanes (+0.356 ns in R17)
   * - tap broadcast, window shift
     - fanout and wire
     - registered, one tap copy for each pair of lanes, window registers in their lane's fence
   * - peak stage scan
     - about 6.9 ns
     - single-cycle steps (see Peak stage), +0.227 ns in R17, the block's worst path
   * - spectrum input
     - 7.60 - 5.53 - 0.255 = 1.815 ns
     - input flops and the ``s_axis_tready`` flop by the west pins, no logic after the TREADY flop
   * - results
     - 7.60 - 3.83 - 0.255 = 3.515 ns
     - output register and FIFO by the east pins
   * - APB
     - 20 - 8 - 0.6 = 11.4 ns
     - bridge registers by the south pins

The port budgets are flop and wire delay outside the block, so they stay in nanoseconds when the period shrinks. At
7.60 ns the block's share of the spectrum input is 2.07 ns before uncertainty, against 2.98 ns at 8.51 ns.

Two register copies were added for the grade, both from the closing report of release 1.1 (run R15) and a layout of
that RTL at 7.60 ns (run R17), without a change of function or schedule:

- The multiplier's operand recoding is shared by every lane that reads one tap register. With one tap register for
  four lanes, R15's worst product path ran from the tap register through an ``sg13g2_inv_1`` with a fanout of six and
  a repair buffer across the group's quadrant, and its slack was the lowest of all datapath groups after the
  accumulators' (+0.601 ns at 8.51 ns, +0.356 ns at 7.60 ns). The tap broadcast now keeps eight copies of the tap,
  one for each pair of neighbouring lanes, all loaded by the same gate in the same cycle, so each recoding serves
  two lanes placed side by side.
- The first-tap flag one cycle behind the operands selects the accumulator's feedback. With one flag register for
  four lanes it reached 136 multiplexer selects through an ``sg13g2_buf_4`` and an inverter ahead of the 34-bit carry
  chain (+0.647 ns at 8.51 ns, +0.282 ns at 7.60 ns). It is now registered once a lane, from the group's flag, so
  each copy drives the 34 selects of its own lane. The other three flags stay shared, since they only enable clock
  gates and the sum capture.

Each copy has the D input, the clock gate and the reset of the register that it replaces: the eight tap copies load
from the one selected tap through the one tap gate, and the sixteen flag copies from their group's first-tap flag,
on the ungated clock with the same asynchronous reset. So every copy holds the value of the register that it replaces
in every cycle from the first load after reset. RTL assertions check that every tap copy equals the first one after
each load and that the four flag copies of a group are equal. The register-name pairing of the equivalence check
compares each netlist with this RTL only, so the netlist is also counted for the copies (96 tap and 16 flag flops),
since synthesis that merged equal registers would undo them unseen. The copies add 48 tap flops and 12 flag flops and
four more operand recoders, about 160 cells. No proof compares this RTL with that of release 1.1; the locked
testbench's unchanged results stand for it.

The tap copies double the load of the tap clock gate to 96 clock pins, which the clock tree buffers behind the gate.
The fences of the lane grid take each lane's flag copy, and each pair's tap copy goes into the fence of the pair's
odd lane, so that the copies start beside the lanes that read them.

A layout of the 1.1 RTL at 7.60 ns drew 40.75 mW on the bench workload (run R17), against 36.98 mW at 8.51 ns
(R15), within the goal of 42.5 mW. The copies add an estimated 0.3 to 0.4 mW.

The SRAM figures are taken from the kit's slow Liberty views and are estimates until the first routed timing. Port
budgets count from the mean clock arrival at the registers, so flops on port paths are clocked close to that mean and
get no useful skew.

Floorplan
---------

The core is a 1.5:1 rectangle, wider than tall, because the data flows from west to east. Utilization counts standard
cells and macros over the core area and starts at 53% on the synthesized netlist.

=================================== ========================= ================
Item                                Size                      Area
=================================== ========================= ================
template SRAMs, 1P 512x64           4 x 784.48 x 191.34 um    0.600 mm2
spectrum SRAMs, 2P 256x32           2 x 702.83 x 136.97 um    0.193 mm2
standard cells, about 31,000                                  about 0.5 mm2
core at 53% utilization             about 1913 x 1276 um      about 2.44 mm2
=================================== ========================= ================

The core area is (0.793 + 0.5) / 0.53 = 2.44 mm2, and a 1.5:1 rectangle of that area is about 1913 by 1276 um.

The template SRAMs form a row along the north edge (R0, pins facing south) and one along the south edge (MX, pins
facing north), two side by side in each, 40 um apart and pushed to the east edge. Each row is 1609 um long, so about
304 um stay free at the west end, and the south-west corner is left to the APB, clock, reset and test pins. The
spectrum SRAMs sit at the west end of the middle band, one near its top facing south and one near its bottom facing
north, 60 um from the core's west edge since release 1.2, so that the nets from the south-west pin corner to the
input stage can pass them (run R18). Each stands 80 um clear of the template row behind it, because the west template
SRAMs' clock, address, enable and data pins lie along that edge, and because the southern gap is the way out of the
south-west pin corner. The input stage lies between the two spectrum SRAMs, by the west pins, in a gap of 1276 - 2 x
(191.34 + 80 + 136.97) = 459 um.

The MAC array fills the middle band east of the spectrum SRAMs, 120 um from their east ends since release 1.4 (80 um
before). That gap is kept for routing, like the channels behind the spectrum SRAMs, because the west template SRAMs'
capture words and the register file's template write data pass through it between the middle band and the south
row. The spectrum SRAMs' east edges end 0.37 um short of a boundary of the global router's 7.2 um gcells, since a
gcell that a macro covers in part keeps only part of its tracks (run R23). Its lanes stand on a 4 x 4 grid of square fences, each tap group in one
quadrant, with lanes 15 to 12 in the north-west, 11 to 8 in the north-east, 7 to 4 in the south-east and 3 to 0 in
the south-west. Consecutive lanes share an edge, so the window shifts only between neighbours, and lane 15, which
takes the stream pixels, lies on the west edge of the grid next to the spectrum SRAMs. Each lane's window and preload
registers and its first-tap flag stand in its fence, with its pair's tap copy in an odd lane's, and a fence is sized
for its lane at 60% density. The fences hold through both global
placements and are then removed, since a fence keeps out every other cell and the repair buffers of the lanes' own
nets would be pushed outside. Release 1.0 placed the lanes freely: the lanes of a group then spread over about 600 um
each and the window's registers gathered up to 750 um from some of their lanes, with a multiplier operand crossing
the array (run R12). The peak stage and the output stage sit at the east end by the result pins. The first gates of
the peak stage's group multiplexer stand in a strip 40 um wide along the grid's east edge, each at the height of the
grid row whose two lanes it reads, so that the 544 wires of the lanes' sums run east at their own rows' heights
(release 1.4, run R23). Macros are never
rotated by 90 degrees, because their supply pins run upright on Metal4.

======= ================================================================================= =====
Edge    Ports                                                                             Count
======= ================================================================================= =====
west    ``s_axis_*``                                                                         68
east    ``m_axis_*``                                                                         35
south   ``apb_*``, ``line_sync``, clocks, resets, ``scan_en``, ``test_mode``, scan chains    104
======= ================================================================================= =====

The pin placer placed the pins within these spans at release 1.0. Later releases keep those places, which the
floorplan takes from a plan written from the 1.0 abstract (``flow/pin_plan.tcl``).

Signals are routed on Metal1 to Metal5. The power grid uses Metal1 rails, vertical TopMetal1 straps that carry the
block's supply pins, and horizontal Metal5 straps over the six SRAMs that cross their Metal4 supply pins. TopMetal2
is left to the chip. The static IR drop must stay within 3% on each rail.

The first plan also had horizontal Metal5 straps over the standard cells. Two tries of it failed in run R2, with
straps at a 50.4 um pitch and with straps at 52.92 um laid between the rails. Both times the grid generator stopped
beside the spectrum SRAMs (PDN-0179), having found bands of Metal1 rails without a via stack to TopMetal1
(PDN-0178). Metal5 runs parallel to the rails, so a Metal5 strap taps none of them, and the rails under the straps
were left without a stack of their own. Straps laid exactly over the rails, or a Metal4 layer between the rails and
Metal5, were not tried, because the rails fed straight from the TopMetal1 straps keep the static drop under 0.1%
(see the README for the figure).

Size
----

================================================= ========== ======== ============ ============ ============ ============ ============
Unit                                              Estimate   R1       Release 1.1  Release 1.2  Release 1.4  Release 1.6  Release 1.7
================================================= ========== ======== ============ ============ ============ ============ ============
MAC array, 16 lanes                               18,500     16,649   16,576       16,849       16,877       16,944       16,891
pixel window and tap broadcast                    2,500      2,477    2,468        2,514        2,533        2,533        2,528
input stage and sequencer                         1,800      1,604    1,592        1,596        1,591        1,584        1,588
peak stage and divider                            3,000      6,126    3,442        3,535        3,520        3,516        3,568
template store logic, register file, APB bridge   2,700      2,293    1,645        1,656        1,727        1,717        1,886
output, line statistics, top level, wrappers      2,500      1,050    1,015        1,030        1,151        1,154        1,196
spare groups                                                                                    252          252          252
memory self-test (controller, sequences, collars)                                                                           1,443
total                                             31,000     30,199   26,738       27,180       27,651       27,700       29,352
================================================= ========== ======== ============ ============ ============ ============ ============

The first synthesis counted 30,199 cells (run R1), within 3% of the estimate, so the design keeps 16 lanes. The peak
stage was twice its estimate, because each 34-bit compare of a 16-way maximum and each subtractor of a divider that
delivered two quotient bits a cycle is large in this library. Release 1.1 scans four lanes a cycle and divides one
bit a cycle (see Peak stage), which brings it to 3,442 cells; of these, the three comparators of the scan and their
selects take about 815, the selection of a group about 520, the amplitude about 320 and the neighbours' selects
about 240. The register file and template store lost their enable multiplexers to clock gates after R1. The column
for release 1.1 is ``build/flow/synth_cells_by_unit.txt`` of the synthesis of run R15, and that for release 1.2
the same file of run R19, synthesized at 7.60 ns with the register copies (about 160 cells of the MAC array and the
tap broadcast); the rest of its growth is synthesis meeting the shorter clock. Release 1.4's column is that file of
run R24, with the line statistics (130 cells), the version ties (16, in the register file) and the spare groups.
Release 1.6's column is that file of R31: the edge peak event and flag are registers of the peak stage and the
register file, and the spare groups are complete again. The layout adds clock-tree, hold, tie and repair cells to
these (``make cell-kinds``).

Release 1.6's planned size is that of the first placed trial whose clock tree met 130 ps at the slow corner (R30 trial
4): 27,700 synthesized cells, of which the layout removed 1,273 (buffers that synthesis left and placement rebuilt),
and 5,923 added: 203 port buffers, 599 in the scan enable tree, 1,173 in the clock tree, 1,358 of setup repair, 448
hold buffers, 1,446 of slew, capacitance and fanout repair, 19 antenna diodes and 677 tie cells, 32,350 placed in
all. That is within the goal of 32,500 placed cells, which therefore stands; the trial met the tree's bars at
32,350 cells, where R23's slew aim had cost 350 cells over its base. The closing layout places the count that the
README gives, with more setup repair for the bar of +0.45 ns than the trial had.

Release 1.7's column is that file of the synthesis of R34: the controller and its two sequences take 609 cells, the
four template collars 528 and the two spectrum collars 306, 1,443 in all, and the register file gained its
self-test registers (about 170 cells). The first trial that met every layout bar (R34 trial 4) placed 35,497 cells
and 578,360 um2: 29,352 synthesized, 1,583 removed by the layout steps, and 6,145 added (202 port buffers, 640 in the
scan enable tree, 1,336 in the clock tree, 2,277 of setup repair, 852 hold buffers, 1,783 of slew, capacitance and
fanout repair, 23 antenna diodes, 615 tie cells). Of the hold buffers, some 400 more than release 1.6's sit on the
SRAMs' self-test data and mask pins, which the sequences drive over the width of the die. That is the planned size,
above the request's estimate of 34,500 cells and 570,000 um2, so the goals follow it with room for the closing run's
repair: 35,800 placed cells and 582,000 um2. The floorplan's utilization is 53.05%, within the floorplan check's
53.5%, so the outline holds.

The observe points are not in the synthesis: the scan stage adds them, 412 cells and 6,314 um2 (396 XOR gates, 8 scan
flops, 8 tie cells, which tie sharing later merges). With them the floorplan's cells take 53.32% of the core, still
within 53.5%. The first trial that met the layout bars with them (R40 trial 6, the layout of R41) placed 35,430
cells and 580,405 um2, within the goals, which therefore stand.

The lane count dominates the area. We build 16 lanes. The only other lane count that divides the 64 lags within the
accepted range of 8 to 16 is 8, and it is taken only if the first synthesis lands far above the estimated size. A point
then takes 2048 / 8 = 256 array cycles, the latency limit becomes 288 cycles and the line rate halves to about
3.6 kHz. Otherwise, if the first synthesis counts far from 31,000 cells, the estimate above is corrected and the
design is neither padded nor cut.

Derivative with two template SRAMs
----------------------------------

``charlock_cpe_tpl2`` is a second flat hard macro for a sensor chip that wants the same peak engine with fewer,
larger macros and a smaller outline. Its template store uses two RM_IHPSG13_1P_1024x64_c2_bm_bist (784.48 x 336.46
um each, 0.528 mm2 together) in place of four 512x64 (0.600 mm2). Its ports, pin edges and pin order, function,
registers and results are ``charlock_cpe``'s, bit for bit against the same model, at 128 cycles a point. What
differs is the ``ID``, the self-test's selection and result fields for four SRAMs, and the waits of a register-file
template access (:doc:`interface`).

It is built from the same RTL. ``designs/charlock_cpe_tpl2.json`` defines ``CPE_TPL2``, and every difference stands
in an ``ifdef CPE_TPL2`` block of the unit that it concerns, so that without the define each file preprocesses to
the base's text (in release 1.9, release 1.8's text, which a project check held). A generate block under a parameter would have renamed release 1.8's
instances (``u_template_store.u_sram0`` to ``u_sram3``, the collars and the observe points) even in the default
configuration, and the flow finds them by name. ``rtl/charlock_cpe_tpl2.sv`` is the derivative's top: it holds
``charlock_cpe`` as ``u_cpe``, so every name of the body carries that prefix in the flat netlist, and the flow and
the checks strip it where they look for units by name.

Memory map
~~~~~~~~~~

Templates 0 to 127 lie in template SRAM 0 and 128 to 255 in SRAM 1. Template ``T`` occupies words ``{T[6:0], j}``
of SRAM ``T[7]`` for ``j = 0..7``, so ``TPL_ADDR`` keeps its 2,048 words and bit 10 selects the SRAM. Points ``2p``
and ``2p + 1`` of a line use templates ``2p`` and ``2p + 1``, so the array reads SRAM 0 for points 0 to 63 and SRAM 1
for points 64 to 127, and a register-file access during traffic meets the array's reads of its SRAM for half a line.
The tap broadcast selects the word with bit 1 of the tap's SRAM field, which is ``T[7]``.

Two-cycle template reads
~~~~~~~~~~~~~~~~~~~~~~~~

A read of the 1024x64 takes 7.27 to 7.58 ns from its clock at the slow corner over its Liberty table, against 6.42
to 6.56 ns for the 512x64, 0.90 ns more with the 5% derate. At 7.60 ns a one-cycle read would need about 1.1 ns of
clock advance, past the clock window's 0.80 ns. Every template read therefore takes two cycles:

- the SRAM takes no access on either port in the cycle after a read, writes included, since the macro drives a
  written word on ``A_DOUT``;
- the capture register that takes the word loads on the second edge after the read, never on the first.

The store keeps the free cycle with a flag of each SRAM that is set in the cycle after its pins read
(``read_wait_q``), and the capture register's enable comes from that flag one cycle later. The self-test keeps it by
stopping its template sequence's clock for the cycle after each read and masking the held operation, and delays the
capture and compare tags by one more cycle. ``constraints/tpl2_reads.sdc`` then gives the paths from each template
SRAM's ``A_CLK`` pin, from which the kit's views time every read, the self-test's too, to the two SRAMs' capture
registers a multicycle of 2 for setup and 1 for hold, in every mode. No other path starts at ``A_DOUT``.

Both conditions are checked. In every bench run on the RTL, the template store asserts that a read at a macro's pins
(functional or self-test) is followed by a cycle without an access (``a_free_cycle``), and that a capture register
loads only two cycles after a read (``a_capture_late``). On the netlists the derivative's SRAM model
(``tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv``) gives the word's complement on ``A_DOUT`` until the second edge,
which stands for the unknown value of a read in progress in a two-state simulation, so a capture on the first edge
fails the results, and it reports an access on the edge after a read as an error. Four planted faults show each
check fail once: an access in the free cycle and a capture on the first edge, each with the assertions in place and
with them removed, so that the SRAM model alone must catch it (``[[fault]]`` entries of the derivative's
configuration).

Schedule and latency
~~~~~~~~~~~~~~~~~~~~

The array needs one word every four cycles, and the tap broadcast takes the word from the capture register in the
same cycle as in ``charlock_cpe``. The sequencer therefore issues each template read one cycle earlier, from the lead
counter's next value (``lead_d``) rather than its present one, with the point's template of the next cycle, which a
starting point gives by ``start``. The read reaches the pins one cycle later and the capture two cycles after that, in
the cycle in which ``charlock_cpe`` captures its word. Everything after the capture register is unchanged, so a point
still takes 128 cycles and the latency is the base's: the bench measures 156 cycles from the last beat to the
accepted result for every point.

Consecutive reads of one SRAM stay four cycles apart, also across the start of a point, whose first read comes at
least four cycles after the last read of the point before. A register-file access to template SRAM ``s`` goes to the
pins in the cycle after the arbiter grants it, and the arbiter grants it only when

- the array does not read SRAM ``s`` at the pins in that cycle (``tpl_read``),
- SRAM ``s`` had no read at its pins in the cycle before (``read_wait_q``), and
- for a read, the array does not read SRAM ``s`` in the cycle after (``tpl_read_next``, the sequencer's next value of
  ``tpl_read``).

With an array read at the pins in cycle ``R``, a register-file write can reach the pins in cycles ``R + 2`` and
``R + 3`` and a read in cycle ``R + 2`` only. A write therefore waits at most two cycles for its slot and a read at
most three, against one in ``charlock_cpe``, and a read's word comes one cycle later, since it too is captured on the
second edge. These waits add at most three ``clk`` cycles to an APB access that already takes about five ``pclk``
cycles for the crossings. The main bench makes template reads and writes while the array reads the same SRAM in its
``registers`` and ``stalls`` runs, and the template access testbench holds every pair of accessed and read SRAMs to
its minimum count, the same SRAM included.

Memory self-test
~~~~~~~~~~~~~~~~

The self-test runs the same March C-, checkerboard and mask elements. A template SRAM of 1,024 words takes 30 x 1,024
operations and a free cycle after each of its 14 x 1,024 reads, 45,056 cycles; a spectrum SRAM still takes 15,360.
The SRAMs run in two slots, template SRAM 0 with spectrum SRAM 0 and then template SRAM 1 with spectrum SRAM 1, so
that one 1024x64 and one two-port SRAM are tested at a time. A slot takes 45,068 cycles (3 to settle, 45,056
operations, 9 to drain), and a test of all four SRAMs 2 + 2 x 45,068 = 90,138 cycles, 0.685 ms at 7.60 ns, against
30,746 cycles for ``charlock_cpe``'s six. The bench measures 90,178 cycles from the start write to the APB read that
sees ``RUNNING`` clear (its polling adds 40). The self-test's power per slot is below ``charlock_cpe``'s: a 1024x64
access takes 91.83 pJ in the kit's typical Liberty against 68.90 pJ, one template SRAM runs where two ran, and one
cycle in three of its sequence is the free cycle.

Outline
~~~~~~~

The outline was fixed at the derivative's RTL freeze from its first synthesized netlist (commit ``e46da12``): 439,676
um2 of standard cells and 720,425 um2 of macros (two 1024x64 and two 256x32), 1,160,101 um2 in all. At 53% the core
takes 1,160,101 / 0.53 = 2,188,870 um2. With the die at 1.5:1 and ``charlock_cpe``'s margins (13.68 um on each side
in x and 11.34 um in y), the die height ``H`` solves (1.5 ``H`` - 27.36)(``H`` - 22.68) = 2,188,870, so ``H`` =
1,228.4 um. The core height is rounded to 319 rows of 3.78 um (1,205.82 um), which gives a die of 1,228.50 um, and
the die width 1.5 x 1,228.50 = 1,842.75 um is rounded down to the 0.48 um site grid, 1,842.72 um, for a core of
1,815.36 x 1,205.82 um. The die is 1,842.72 x 1,228.50 um (2.264 mm2, aspect 1.49998) against ``charlock_cpe``'s
2.434 mm2, and its area is the goal ``die_area_um2`` of 2,263,800 in ``signoff/charlock_cpe_tpl2.toml``. The
floorplan check measures cells by their LEF outlines, 443,338 um2 on that netlist, and so reads 53.16%, within its
ceiling of 53.5%. The RTL change of the closing layout (the template sequence's clock gate, below) synthesized 3,460
um2 larger by the Liberty areas (1,163,562 um2 with the macros, Size below); on the closing layout the floorplan
check reads 53.16% as well (R51).

Floorplan
~~~~~~~~~

The template SRAMs are 336 um tall. One on each long edge, as in ``charlock_cpe``, would leave a middle band of about
540 um, less than the 700 um that the lane grid's fences take at 60% density for lanes of about 1,050 cells. Both
side by side along the north edge (R0, pins facing south), 40 um apart and pushed east, form a row of 1,609 um and
leave a band of 870 um below them, near ``charlock_cpe``'s 868 um, and every template word then comes from the north.
SRAM 0 lies west, above the spectrum SRAMs and the input stage, and SRAM 1 east, above the lane grid.

The spectrum SRAMs sit at the west end of the band, 60 um from the core's west edge as before. The upper one faces
south, 100 um below the template row; with 80 um, as in ``charlock_cpe``, global routing left 30 tracks over the
capacity at its east end, where template SRAM 0's address, data and collar nets and the register file's read data
turn (R49 trial 1). The lower one faces north above a channel of 80 um along the south edge, which takes the place of
the channel above ``charlock_cpe``'s south template row as the way from the south-west pin corner to the logic. The
input stage lies between them by the west pins, in 419 um. The lane grid, its group multiplexer strip, the peak and
the output stages follow ``charlock_cpe``'s plan east of the spectrum SRAMs, with the grid centred in the band (at
y 443 um) rather than in the core. The die is 68 um narrower than ``charlock_cpe``'s, so the peak and output stages
have 194 um east of the multiplexer strip, against 262.

Pins keep ``charlock_cpe``'s edges and order. The south pins keep their places in the south-west corner, the
spectrum input moves down with the input stage's band by 194.46 um (the lower spectrum SRAM's top edge), and the
results keep their height on the new east edge (``scripts/pin_plan_tpl2.py``, ``make pin-order`` against release
1.4's abstract). The grid is ``charlock_cpe``'s: Metal1 rails, TopMetal1 straps of 4 um at a 60 um pitch with the
supply pins, Metal5 straps over the SRAMs, nothing on TopMetal2.

Clock tree
~~~~~~~~~~

The tree is built as in ``charlock_cpe``, but the template SRAMs' clock pins stay on their leaves, since their reads
have two cycles. The spectrum SRAMs' clock pins are moved 0.4 to 0.8 ns early as in ``charlock_cpe``, here for hold at
their inputs, whose address and data come from the input stage's and the window's flops beside them: with every SRAM
on its leaf the layout took 1,137 hold buffers and 34,914 cells, with the spectrum SRAMs early 831 and 34,459, and its
tree came out 9 ps tighter (R49 trials 4 and 9). Their reads keep over 1 ns either way. The template sequence's clock gate takes the core clock with the controller's enable
folded into its own, so that no gate stands behind another (R49 trial 2 had its flops 0.1 ns behind all others).
Where the routed stage's balance finds a late gated branch that no net brings within its window, it may move the
branch to the net that brings its latest flop nearest the median while its earliest stays after the block's earliest
flop (``clock_raise_into_range``), and the routed stage's clock slew aim is 0.105 ns. The routed stage judges a move
by the arrival at the new net's driver, which leaves out the new wire to the gate: on R51's layout the self-test
controller's gate moved to a net read 0.003 ns earlier and its flops came out 0.05 ns later, the latest of the tree,
while a leaf of one peak stage flop stayed the earliest, a spread of 0.253 ns. The derivative's routed stage
therefore balances in two rounds, each on a new extraction, and the second takes only delays ahead of early leaves
and gates (``clock_balance_rounds``, ``clock_balance_later_moves``), whose effect a buffer beside the pin bounds;
moves in later rounds swung branches by up to 0.06 ns either way (R55 trials 10 to 12). The closing layout (R55) has
every ``clk`` flop between 1.589 and 1.836 ns at the slow corner, a spread of 0.247 ns against the bar of 0.25 ns,
and its worst tree pin at 130 ps, within the bar. The spectrum SRAMs' clock pins lead the flops by 0.35 ns at most,
against the 0.80 ns that the window allows.

Size
~~~~

Cells by unit of the derivative's synthesis beside release 1.8's (both by ``tools/synth.tcl``, area of the standard
cells and, for the SRAM units, of their macros):

==================================== ============ ============ ============ ============
Unit                                  Release 1.8   Derivative  Release 1.8   Derivative
                                            cells        cells   area (um2)   area (um2)
==================================== ============ ============ ============ ============
MAC array                                  16,891       16,870      225,300      224,610
peak stage and divider                      3,568        3,615       47,998       48,492
pixel window                                2,163        2,171       47,515       47,562
template store, SRAMs and collars           1,237          700      629,924      544,958
register file                               1,036          909       21,224       19,920
sequencer                                     863          829       18,617       18,162
input stage                                   725          731       11,989       12,046
output stage                                  712          717       13,334       13,381
self-test controller                          609          613       11,134       11,653
tap broadcast                                 365          293        9,269        8,444
spectrum SRAMs and their collars              386          386      200,040      200,028
spare cells                                   252          252        3,767        3,767
bridge, resets, line statistics, top          545          611        9,925       10,540
total                                      29,352       28,697    1,250,035    1,163,562
==================================== ============ ============ ============ ============

The template store loses two collars, two SRAMs' pin and capture registers and half its read multiplexing (537
cells), and its macros shrink by 72,518 um2. The register file's self-test result fields drop from six to four, and
the tap broadcast selects between two capture words instead of four. The self-test controller gains the free cycle's
flag, gate and tags. The layout adds 5,762 cells against synthesis (release 1.8: 5,523), most of the difference in
hold buffers at the SRAMs' inputs (831 against 473), since the template SRAMs are clocked on their leaves (R49
trial 9). The closing layout has 34,456 placed cells, 5,759 over synthesis, against the goal of 34,900 (R55).

Verification
------------

This specification and the bit-exact reference model come before the RTL. The model writes the test vectors into
``tests/cases/`` from a committed generator. The self-checking top-level testbench is written from this
specification and :doc:`interface` by an engineer other than the RTL's author.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``workload``
     - back-to-back spectra at the full rate, results against the model, ``s_axis_tready`` high throughout, prints
       ``FIGURE cycles_per_point`` (goal 128) and ``FIGURE latency_cycles`` (worst point, limit 160)
   * - ``backpressure``
     - stalls of ``m_axis_tready``, no lost or reordered result, latency of the points after a stall
   * - ``framing_corners``
     - short, long and misflagged spectra, early and missing start of line, abort words; then threshold,
       window-edge, clamp and saturation cases (the former runs ``framing`` and ``corners``, one after the other
       since release 1.7)
   * - ``self_test`` (release 1.7)
     - eight self-tests of all six SRAMs, each with the faults that ``tests/cases/sram_faults.txt`` plants through
       the SRAM models (a bit stuck at 0 and at 1, a write that flips a bit of another word, a mask that lets a bit
       through, in each SRAM and through each port of a spectrum SRAM), each reported with its SRAM, port and
       address; a core reset after a failing test; a start that selects nothing; clean tests of all six SRAMs, of
       the second slot and of single SRAMs, each measured against its length; traffic after the tests
   * - ``config``
     - changes of ``THRESHOLD`` and ``AMP_SHIFT`` in traffic
   * - ``registers``
     - every register and template word written and read back, error responses; since release 1.7 the self-test's
       registers, the refused starts (with ``CTRL.ENABLE`` set, with ``STATUS.BUSY`` set, during a test), the
       refused writes and template accesses during a test, the input held off during a test, a test of all six SRAMs
       whose window is the self-test's power workload (``FIGURE bist_start_ns``, ``bist_end_ns``, ``bist_cycles``),
       the SRAMs' contents after it, and traffic with the templates reloaded
   * - ``core_reset``
     - core reset alone in mid-traffic at minimum length, first access and first beat after it; since release 1.7 a
       core reset at every element, background and port boundary of a slot, in each cycle of the windows where the
       enables switch (a test's start, the change of slot, a test's end), at 16 seeded cycles and once in test mode,
       each followed by an access in the first cycle after it, the self-test's registers and a word of each template
       SRAM, then traffic
   * - ``apb_reset``
     - APB reset alone during accesses, access in the first cycle after it; since release 1.7 an APB reset during a
       self-test, which runs on
   * - ``both_resets``
     - both resets together from a random start state
   * - ``reset_in_transfer``
     - each reset in each cycle of an APB transfer and of a template write, then a read-back of every template word
       and register
   * - ``stalls``
     - template writes beside running points, result-port stalls released while the next spectrum arrives, lines
       interrupted while a point waits for a result place, latency after each stall
   * - ``line_stats`` (release 1.3)
     - lines cut after one point, during a spectrum and before any result, a two-point line, saturation by a valid
       and by an invalid point, no saturation at exactly 32767 or on negative peaks, write 1 to clear and its race
       with a new event swept over a cycle, ``LINE_STATS`` read swept over the update cycle, ``rst_n`` in mid-line
       and around the accepting edge, ``presetn`` in mid-line, and ``LINES`` past 255

In release 1.3 the other runs check the new fields too: ``workload`` the valid counts of complete lines against the
model, ``registers`` ``ID``, the read-only ``LINE_STATS`` and its value after an abort word, ``framing`` lines cut
after 2, 3, 5 and 127 points and lines cut before any result, the reset runs ``LINE_STATS`` and ``STATUS`` bit 2
after every reset, and ``corners`` and ``framing`` the saturation flag against the bench's own arithmetic.

A second testbench of the same top, ``tests/template_access_tb.sv``, was written from this specification and
:doc:`interface` for release 1.2. It sends one line three times at the full rate, the first time quietly and then with
about 200 register-file reads and writes of template words a line, three in four of them to a template SRAM that the
array is not reading, and checks every read, every rewritten word and every result word, which it computes itself. It
fails unless each pair of accessed and read SRAMs gets at least five reads and three writes. The sign-off run counts
it for coverage and mutants; a release counts only the testbench above.

RTL assertions check that the two ports of a spectrum SRAM never address one word in one cycle and that the writer
never overwrites a word that the array still has to read. Since release 1.7 the benches run the SRAMs on the project's
models (``tb/models``), which equal the kit's (``make sram-model-compare``, 200,000 cycles of random traffic on every
port with the self-test enables switching, and a copy with a broken mask that must differ). The models assert, at the
macro's pins, that each self-test clock pin sits on its functional clock's net and that the self-test enable is steady
for two edges around every access; with ``+sram_faults=FILE`` they plant the listed faults in the self-test of the
listed number. Planted RTL faults of the self-test (``tests/faults/bist_*.patch``) must each fail the bench.

Surviving mutants. The release draw (the main bench alone) catches 26 of 30 mutants over all modules and 19 of 20 in
control logic. Of release 1.6's survivors, the generator of the synchronous reset (17) is now caught by the self-test's
reset cases, and a draw with the self-test's RTL gave three new ones, two of which the main bench now kills: the mask
element's last word (a mask fault planted in the last word of four SRAMs) and the test-mode branch of the
synchronous reset (a core reset and a self-test in test mode). The survivors are these, and no port can tell any of
them apart:

- The self-test read enable of template collar 3 stuck at 1. It matters only where the enable and a write are both
  high, when the macro returns the written word on its read data; the capture register takes the read data only a
  cycle after a read operation, which has overwritten them, and the functional port is not selected then.
- Bit 1 of the word compare in the input stage's ready rule stuck at 1, and ``!next_possible`` inverted in the term
  that chooses it. At 16 lanes the first-beat rule admits a spectrum only when the running point reads words 12 and
  above, so the word rule never holds ``s_axis_tready`` low; it stays as a guard for an 8-lane build, and its RTL
  assertion runs in every bench run.
- ``clk`` inverted at the clock pin of the register file's read-back gate for the high template half. The gate then
  opens on the falling edge and the register takes ``tpl_rdata[63:32]`` half a cycle later, while the template SRAM
  holds that word for the whole cycle; without delays the value is the same, and the APB read that returns it comes
  cycles later. The real edge is judged by the timing checks.
- ``u_mac_array.product_last_q`` never reset. The flag is loaded in every cycle and only feeds the lanes' sum-register
  enable; a flag left at 1 by a reset makes the lanes copy their accumulators into the sum registers once, and the
  peak stage reads them only after a pass of a new point has captured them again.

Release 1.9's RTL, with the derivative's ``ifdef`` blocks, gives a new draw at both macros (R49, and the same in the
release runs R52 and R56). At ``charlock_cpe`` the main bench alone catches 26 of 30 and 18 of 20: the four survivors above,
101 (``!next_possible`` inverted, as above) and 98, ``u_sequencer.latest_half_q`` inverted where a spectrum completes,
which changes only which half a line abort after the latest spectrum is charged to, an ordering the locked bench never
provokes. At ``charlock_cpe_tpl2`` it catches 30 of 30 (one set aside by the command's rule) and 18 of 20, with these
survivors, neither of which a port can tell apart:

- 97, the register-file access rule ``~tpl_write & tpl_read_next`` with ``~tpl_write`` stuck at 1: register writes
  then also wait for the array's read of the next cycle, as reads do, which only delays them; the APB bridge waits
  for the answer either way.
- 103, the input stage's first-beat word compare stuck at 1, the derivative's draw of the guard of the ready rule
  above.

Release 1.10's RTL gives a new draw at both macros with the same survivors (R61). At ``charlock_cpe`` the main
bench alone catches 26 of 30 and 18 of 20, the control survivors now numbered 99 (``u_sequencer.latest_half_q``
inverted) and 102 (``!next_possible`` inverted); at ``charlock_cpe_tpl2`` it catches 30 of 30 and 18 of 20, with 97
and 103 as above.

Project scripts check what the sign-off run does not measure. A scan shift simulation passes a pattern through every
chain. A short four-state simulation shows that no control output is unknown after reset. A timing script reports the
worst slack of the accumulator loop in each lane. Further scripts hold the placed design and the flow settings to the
utilization, keep-outs, pin sides, macro orientation, routing layers and scan chains stated here. A netlist check
(``make sram-cone-check``) walks back from every input pin of the template SRAMs but the clocks, and shows that no
pin register and no flop behind one, through its data input or its clock gate's enable, uses an asynchronous reset,
but for the flops of the derivative's read term named above.

Release 1.3: line statistics and amplitude saturation
------------------------------------------------------

Release 1.3 adds ``STATUS.AMP_SATURATED``, the read-only register ``LINE_STATS`` at 0x014 and version 0x02 in
``ID`` (see Line statistics and amplitude saturation in :doc:`interface`). Ports, pins, the result word, the port
budgets, the throughput of 128 cycles, the latency of 156 cycles and the resets are those of release 1.2. The change
is made as an engineering change order on the routed database of release 1.2, so the RTL and the flow of release 1.2
stay as they are, and the change is kept as patches in ``eco/``.

Saturation. The peak stage already forms the clamp condition for the amplitude: the shifted peak is not negative,
and either its bits above 15 are not all zero or the rounded value reaches 32768. A new flop ``amp_saturated_q``
takes that condition ANDed with ``quotient_valid`` on every cycle, so it pulses together with ``result_valid`` for a
point whose amplitude was clamped high. The register file sets its sticky ``amp_saturated_flag`` from that pulse with
the rule of the other two flags: a clearing write in the cycle of a new event leaves the flag set.

Line statistics. A new unit, ``u_line_stats`` (``cpe_line_stats``), watches the result port. A word counts when
``m_axis_tvalid`` and ``m_axis_tready`` are both high. Two running counts of 7 bits, ``point_count_q`` and
``valid_count_q``, count the words of the line in progress before its last word, which are at most 127. A word
without ``m_axis_tlast`` adds one point, and its bit 31 to the valid count. The word with ``m_axis_tlast`` loads the
four fields of ``LINE_STATS`` in one edge and returns both counts to zero: ``POINTS`` is the point count plus one
unless the word is the line-abort word, which is the only word of value zero, ``VALID_POINTS`` is the valid count
plus the word's bit 31, ``ABORTED`` is 1 for the abort word, and ``LINES`` counts up by one, wrapping at 256. A
line interrupted before its first complete spectrum sends no word, so it is not counted in ``LINES``. The
fields are flops of the ``clk`` domain cleared by the core reset, and the register file reads them in the cycle of
the access, so a read takes all four from the same edge.

Clocking. The running counts load on the accepted handshake, so they are port registers of ``m_axis_tready`` like
the output stage's ``out_valid_q``. They take the ungated ``clk`` with an enable in logic, so their clock arrives
with the other result-port registers. They hang on clock-tree leaves that drive fewer than eight pins, the kit's
fanout limit, at most two new pins a leaf, so that no leaf's arrival or slew moves much. The handshake only selects
the next counts, which are formed from registers, because ``m_axis_tready`` arrives late in the cycle. The 25 flops
of ``LINE_STATS`` load only at the end of a line and take a new clock gate, ``u_stats_gate``, enabled by the
accepted last word. Only the gate's enable sees ``m_axis_tready``. The kit's only gate with a test enable is a weak
cell, so the gate is copied, one copy for three flops (four gave 154 ps of clock slew against the limit of 150), and
each copy takes a tree net one level above the leaves, so that its own delay stands in for a leaf buffer's. The
saturation pulse and the sticky flag are single flops on the ungated ``clk``, like the other status flags.

Size. The change adds 41 flops (7 + 7 running counts, 8 + 8 + 1 + 8 fields, the saturation pulse and flag), one
clock gate, about 55 to 110 cells of counting and compare logic (two 7-bit counters with hold and clear, two 8-bit
adders, the 8-bit line counter and a 32-bit zero compare) and about 30 to 50 cells for the read multiplexer's new
inputs, so about 130 to 200 cells before the clock gate copies and buffers. Synthesis of the patched RTL gave 139
cells for the line statistics unit and 50 more in the register file (run R21). Cells that the patched netlist has in
common with the database, such as the amplitude clamp and the unchanged parts of the read multiplexer, are taken from
the database instead of being copied.

Method. ``make eco`` applies the patches to a copy of the sources, synthesizes the patched RTL with the script of
release 1.2, and runs the change on the routed database of release 1.2. The endpoints whose function changed are
found by simulating both synthesized netlists on the same random vectors, with registers, gates, macros and ports as
inputs. Their fan-in cones are copied in from the new netlist (register names match), and wherever a routed net has
the function of a cone's net, that net is taken instead of a copy. Cells that then drive nothing are removed. The new
flops become scan flops, spliced as one segment into the ``clk`` chain that passes nearest, so that only one scan link
of the release is cut. The new cells are placed with every other cell locked, and only the changed nets are routed
again. A load far from every net of an existing source hangs on a buffer of its own beside that net. Timing repair
holds every cell and net of release 1.2, and no cell of the existing clock trees is resized or moved. The final
netlist is proved equal to the synthesized patched RTL by the sign-off run. Release 1.3 had its own sign-off
configuration, ``signoff/charlock_cpe_eco1.toml``, with the limits and goals of release 1.2 and a frozen table against
the database of release 1.2. Release 1.4 takes the change into the sources, and that method, its patches and its
configuration remain at release 1.3's commit.

Release 1.4: base layout for metal-only changes
-----------------------------------------------

Release 1.4 takes the function of release 1.3 into the design's own sources and lays the block out anew from
synthesis at 7.60 ns, as the base that the chip's next mask set starts from. Later changes are to be made in metal
alone on its routed database, so the layout carries spare cells and a version field that metal can set. The ports,
pins, result word, port budgets, schedule, resets and registers are those of release 1.3, and the abstract has its
pins, supply straps and obstructions.

Sources. The RTL, the model and its tests, the second testbench and ``design.json`` take release 1.3's patches. The
RTL differs from release 1.3's patched RTL in three places, each for a finding of this release:

- The line statistics count from a registered handshake. Four flops take ``m_axis_tvalid & m_axis_tready``, the
  output register's ``m_axis_tlast``, its bit 31 and whether the word is non-zero on every edge, and the running
  counts and the four fields load one cycle later from those. ``m_axis_tready`` then reaches the output stage's
  handshake registers and one flop of the statistics, as in release 1.2, where in release 1.3 it also enabled the
  14 running-count flops and the statistics gate, which took 0.52 ns of its margin (run R21). The fields change at
  the end of the cycle in which ``line_sync`` is high, one cycle later than in release 1.3 (see :doc:`interface`). The
  locked testbench accepts either value of a read that meets the update, and its ``line_stats`` run sweeps such
  reads over the update. The running counts are no longer port registers, so they load through a gate of their own,
  ``u_count_gate``, opened by the registered handshake.
- ``ID`` bits 15:8 come from ``cpe_version_ties`` in the register file (see below) instead of a constant.
- The top instantiates twelve spare groups, ``g_spare[0..11].u_group`` (``cpe_spare_group``).

Spare cells. The set is sized for a change of up to 16 new flops and 120 gates anywhere in the control logic (register
file, sequencer, input, peak and output stages, line statistics), with each cell of that logic within about 200 um of
a group with a flop. Twelve groups meet that distance over the control logic as placed, so a group needs two flops and
ten gates. We give each group 12 gates, since a change seldom draws evenly on all groups, and one delay cell and one
antenna diode, which a change with the fill and the cells frozen could not add otherwise. The mix follows what a
small change of control logic needs: inverting gates of two inputs for conditions and enables, an AOI and an OAI for a
set-or-hold term, an XOR for a counter bit or a compare, a multiplexer for a select, and a buffer and a delay cell for
the repair of a long or a fast path.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 26 8 40 26

   * - Cell
     - Count
     - Inputs tied to
     - Leakage state (typical)
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - all low: ``RESET_B`` held, so ``Q`` holds 0
     - lowest of the cell
   * - ``sg13g2_slgcp_1``
     - 1
     - ``GATE`` and ``SCE`` low, so ``GCLK`` stays low
     - the only state in which it cannot toggle
   * - ``sg13g2_nand2_1``
     - 2
     - ``A`` high, ``B`` low
     - lowest
   * - ``sg13g2_nor2_1``
     - 2
     - both high
     - lowest
   * - ``sg13g2_inv_1``
     - 2
     - low
     - lowest
   * - ``sg13g2_a21oi_1``
     - 1
     - ``A1`` high, ``A2`` and ``B1`` low
     - lowest
   * - ``sg13g2_o21ai_1``
     - 1
     - all low
     - lowest
   * - ``sg13g2_xor2_1``
     - 1
     - ``A`` high, ``B`` low
     - lowest
   * - ``sg13g2_mux2_1``
     - 1
     - ``A0`` and ``S`` low, ``A1`` high
     - lowest
   * - ``sg13g2_buf_1``, ``sg13g2_dlygate4sd3_1``
     - 1 each
     - high
     - lowest
   * - ``sg13g2_antennanp``
     - 1
     - none, a diode has no gate
     -
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3, 2
     - at most eight pins each, the kit's fanout limit
     -

The twelve groups hold 24 flops, 12 clock gates, 144 logic gates, 12 diodes and 60 tie cells, 252 cells and 3,767 um2 of
cells (run R24), and the version field adds 16 tie cells. Every output of a spare is left open. The states come from the
typical Liberty's leakage tables, lowest of each cell: the NAND2 with ``A`` high and ``B`` low leaks 43 pW, against 49
to 165 pW in its other states.

Spare clocking. The kit's leaves are full at eight sinks, and a change with the clock tree frozen cannot add a clock
buffer, so each group's flops sit behind the group's own spare gate, which hangs on a leaf of the ``clk`` tree. Both
of the gate's enables are tied low, so the spare flops see no edge in any mode and never toggle. A change that takes a
spare flop moves the gate's ``GATE`` tie to the enable it needs and its ``SCE`` tie to ``scan_en``, connects the flop's
``D``, ``RESET_B`` and scan pins, and takes its ``Q``. The timer treats the tied gate as a stopped clock, so the spare
flops are unclocked registers with no timed path, which the sign-off run accepts. The spares stay out of the scan
chains. The stitching, the clock tree measure and the spare check find them by connectivity alone: a flop behind a
clock gate whose enables come from tie cells, with its output driving nothing, and a gate whose outputs drive
nothing. A spare that a change takes is then checked like any other cell.

Spare placement. The groups are placed by query after the timing-driven global placement. Twelve centres are chosen
by farthest-point selection over the control units' cells, a clock gate counted at the middle of its registers,
where the tree builder moves it, and refined to the middle of the cells nearest to each. The tree and its repairs
then move some control cells, one inverter by 650 um in run R23, so the clock tree stage places the groups again
on the cells as they stand and hangs each spare gate on the nearest leaf with room under the fanout limit. Synthesis
keeps the groups as instantiated (``set_dont_touch``), and placement keeps the spare gates, ties and diodes out of
repair. ``make spare-check`` reports the spares by kind and fails where a control-logic cell lies more than 210 um
from the nearest spare flop.

Version field. ``cpe_version_ties`` holds, for each bit of ``ID`` 15:8, one ``sg13g2_tiehi`` and one
``sg13g2_tielo`` and takes the bit from the one that the parameter selects. A metal-only change sets any version by
moving that connection. Synthesis keeps all sixteen cells (``set_dont_touch``). Placement leaves them out of its
shared-tie step by instance path and sets them side by side in one row, in bit order, high before low, on the row
nearest the register file's read data registers of bits 15:8, clear of every blockage, held in place from then on.
The sign-off run's bench on the final netlist reads ``ID`` as 0x4350_0210 (``registers`` run), and ``make
version-ties`` finds each pair side by side with one cell connected, and reads version 0x02 from the connections.

Clock tree. The skew is taken over the flops, as the spread of their clock arrival at the slow corner on the
extracted layout, with the SRAM clock pins, which the tree feeds at least 0.3 ns early on purpose, and the clock
gates' pins reported beside it (``make clock-tree``). What sets it is the lanes' sum registers, which release 1.0 hung
one level early on purpose (their gate takes the MAC gate's own tree net, so that the plain-wire capture of the
accumulator keeps its hold), against the latest gated branches. A ``sg13g2_buf_1`` ahead of each sum gate now takes
back part of that lead. Splitting each lane's MAC gate in two also narrowed the spread, to 0.22 ns, but the tree grew
a level, to 2.10 ns of insertion delay, and repair took 1,100 more cells, and a gate of its own for each tap group
moved the latest branch to the window's gate at 2.00 ns (run R23), so neither was kept. The results are in the Status
section below.

Routing. Global routing overflowed in two places in release 1.2 (run R18): at the middle of the lane grid's east edge,
where the lanes' 544 sum wires met the peak stage's group multiplexer, and at the inner corner of the lower spectrum
SRAM, where the template words and the register file's write data turn between the gap and the middle band. The group
multiplexer's first gates now stand in row strips along the grid's east edge (see Floorplan), which cleared the
first place without cost. The multiplexer in a gap between the grid's middle columns cleared it too, but its 400 um
to the comparators cost about 500 cells of repair and 0.08 mW over the power goal (run R23). At the corner, the gap
between the spectrum SRAMs and the grid is 120 um and the SRAMs' east edges end at a gcell boundary.

Result port margin. The registered handshake takes the statistics off ``m_axis_tready``. The remaining paths from the
port are the output stage's handshake registers and ``line_sync``'s register, which stands by its south pin, 765 um
from the output stage, with an unbuffered wire that the placement estimate took for fast. The flow repairs those
paths against a budget 0.85 ns tighter than the written one, in the closing repair on the extracted wiring too, so
that the views keep the planned margin.

Antennas. The router's own antenna check credits a driver that only a higher metal joins, and passed long Metal2 runs
into SRAM address pins whose ratio reached 232 to 321 against 200 by the rule that sign-off applies (run R23). The
flow checks the routed layout by that rule in the open timer and puts a diode beside each pin that breaks it in the
closing repair.

A metal-only change on this base keeps the fill and every cell, and connects spares and version ties in metal. How it
is made is in :doc:`integration`.

Release 1.5: a metal-only change for STATUS.EDGE_PEAK and version 0x03
----------------------------------------------------------------------

Release 1.5 adds ``STATUS.EDGE_PEAK`` (bit 3) and reads version 0x03 in ``ID``, as a change in metal alone on the
routed database of release 1.4, so that the chip's next revision keeps every front-end mask. (This section describes
release 1.5 as it was made. Its patches, faults, configuration and change stage live at commit ``1461794``, from
which it rebuilds; release 1.6 took its function into the sources, see Release 1.6 below.) The flag is specified in
:doc:`interface`; its event is ``quotient_valid & window_edge & above_threshold`` in the peak stage, the point that the
result word marks invalid only because of the edge.

Sources. ``rtl/`` stays release 1.4's, as the lock holds it. The change lives in ``eco/`` as patches that the build
applies to a copy (``eco/rtl.patch``, ``eco/model.patch``, ``eco/bench.patch``; ``eco/design.json`` names the copy).
The patched RTL describes what the masks hold, register by register:

- ``cpe_spare_group`` gets ``TAKE_FLOP_0``: where it is set, flop 0 takes ``clk`` itself, the core reset and its data
  from the group's ports, and the group's spare gate takes its first tie-low as its clock; every instance keeps its
  name. The top sets it for groups 10 (``EDGE_EVENT_GROUP``) and 2 (``EDGE_FLAG_GROUP``), the groups that the layout
  stage chooses, and the stage stops if its choice differs.
- ``cpe_peak`` gives the event term, ``result_edge_peak``; group 10's flop registers it beside the peak stage, so
  that the pulse comes with ``result_valid``, as the saturation pulse does.
- ``cpe_regs`` holds the flag's set, clear and hold terms (``edge_peak_next``, the rule of the other sticky flags),
  the read term (bit 3 of ``STATUS``) and version 0x03; group 2's flop is the flag, under the core reset.

Sign-off's ``equiv`` compares the change's netlist with the patched RTL synthesized by release 1.4's script, with
the spare flops paired by name and no renaming in the netlist; the combinational spare gates that implement the
terms are compared as the registers' next-state functions.

Why two flops. The comparison with ``THRESHOLD`` reaches ``result_word[31]`` at 7.69 ns of the 7.60 ns cycle on the
slow corner (0.93 ns of slack there), and the register file's flags stand 1.3 mm west of the peak stage. A flag set
from the comparator in the same cycle would need about 1.5 ns more. The event is therefore registered by the peak
stage and the flag sets a cycle later, at the same time as ``AMP_SATURATED``. The comparison into the event flop is
then the change's tightest path, +0.683 ns at the slow corner (run R26).

Which spares, where. The layout stage (``eco/edge_peak.tcl``) finds every object by query on the netlist as laid out
and chooses the group for each flop by the least sum of distances from the group's flop to the pins that its cells
tap: group 10, 150 um from ``quotient_valid``, ``window_edge`` and the threshold comparison, for the event, and group 2,
896 um in sum from the six register-file pins, for the flag (group 3 came second at 1,175 um). The event's NAND2 and
NOR2 are group 10's; the flag's AOI21, inverter, NAND2 for the clear, the OAI21 with ``A2`` left on its tie-low as a
NAND2 for the read select, and the multiplexer are group 2's. The read term passes through the multiplexer into one
input of the NAND3 that forms ``ack_rdata[3]``'s next state: the multiplexer gives the register multiplexer's term,
or the complement of a read in execute when the flag is set and ``STATUS`` is addressed. The 1,309 um wire from the
event flop to the flag's AOI21 takes two repeaters at points spaced at most 500 um apart, each the nearest other
group's buffer: group 7's buffer, and group 4's delay cell, since group 4's buffer has its output under a neighbour's
held wire. Two spare cells whose outputs the held wiring covers (group 2's first NAND2 and group 4's buffer) were found by
the first routing pass and left out by the second; their pins had been open in release 1.4, so the router had run
other nets over them.

Clock, reset and scan. A taken flop is clocked from a leaf of the frozen ``clk`` tree, not from behind its spare
gate, which would make it arrive a gate delay late (CR5-1); the gate's ``CLK`` moves to its tie-low. Group 10's gate
hung on a flop leaf (``clknet_leaf_112_clk``, whose other loads are flops), and its flop takes that leaf pin. Group
2's gate hung on a leaf that feeds clock gates and buffers a tree level early, whose pins arrive at 1.38 ns at the
slow corner against 1.64 to 1.85 ns at the flops: a first layout put the flag's flop there, and the skew over the
flops rose from 0.206 to 0.471 ns (``make clock-tree``). The stage therefore takes the gate's leaf only where it is a
flop leaf, and otherwise the nearest flop leaf of the ``clk`` tree with fewer than eight loads, here
``clknet_leaf_42_clk`` (five flops, driver 14 um from the flag's flop). ``RESET_B`` comes from the core reset tree's
nearest net with fewer than eight loads. The ``scan_en`` tree's leaves are full at eight loads, so each group's buffer hangs on the nearest leaf and takes the
leaf's nearest load and the flop. The flops join the nearest link of a ``clk`` chain (chain 6 for the event, chain 0
for the flag). A link with less than 0.15 ns of shift-mode hold on wires estimated from the placement takes its
group's delay cell. None does in release 1.5 (0.200 to 0.313 ns); with the flag's flop on the early leaf the link out
of it had estimated 0.038 ns and took group 2's delay cell.

Routing. The router also moves neighbouring nets and the clock trunks on a routed database, so the stage holds every
other net: in a scratch session from the edited DEF each held net's wiring becomes special wiring of the same shapes,
the changed nets lose their wires and are routed alone (global and detailed routing, Metal1 to Metal5), and their
wiring is spliced into the edited DEF, so that every other net keeps its wiring byte for byte (CR5-4). The changed
nets are the 45 whose pins the change touches, which bounds ``nets_rerouted``. ``make eco-masks`` lists the mask layers
that differ from release 1.4's.

Verification. The patched model marks edge peaks, and the patched main testbench tracks ``EDGE_PEAK`` in every run
from the cases' points (the ``workload`` case has six, ``corners`` three and ``framing`` five) and checks it, with
version 0x03, in every ``STATUS`` and ``ID`` read. Its ``line_stats`` run adds the flag's own cases: a point at lag 0
and at lag 63, an interior valid point, an edge point below the threshold, an all-zero spectrum at ``THRESHOLD``
1000 and at 0, the flag kept over a later point and over a write of 0, of 0x7 and of 0xF to another register, cleared
by a write of 1, ``presetn`` alone, a core reset in traffic with a read of ``STATUS`` in the first cycle after it, and
the write-1 and read races swept over 64 cycles against ``AMP_SATURATED``, which the same point sets in the same
cycle. The ``core_reset`` run adds a core reset at each of 160 cycles after a spectrum's last beat. Eight planted faults
(``eco/faults/``) take out the set, threshold, clear, hold, race, read, reset and version terms one at a time, and each
must fail the patched bench (sign-off's ``faults`` check).

Release 1.6: the all-layer re-spin of release 1.5
-------------------------------------------------

Release 1.6 replaces release 1.5 in the chip's next revision, which remakes every mask. The function at the ports and
registers is release 1.5's (``STATUS.EDGE_PEAK``, ``ID`` 0x4350_0310), with the same outline, pins and supply straps;
the layout and the views are its own.

The flag's registers. Release 1.5 built the edge peak event and the flag from spare cells. In the sources they are
now ordinary registers of the units whose function they are, written as their neighbours are:

- ``cpe_peak`` registers the event, ``edge_peak_q <= quotient_valid & window_edge & above_threshold``, in the same
  always block and under the same core reset as ``amp_saturated_q``, so that the pulse comes with ``result_valid``;
  ``result_edge_peak`` is its output.
- ``cpe_regs`` holds ``edge_peak_flag`` beside the other three sticky flags, with their rule: set by the event, cleared
  by a write of 1 to ``STATUS`` bit 3, an event in the cycle of a clearing write leaving it set, and reset by the core
  reset. ``STATUS`` reads it in bit 3, and ``ID_VERSION`` is 0x03, which ``cpe_version_ties`` makes from its tie pairs.
- ``cpe_spare_group`` is release 1.4's again, and the twelve groups are complete (252 cells).

So the event and the flag moved from spare groups 10 and 2 to the peak stage (one flop, one AND term) and the register
file (one flop and its set-or-hold term); the cells-by-unit table below counts them there. The eight planted faults
of release 1.5 are rewritten as patches of these lines (``tests/faults/``) and each must fail the bench.

Clock tree. Release 1.4's tree missed the slew bar of 130 ps at the slow corner by 47 ps at an upper buffer's input and
at 639 pins, mostly leaves of ``sg13g2_buf_2`` driving eight clock pins; a tighter slew aim for the tree builder cost
350 cells and still left 198 ps at an upper level (R23). Release 1.6 keeps the builder for the structure and its
balance, and then fixes the slews where they arise, on the floorplan as it stands (``flow/cts.tcl``):

- The root buffer is ``sg13g2_buf_16``: the port sits at the south-west corner, and the trunk to the middle of the die
  runs about 1.4 mm through three levels.
- A clock gate is a cell of size 1, and the builder hung a gate's first buffer up to hundreds of microns away, so that
  the gate drove the long wire (0.16 ns at the far end). That buffer now moves beside its gate, and is at most
  ``sg13g2_buf_8``, whose input the gate drives within the aim; where the net beyond needs more, a second buffer of
  ``sg13g2_buf_16`` beside the first takes it (64 gates moved their buffer in R30 trial 9, two took a buffer of their
  own).
- Every tree buffer whose loads see more than 0.100 ns on the placement estimate at the slow corner takes the next
  size (349 buffers in R31, mostly leaves from ``sg13g2_buf_2`` to ``sg13g2_buf_4``). The estimate read within 7% of
  the extracted slew for nine leaves in ten, so 0.100 ns keeps the leaves under the bar, and the leaves that meet it
  as they are stay small.
- The wires of the largest buffer are left to the routed stage, which judges them on the wiring as extracted (below).

Those changes move some branches off the builder's balance, and the skew over the flops then reached 0.27 to 0.32 ns
in the first trials. A balance step (``balance_gated_branches`` in ``flow/setup.tcl``) takes the median flop's arrival
as the aim: a functional gate whose flops lie more than 0.08 ns from it moves its clock pin to the net of the ungated
tree that brings its whole branch within that window nearest the median (a net of ``sg13g2_buf_4`` or larger, with a
pin within 200 um and room under the fanout limit of 8); an early gate or an early ungated leaf of flops alone takes a
``sg13g2_buf_1`` ahead of it, unless its registers take a port, whose budgets count on their place in the tree. The
sum gates keep the per-lane delay of release 1.2 only where their registers lead the lane's accumulators.

The routed stage (``flow/eco.tcl``) extracts the wiring as sign-off does, with OpenRCX in the open timer on the DEF and
the kit's rules: the layout tool's own extraction read a long clock net's resistance at half of sign-off's, and clock
slews 9 to 20% short (R30 trial 32). On that extraction it repairs any clock pin over 0.115 ns in a round of its own
(the next buffer size; a move of the load to a nearby net of the same gating that arrives in time; or, for a gate at
the end of a long wire of the largest buffer, a repeater halfway, which then moves with the gate), balances the
branches again where the spread is over 0.20 ns, and only then makes the timing repairs. In the closing layout one gate
took a repeater: the register file's access gate, 744 um from its buffer at the south-west corner, which sign-off read
at 139 ps without it.

Floorplan and grid. Outline, pins, pin order and the TopMetal1 straps are release 1.4's (``make lef-compare``). The
changes, each judged in R30:

- The spectrum SRAMs' inner edges lie on the global router's grid (the lower SRAM's top edge 0.35 um above a gcell
  line, the upper SRAM's bottom 0.36 um below one), so that the row of gcells along each edge keeps its capacity: the
  lower SRAM's top edge covered a third of its row and cut that row's capacity from 19 to 15 tracks at the corner
  where the control region's nets leave eastwards (trials 11 to 15).
- The via stacks from the rails to the TopMetal1 straps are two cuts across instead of the straps' 4 um: at full
  width they took about eight vertical tracks of Metal2 and Metal4 under each strap at every rail, and global routing
  overflowed beside a strap's via column (R24; trial 11, a capacity of 7 against 18 to 21 around). The straps are
  unchanged, and the static drop stays under 0.1% (see the README).
- The band that kept cells sparse past each spectrum SRAM's inner corner (R19, R23) is gone: with it and without it,
  the trials left 0 to 3 tracks over, while the layouts with it had the pixel window's branch late in the tree and
  setup at +0.42 to +0.43 ns (trials 29 and 33), and those without it met both (trials 28, 31 and 32).
- The peak stage's cells keep two sites of room on each side in placement: its scan multiplexers took the lane sums
  of all sixteen lanes and overflowed a gcell edge in R24 and in trials 8 to 15, and not from trial 18 on.
- Global routing weighs no net by slack: on the same placement it left 3 tracks over in place of 7 (trials 13 and 15).

Lanes. Each lane's accumulator loop must keep R19's slack less 0.10 ns. R24 found the first-tap flag launched from an
ungated leaf up to 0.16 ns after the accumulator's gated branch captured. With the balance above the flag launches
at most 0.067 ns after its lane's earliest accumulator captures (lane 2) and in ten lanes before it, on the
sign-off extraction at the slow corner of R31. The bar itself is carried into repair: each lane's accumulator setup
checks take extra uncertainty so that repair holds them to R19's figure less 0.05 ns (``lane_setup_targets``). No
constraint or view carries it.

Timing, hold and spares. Repair aims at 0.50 ns of setup; the routed stage repairs setup below +0.47 ns and hold below
+0.09 ns on the sign-off extraction, against the release bars of +0.45 and +0.080 ns. The SRAMs' clock pins move to a
net of their tree at least 0.4 ns earlier (0.3 ns before; and since release 1.8 at most 0.8 ns earlier), which the template SRAMs' read paths into the capture
registers need (+0.43 ns in trial 19). Each spare gate hangs on an ungated leaf of ``clk`` that clocks flops (the
gate's leaf in release 1.5's first layout fed only gates and buffers, and a flop taken from it arrived at 1.38 ns
against 1.64 to 1.85 ns at the flops). The routed stage checks the distance from each control-logic cell to the
nearest spare flop against 205 um, and moves a spare group's flops onto free sites towards a cell beyond it, or the
cell towards them where no site is free; in the closing layout one inverter of the line statistics moved 20 um.


Release 1.8: at-speed test and the clock tree
---------------------------------------------

Release 1.8 adds a launch-on-capture transition-delay set with its timed mode, and brings the clock tree back within
its bars. It is an all-layer re-spin under release 1.4's outline, pins and supply straps, with release 1.7's function,
RTL and ``ID`` 0x4350_0410: no RTL file changed, since no report, review or failing test asked for a change.

At-speed test. The ``atspeed`` mode, the generator's fault model, frames, classes, fill and checks are under Test,
At-speed test, above. The stuck-at set stays its own set with its own bar, made first on the same netlist.

Clock tree. The causes that release 1.7's closing layout showed, and their fixes, are under Clock tree above and in
R44: the clock gates stand at the middle of their loads before the tree is built; each root buffer stands beside its
port; the SRAMs' functional clock pins take a net 0.40 to 0.80 ns early, or stay on their leaf; the tree stage's slews
on the placement estimate are compared with the extraction at the routed stage. The routed stage then resized one
buffer and added no repeater, and its balance round brought the flops' spread to 0.237 ns.

Port hold. The result outputs kept 0.068 ns of hold at the fast corner with the chip balanced to release 1.7's views
(R44 trial 1), against 0.080 ns at both balance points; the routed stage now repairs their hold with 0.06 ns of margin
(``output_hold_margin``), which keeps them at 0.156 ns there and 0.198 ns at release 1.8's own balance point.

Size. The layout has 34,869 placed cells and 576,546 um2 of cell area in trial 1 (R44), under release 1.7's goals of
35,800 and 582,000 um2, which stand; trial 2 adds the result outputs' hold buffers (R45 gives its figures).

Release 1.7: production test
----------------------------

Release 1.7 adds the block's production test and is an all-layer re-spin under release 1.4's outline, pins and
supply straps. The function at the ports is release 1.6's with the memory self-test's registers and ``ID``
0x4350_0410 (:doc:`interface`).

Self-test. The controller, its two sequences and the six collars are described under Memory self-test above. They take
1,443 cells of the synthesis, and the register file about 170 more for the self-test's registers. Two designs gave
way to the floorplan check's ceiling of 53.5% (R34): the collars compare after the capture registers that the
functional reads already use, with a read register of their own only for port A of the spectrum SRAMs, and the
sequences' registers drive the self-test pins without pin registers in the collars. The first design, with both,
put the floorplan at 53.43% and could not meet the clock: a compare straight from the SRAM's read data missed setup
by 0.935 ns at the tree stage.

Scan test. The capture mode is timed (Test, above), and the project's own test generator makes the stuck-at pattern
set for the final netlist (Test generation, above). Three attempts at judging the shift paths' faults brought the
coverage to 97.77% (R35); what stood between it and the bar were the cones that no scan flop sees, those of the
SRAMs' inputs, whose buffers and hold delay cells the layout's repair makes. The observe points (Test generation,
above) see them, with about 410 cells that the floorplan check's room takes (R40).

Floorplan and placement, each judged in R34, R36 or R40:

- Each collar has a region along its SRAM's pin edge, found by the collar's name and the SRAM's master and
  orientation: a template collar beyond its SRAM's capture band, a spectrum collar beside the pins
  (``flow/global_place.tcl``, ``collar_band``). Left free, the south template collars settled 250 um from their
  capture words, at the lower spectrum SRAM's east corner, where global routing overflowed by 11 tracks.
- The cells are kept at 15% over each spectrum SRAM's inner east corner, from two gcells inside the SRAM's inner edge to
  60 um past it and from 60 um west of its east edge to the lane grid (``corner_relief``, ``corner_density``). The
  register file sits by the lower corner, and with the self-test's registers its write data and read multiplexer nets
  overflowed the gcells there by 12 tracks; the upper corner overflowed by one once the spare groups moved.
- The observe points stand in the first row beside each SRAM's halo on its pin edge, each XOR at its inputs, and the
  two template SRAMs whose pin edge reaches under a spectrum SRAM have two trees each, split 60 um short of the
  spectrum SRAM's east end; with one tree an SRAM, the tree's wires crossed the channel's mouth there and global
  routing overflowed by 20 to 29 tracks (R40).
- The spare groups' centres come from a greedy cover of the control cells: on a 20 um grid, a disc covers the first
  uncovered square of a sweep from each side in turn, at the square within the radius that covers most, for the
  smallest radius at which twelve discs suffice, and the sweep whose centres lie nearest the farthest cell wins. The
  farthest-first centres of release 1.6 left 248 and 261 um once a centre fell into a partial blockage and was
  legalized out of it, or once the tree moved control logic.

Clock tree. The tree's structure and repairs are release 1.6's. The self-test's clock pins share their ports'
functional clock nets, so each template SRAM's clock net has two clock pins and each spectrum SRAM's four; they read 48
to 58 ps at the slow corner. The slew at the slow corner stays over the project's bar of 130 ps: at 17 pins of two clock
gates' second stages and an upper net in the first closed layout (R36), and at 2 pins of a repeater ahead of a
capture gate and 1 of ``pclk``'s root in the layout with the observe points (R41), where that repeater also made the
capture branch the tree's latest and the flops' spread 0.283 ns against the skew bar of 0.25 ns. The repairs tried
(R36, R40 trials 7 and 8) traded one of these bars against another or against setup.

Hold. Some 400 hold buffers more than in release 1.6 sit on the SRAMs' self-test data and mask pins, which the
sequences drive across the die (852 in R34 trial 5).


Release 1.10: a functional change on release 1.9's layouts
----------------------------------------------------------

Release 1.10 changes the RTL of both macros (``STATUS.BUSY`` with a held spectrum, the self-test start refused while
one is held, and the self-test start and selection cleared by ``core_srst``; :doc:`interface`) and makes the change
on release 1.9's routed databases, whose placement, clock trees and wiring stay as they were. The flow lays out
release 1.9's RTL, which ``eco/release19_rtl.patch`` makes from this RTL in a copy in the build folder, with release
1.9's flow, and goes on only if the routed and repaired DEF (``5_3_eco.def``) is release 1.9's byte for byte
(``eco/release19_layout.md5``, from a build of its release commit whose final DEFs are R45's and R55's). Then:

- ``eco/eco_plan.py`` simulates both synthesized netlists and the routed one on the same random vectors, with the
  registers, clock gates, SRAMs and ports as inputs. An endpoint whose values differ has changed. An endpoint whose
  values agree but whose cone differs in structure between the two syntheses is decided by a SAT proof on both cones,
  in which the parts of equal structure are one variable: a register write decodes a dozen address bits, so random
  values can agree where the functions differ (values alone missed the error flag of a refused self-test start and
  the start's own clear). A changed endpoint takes the new synthesis's cone, copied into the routed netlist, and a
  routed net is used in place of a cone net only where a proof shows the same function. A register whose reset the
  change takes off is the same register under the name that synthesis gives its new kind, and is renamed in the
  database. Cells that the edits leave without a load are removed; cells that had none before, such as the spare
  cells, stay.
- ``eco/change.tcl`` makes the edits, places the new cells on free sites with every other cell locked, and routes the
  changed nets; ``eco/change_repair.tcl`` times the result on the extraction and may repair only the new cells and
  changed nets, every other cell and net being held. The final stage then fills and writes the layout as before.

The change at ``charlock_cpe``: 17 endpoints (the sequencer's busy register, the register file's error flag, the
self-test start and the six selection bits with their resets, and the selection's clock-gate enable), 27 cells
copied and 2 ties added, 6 cells removed, 7 registers renamed, 78 nets routed again. At ``charlock_cpe_tpl2``: 13
endpoints, 27 cells copied, 3 cells cloned and 1 tie added, 5 removed, 5 renamed, 75 nets. Sign-off proves each final
netlist equal to the synthesis of this RTL (``equiv``) and to the RTL (``rtl``).


Status
------

The RTL was frozen at commit ``be6ce7c``. One change followed for release 1.0, for clock gating throughout (commit
``88e8232``): the register file, the bridge and the rarely loaded groups of the input stage, the sequencer and the
output stage now take gated clocks (see Clock gating above). Later changes need a reason from a report, a review or
a failing test.

Release 1.1 changed three units, with the function, the interface and the schedule unchanged:

- The peak stage scans four lanes a cycle and divides one bit a cycle (``92433d6``, ``6b225af``), from R1's unit
  table, where it stood at twice its estimate. Its plan was written here first (``a7b787c``) and reviewed before the
  RTL (rows PR-1 to PR-3 of the design review).
- The template SRAMs' write data and address registers load through clock gates (``5eefe3f``, ``79b0724``), and the
  lanes' pipeline flags are registered once a group (``d8f1d4f``), both from the sign-off power table (run R14).

Release 1.2 closes the same block at 7.60 ns, with the function, the interface, the schedule, the outline, the pins
and the supply straps unchanged. The RTL gained two register copies from the closing report of release 1.1 and a
layout of its RTL at 7.60 ns (runs R15 and R17): one tap copy for each pair of lanes and the first-tap flag once a
lane (``b6a639b``), planned here first (``e5ecd2f``, ``5210db5``) and reviewed before the RTL (rows GR-1 to GR-8 of
the design review). The flow moved the spectrum SRAMs 60 um from the west edge, keeps the gap between them and the
lane grid for routing, and builds the clock tree to a skew limit of 0.08 ns (run R18).

Release 1.3 adds ``STATUS.AMP_SATURATED``, ``LINE_STATS`` and ``ID`` version 0x02 as a change on the routed database
of release 1.2 (see the section above), planned here first (``0bae2c7``) and reviewed before its patch (rows EC-1 to
EC-5 of the design review). The RTL, constraints and flow of release 1.2 are unchanged; the change is the patches
in ``eco/`` and the scripted stages that apply them (run R21).

Release 1.4 takes that change into the sources and is laid out anew as the base for metal-only changes (see Release
1.4 above), planned here first (``373f01a``) and reviewed (rows CR4-1 to CR4-5 and BR-1 to BR-4). Its closing run
R24 gave SIGNOFF PASS at 7.60 ns with setup +0.503 ns, hold +0.090 ns, 31,984 placed cells, 531,231 um2 of cells and
41.68 mW. Of the project's own figures, the skew over the flops is 0.206 ns, the largest insertion delay 1.848 ns,
the worst clock slew 116 ps at the typical corner and 85 ps at the fast one, the farthest control cell 202.6 um from
a spare flop, and ``m_axis_tready`` keeps 1.645 ns beyond the block's share. Three figures miss their bars and stand
in ``signoff/pending``: global routing leaves 2 tracks over the adjusted capacity, the clock slew at the slow corner
reaches 177 ps against 130 ps, and six lanes' accumulator loops lie 0.13 to 0.30 ns below release 1.2's, at +0.746 ns
or more.

Release 1.5 adds ``STATUS.EDGE_PEAK`` and version 0x03 as a metal-only change on release 1.4's routed database (see
Release 1.5 above), checked against the repository before it was made (rows CR5-1 to CR5-5 of the design review).
``rtl/`` stays release 1.4's; the change is the patches and the scripted stage in ``eco/``. Its closing run R26 gave
SIGNOFF PASS for ``signoff/charlock_cpe_eco2.toml`` with a clean frozen table against release 1.4's final DEF, no
cell added, removed, resized or moved, 44 nets rerouted, setup +0.503 ns, hold +0.090 ns and 41.69 mW, with the clock
tree's skew (0.206 ns) and largest insertion delay (1.848 ns) of release 1.4 with both new flops counted. Nine masks
change, Metal1 to Metal5 and Via1 to Via4. The three open rows of release 1.4 belong to its base layers, which the
change keeps.

Release 1.6 is the all-layer re-spin of release 1.5 (see Release 1.6 above), checked against the repository before
the work began (rows CR6-1 to CR6-5 of the design review). The RTL holds release 1.5's change as registers
(``5681b51``), ``rtl/cpe_spare_group.sv`` is release 1.4's, and the flow builds the clock tree to the project's slew
bar, balances it on the extracted wiring, puts the spectrum SRAMs' inner edges on the global router's grid, narrows
the rail-to-strap via stacks, drops the corner bands and pads the peak stage (R30). Its closing run R31 gave SIGNOFF
PASS with setup +0.624 ns, hold +0.123 ns, 32,423 placed cells, 535,475 um2 of cells and 42.32 mW, and every project
check passed: clock slew 124 ps at the slow corner, skew 0.199 ns, largest insertion 1.810 ns, no track over the
capacity, every lane above R19's figure, the farthest control cell 208.7 um from a spare flop. ``signoff/pending`` is
gone.

The outline was fixed from the measured design at ``be6ce7c`` and is now a setting of the flow, which no later
netlist changes. Synthesis gave 456,010 um2 of standard cells, and the six macros take 792,943 um2. At 53% starting
utilization the core needs (456,010 + 792,943) / 0.53 = 2,356,515 um2. With rows of 3.78 um, sites of 0.48 um, a
margin of 11.34 um around the core and the die held at 1.5:1, this was rounded to a core of 1883.52 x 1251.18 um and
a die of 1910.88 x 1273.86 um, that is 2,434,194 um2 (aspect 1.5001). The core is slightly smaller than the rounded
estimate of 1913 x 1276 um above, because the cells came in below 0.5 mm2.

The 53% counts the synthesized netlist before the scan swap, as the plan does. The scan flops are larger, so the
netlist that placement starts from filled more of the core: 519,107 um2 of cells, or 55.68%, at ``be6ce7c``. With the
clock gates the synthesized netlist has 449,788 um2 (52.73%) and the scan netlist 512,886 um2 (55.41%) in the same
outline, and the routed layout 57.88% (``make utilization``, run R12). Release 1.1 keeps the outline, so its smaller
netlist starts lower: 51.29% synthesized, 53.80% with scan flops and 55.36% routed (run R15). Release 1.2 has
51.55%, 54.09% and 55.81% (run R19), release 1.3 56.03% routed (run R21), and release 1.4 51.90%, 54.47% and 56.19%
(run R24), and release 1.6 51.82%, 54.39% and 56.37% (run R31).

The routed block of release 1.0 passed the whole sign-off run (run R12) and the release run (R13). Release 1.1 passed
the whole run in R15, and its release run is recorded as R16. Release 1.2 passed the whole run at 7.60 ns in R19, and
its release run is recorded as R20. Release 1.3 passed the whole run, together with release 1.2 rebuilt, in R21,
and its release run is recorded as R22. Release 1.4 passed the whole run in R24, and its release run is recorded as
R25. Release 1.5 passed the whole run in R26, and its release run is recorded as R27. Release 1.6 passed the whole
run in R31, and its release run is recorded as R32. Measured figures are kept in the README and in ``runs/``.
