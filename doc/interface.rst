Charlock-CPE interface
======================

Charlock-CPE receives one dark- and flat-corrected spectrum of 512 pixels for each measurement point of a line,
correlates it with one of two templates around its coarse maximum, and returns the interpolated peak position and
amplitude as one 32-bit result word. A line has 128 points. This document gives everything that can be seen at the
ports and registers, in enough detail to verify the block from it. The arithmetic is also fixed, bit for bit, by the
reference model in ``model/``.

All datapath logic runs on ``clk``. Only the APB bridge runs on ``pclk``, which is asynchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, at most 131.6 MHz (7.60 ns); 117.5 MHz (8.51 ns) and any period in between are served by the
       same layout
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Asserts asynchronously, released through a two-stage synchronizer on ``clk``.
   * - ``pclk``
     - in
     - 
     - APB clock, 50 MHz (20 ns), asynchronous to ``clk``.
   * - ``presetn``
     - in
     - async
     - APB reset, active low. Asserts asynchronously, released through a two-stage synchronizer on ``pclk``.
   * - ``s_axis_tdata[63:0]``
     - in
     - clk
     - Four pixels of a spectrum, unsigned 16 bits each. Pixel ``4w+i`` of beat ``w`` is in bits ``16i+15:16i``.
   * - ``s_axis_tvalid``
     - in
     - clk
     - Beat valid.
   * - ``s_axis_tuser``
     - in
     - clk
     - Start of line. Set on the first beat of the first spectrum of a line.
   * - ``s_axis_tlast``
     - in
     - clk
     - End of spectrum. Set on beat 127 of every spectrum.
   * - ``s_axis_tready``
     - out
     - clk
     - Beat accepted when ``s_axis_tvalid`` and ``s_axis_tready`` are both high at a rising edge of ``clk``. Driven
       by the flip-flop ``u_input.ready_q`` through one port buffer and nothing else.
   * - ``m_axis_tdata[31:0]``
     - out
     - clk
     - Result word (see `Result word`_).
   * - ``m_axis_tvalid``
     - out
     - clk
     - Result valid. Once set, it stays set with stable data until the word is accepted.
   * - ``m_axis_tlast``
     - out
     - clk
     - Last result of a line: the result of point 127, or a line-abort word.
   * - ``m_axis_tready``
     - in
     - clk
     - Result accepted when ``m_axis_tvalid`` and ``m_axis_tready`` are both high at a rising edge of ``clk``.
   * - ``line_sync``
     - out
     - clk
     - High for exactly one ``clk`` cycle, in the cycle after a word with ``m_axis_tlast`` set is accepted.
   * - ``apb_paddr[11:0]``
     - in
     - pclk
     - APB byte address. Bits 1:0 are ignored.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB3 control.
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB write data.
   * - ``apb_prdata[31:0]``
     - out
     - pclk
     - APB read data, valid in the cycle in which ``apb_pready`` is high.
   * - ``apb_pready``
     - out
     - pclk
     - Ends the access phase. Every access has wait states, because it is carried out in the ``clk`` domain.
   * - ``apb_pslverr``
     - out
     - pclk
     - Error response, valid with ``apb_pready``.
   * - ``scan_en``
     - in
     - 
     - Scan shift enable. Held at 0 in functional operation.
   * - ``test_mode``
     - in
     - 
     - Test mode. Bypasses the reset synchronizers. Held at 0 in functional operation.
   * - ``scan_in[7:0]``
     - in
     - 
     - Scan chain inputs. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``pclk``.
   * - ``scan_out[7:0]``
     - out
     - 
     - Scan chain outputs.

Every functional output comes from a flip-flop through one port buffer, with no logic between. For
``s_axis_tready`` the final netlist (run R12) has the flop ``u_input.ready_q`` (``sg13g2_sdfrbpq_2``), whose output
net goes to its scan neighbour's scan data pin and to a few loads inside the input stage, and to one port buffer
(``sg13g2_buf_1``) that drives the pin alone. The layout keeps both nets free of inserted cells, and
``make port-path`` checks every functional output of the final netlist in this way.

Spectrum input
--------------

A spectrum is 128 beats, beat ``w`` carrying pixels ``4w`` to ``4w+3``. ``s_axis_tlast`` is set on beat 127 and
``s_axis_tuser`` on beat 0 of point 0. Points of a line are numbered 0 to 127 in order of arrival. The source may
insert idle cycles anywhere. At the full rate, with a beat on every cycle, the block keeps ``s_axis_tready`` high:
it accepts a spectrum every 128 cycles without stalling.

``s_axis_tready`` is low while the core is in reset and while ``CTRL.ENABLE`` is 0. Otherwise it falls only when a
spectrum buffer word that the next beat needs is still to be read by the MAC array, or when the array has more work
queued than one point's start-up allows (see `Throughput and latency`_). Neither happens at the full rate with the
result port ready.

Framing
~~~~~~~

The input stage counts beats (0 to 127) and points (0 to 127). After a core reset it discards beats until the next
start of line. A line is *open* from its accepted start-of-line beat until its point 127 spectrum has been accepted,
or until it is interrupted. Each accepted beat is checked in this order:

1. A beat with ``s_axis_tuser`` set starts a new line, and is beat 0 of point 0. If a line was still open, the old
   line is interrupted and ``STATUS.FRAME_ERROR`` is set. A start of line after a complete line, after a reset or
   after an interrupted line is no error.
2. A beat without ``s_axis_tuser`` while no line is open is discarded. If it is the first beat after a complete
   line (a 129th spectrum, or a line without start-of-line mark), ``STATUS.FRAME_ERROR`` is set. Beats discarded after
   a reset or after an error set no further flag.
3. ``s_axis_tlast`` set on a beat other than beat 127, or clear on beat 127, interrupts the line and sets
   ``STATUS.FRAME_ERROR``. The beat itself is discarded. This also applies to a beat that has just opened a line by
   rule 1, so a beat with both ``s_axis_tuser`` and ``s_axis_tlast`` set opens a line and interrupts it at once.
   That line has no complete spectrum, so it gives no abort word.

When a line is interrupted, the spectrum in progress is dropped, the input stage discards beats until the next
start of line, and the rest of the line gives no results. If at least one spectrum of the line was complete, the
results of those points are followed by one line-abort word (``0x00000000`` with ``m_axis_tlast`` set), and
``STATUS.LINE_ABORT`` is set when that word enters the result port, after the results of the line's complete points
and possibly before the word is accepted. A receiver that counts results from one ``m_axis_tlast`` to the next therefore never
merges an interrupted line with the next one. An interrupted line whose first spectrum was not complete has sent
nothing, and gives no abort word.

Examples:

* A line of 127 spectra, then a new start of line: the 128th spectrum's first beat carries ``s_axis_tuser`` at
  point 127, beat 0. The flag is set, the old line gets its 127 results and an abort word, and the marked spectrum is
  point 0 of the new line.
* A spectrum of 127 beats ending in ``s_axis_tlast``: the flag is set, the points of the line before it give their
  results and an abort word, and all beats up to the next start of line are discarded.
* A start-of-line mark in the middle of a spectrum of point 5: the flag is set, points 0 to 4 give their results and
  an abort word, and the marked beat is beat 0 of point 0 of the new line.

Result output
-------------

Results leave in point order, one word per point, with ``m_axis_tlast`` on point 127's result. The result port
holds up to four finished results. A point starts in the MAC array only when an output place is reserved for its
result, so backpressure on ``m_axis_tready`` stops the array and then the input, and no result is ever lost.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``valid``
     - 1 when the peak is inside the lag window and reaches the threshold.
   * - 30:16
     - ``amplitude``
     - Peak correlation scaled by ``AMP_SHIFT``, unsigned 15 bits.
   * - 15:0
     - ``position``
     - Peak position in pixels, unsigned Q9.7.

An invalid point carries its amplitude and position as computed, with ``valid`` clear. At the window edge its offset
is zero. The line-abort word is all zeros, which no point's result can be, because a position is at least 16 pixels.

Arithmetic
----------

Let ``x[0..511]`` be the pixels of a spectrum, ``p`` the point number and ``tap_T[0..31]`` the signed 12-bit taps of
template ``T``. All sums are exact.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Quantity
     - Definition
   * - coarse maximum ``c``
     - index of the largest pixel; the lowest index wins a tie
   * - half ``h``
     - 1 when ``c >= 256``, else 0
   * - template ``T``
     - ``2p + h``
   * - window base ``b``
     - ``c - 48``, clamped to the range 0 to 417
   * - correlation ``C[L]``
     - ``sum over t = 0..31 of tap_T[t] * x[b + L + t]``, for lags ``L = 0..63`` (34-bit signed)
   * - peak lag ``K``
     - the lag of the largest ``C[L]``; the lowest lag wins a tie
   * - edge
     - ``K = 0`` or ``K = 63``
   * - numerator ``n``
     - ``C[K+1] - C[K-1]`` (not at the edge)
   * - denominator ``d``
     - ``2 C[K] - C[K-1] - C[K+1]``, at least 1, because ``C[K]`` is the largest and ``C[K-1]`` is smaller
   * - offset ``q``
     - 0 at the edge; otherwise ``sign(n) * floor((128 |n| + d) / (2d))``, that is ``64 n / d``
       rounded to nearest with ties away from zero, then clamped to the range -64 to 64 (half a pixel)
   * - position
     - ``128 (b + K + 16) + q``, unsigned 16 bits (Q9.7)
   * - amplitude
     - ``C[K]`` shifted right arithmetically by ``s = AMP_SHIFT``, rounded half up
       (``(C[K] + 2^(s-1)) >> s`` for ``s > 0``), then saturated to 0 .. 32767
   * - valid
     - not at the edge, and ``C[K] >= THRESHOLD`` (``THRESHOLD`` unsigned, ``C[K]`` signed)

Tap 16 is the template's reference tap, so the position is the pixel that faces tap 16 at the peak lag, plus the
offset. Since ``|n| <= d``, the clamp is only a guard: ``q = 64`` needs ``C[K+1] = C[K]``, and ``q = -64`` a rounding
tie at -63.5. Example: ``C[K-1] = 100``, ``C[K] = 200``, ``C[K+1] = 150`` gives ``n = 50``, ``d = 150`` and
``64 n / d = 21.33``, so ``q = 21``; with ``C[K+1] = 100`` and ``C[K-1] = 150`` it gives ``q = -21``. Note that ``n``
and ``d`` always have the same parity. With ``n = 2`` and ``d = 256`` the exact value is 0.5, and ``q = 1`` (or -1
for ``n = -2``).

Each point uses the ``THRESHOLD`` and ``AMP_SHIFT`` values in force when the last beat of its spectrum is accepted.

Templates
---------

The template store holds 256 templates of 32 taps in four SRAMs of 512 words of 64 bits. Template ``T`` occupies
words ``8T`` to ``8T+7`` of a flat 2048-word template space, that is SRAM ``T[7:6]``, SRAM words ``{T[5:0], j}`` for
``j = 0..7``. Word ``j`` holds taps ``4j`` to ``4j+3`` in bits 11:0, 23:12, 35:24 and 47:36, as two's complement. Bits
63:48 are stored but not used. The templates are not cleared by either reset, and power up unknown.

Templates are written and read through the indirect registers ``TPL_ADDR``, ``TPL_WDATA_LO``, ``TPL_WDATA_HI``,
``TPL_RDATA_LO`` and ``TPL_RDATA_HI``. A 64-bit word is written atomically: ``TPL_WDATA_LO`` only holds the low
half, and the write to ``TPL_WDATA_HI`` stores both halves in one SRAM write.

The MAC array reads one template word every four cycles, always from one SRAM. A register access to a template word
waits for a cycle in which its SRAM is not read by the array, which costs at most one cycle. The array reads each of
a point's eight words once in each of its four passes. A word rewritten while the point is in flight therefore
reaches the passes that read it after the write, and each read takes the word whole, old or new. The order of the
write and a read is free. For example, a point can take the old word 0 for the lags of passes 0 to 2 and the new one
for pass 3. Software loads templates before traffic, or rewrites a template only while no point of its number is in
flight (see ``STATUS.BUSY`` below).

In ``charlock_cpe_tpl2`` the templates lie in two SRAMs of 1,024 words: template ``T`` occupies words
``{T[6:0], j}`` of SRAM ``T[7]``, so templates 0 to 127 are in SRAM 0 and 128 to 255 in SRAM 1, and the flat space of
``TPL_ADDR`` is the same. A read of one of these SRAMs takes two core cycles, and the SRAM takes no access in the cycle
after it. A register write of a template word therefore waits at most two cycles for its SRAM and a read at most
three, and a read's word is ready one cycle later than in ``charlock_cpe``. The APB access takes that much longer
(``apb_pready`` stays low for up to four more ``clk`` cycles); the outcome of a rewrite during
traffic is as above.

Registers
---------

Registers are 32 bits, at word addresses. They live in the ``clk`` domain and are cleared by the core reset. An access
to an address not listed ends with ``apb_pslverr`` set, reads as 0 and changes nothing. Writes to read-only registers
are ignored without error. Bits not listed read 0, and software must write them as 0 and ignore them when read,
because a later release may give them a meaning. Software identifies the block by ``ID`` bits 31:16 and reads the
number of lanes from bits 7:0; a version above 0x01 only adds registers and fields.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4350_0410, or 0x4351_0110
     - 31:16 the device, 0x4350 for ``charlock_cpe`` and 0x4351 for ``charlock_cpe_tpl2``; 15:8 version, 0x04 for
       ``charlock_cpe`` (0x03 in releases 1.5 and 1.6, 0x02 in releases 1.3 and 1.4, 0x01 before) and 0x01 for
       ``charlock_cpe_tpl2``; 7:0 number of lanes (16). Since release 1.4 the version comes from tie cells that a
       metal-only change can reconnect.
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``ENABLE``: input accepted while set
   * - 0x008
     - ``STATUS``
     - RW1C / RO
     - 0
     - 0 ``FRAME_ERROR`` (sticky, write 1 to clear), 1 ``LINE_ABORT`` (sticky, write 1 to clear),
       2 ``AMP_SATURATED`` (sticky, write 1 to clear, release 1.3), 3 ``EDGE_PEAK`` (sticky, write 1 to clear,
       release 1.5, see `Edge peak`_), 8 ``BUSY`` (RO)
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - 0
     - 31:0 least peak correlation of a valid point
   * - 0x010
     - ``AMP_SHIFT``
     - RW
     - 0
     - 4:0 right shift of the amplitude
   * - 0x014
     - ``LINE_STATS``
     - RO
     - 0
     - 7:0 ``VALID_POINTS``, 15:8 ``POINTS``, 16 ``ABORTED``, 31:24 ``LINES`` of the last line ended (release 1.3,
       see `Line statistics and amplitude saturation`_)
   * - 0x020
     - ``TPL_ADDR``
     - RW
     - 0
     - 10:0 template word address ``{T[7:0], j[2:0]}``
   * - 0x024
     - ``TPL_WDATA_LO``
     - RW
     - 0
     - 31:0 low half of the next template word to write
   * - 0x028
     - ``TPL_WDATA_HI``
     - WO
     - 
     - a write stores ``{pwdata, TPL_WDATA_LO}`` at ``TPL_ADDR``, then increments ``TPL_ADDR``; reads as 0
   * - 0x02C
     - ``TPL_RDATA_LO``
     - RO
     - 
     - a read fetches the word at ``TPL_ADDR``, returns bits 31:0 and keeps bits 63:32 for ``TPL_RDATA_HI``
   * - 0x030
     - ``TPL_RDATA_HI``
     - RO
     - 0
     - returns the kept bits 63:32, then increments ``TPL_ADDR``
   * - 0x080
     - ``BIST_CTRL``
     - RW
     - 0
     - 5:0 ``SELECT``, the SRAMs of the next self-test (bits 0 to 3 template SRAMs 0 to 3, bits 4 and 5 spectrum
       SRAMs 0 and 1); 8 ``START`` (write 1 to start a test, reads 0). In ``charlock_cpe_tpl2`` bits 0 and 1 are its
       two template SRAMs, bits 2 and 3 are reserved (written values are dropped and read 0), and bits 4 and 5 are the
       spectrum SRAMs. Release 1.7, see `Memory self-test`_
   * - 0x084
     - ``BIST_STATUS``
     - RO
     - 0
     - 5:0 ``DONE``, 13:8 ``FAIL``, one bit for each SRAM as in ``SELECT`` (the reserved bits read 0); 16
       ``RUNNING``
   * - 0x088 to 0x09C
     - ``BIST_RESULT0`` to ``BIST_RESULT5``
     - RO
     - 0
     - for SRAM ``n`` at 0x088 + 4n: 8:0 the word address of the first failing read (9:0 for the 1,024-word template
       SRAMs of ``charlock_cpe_tpl2``), 12 its port (1 for port B, spectrum SRAMs only); 0 while ``FAIL`` bit ``n`` is
       clear. ``BIST_RESULT2`` and ``BIST_RESULT3`` read 0 in ``charlock_cpe_tpl2``

``TPL_ADDR`` wraps from 2047 to 0. ``STATUS.BUSY`` is set while a spectrum is being received with ``CTRL.ENABLE``
set, a complete spectrum waits, a point is in the MAC array or the peak stage, or a result or a line-abort word waits
in the result port. Every accepted beat sets it for one cycle, a discarded beat too. A partial spectrum held by a
cleared ``CTRL.ENABLE`` does not set ``BUSY``, because its template is read only after its last beat, so software
can clear ``ENABLE``, wait for ``BUSY`` to fall and rewrite templates while the source holds its beat. A self-test
``START`` is refused while such a spectrum is held. A read of ``STATUS`` that
meets a flag being set returns the flag set or clear; a write of 1 that meets a new event in the same cycle leaves
the flag set.

Line statistics and amplitude saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds ``STATUS.AMP_SATURATED`` and ``LINE_STATS``, so that software can see clipping and the length of a
line without counting result words. Release 1.2 and earlier answer 0x014 with ``apb_pslverr`` and never set
``STATUS`` bit 2; software tells the releases apart by the version in ``ID``. A driver of release 1.2 that tests
``STATUS`` against a whole byte must mask bit 2, which now sets whenever an amplitude is clamped.

``STATUS.AMP_SATURATED`` is set when a point's amplitude is saturated to 32767, that is when ``C[K]`` shifted by
``AMP_SHIFT`` and rounded exceeds 32767, whether or not the point is valid. An amplitude of exactly 32767 that needed
no clamping does not set it, and neither does a negative ``C[K]`` clamped to 0. The flag is set when the peak stage
hands the point's result to the result port, which can be several cycles before the word is accepted. Like the other
sticky flags it is cleared by writing 1 and by the core reset, and the race rules above apply to it.

``LINE_STATS`` describes the last line that the result port has ended:

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``VALID_POINTS``
     - Point results of the line with ``valid`` set.
   * - 15:8
     - ``POINTS``
     - Point results of the line: 128 for a complete line, 1 to 127 for an interrupted one. The line-abort word is
       not a point.
   * - 16
     - ``ABORTED``
     - 1 when the line ended with the line-abort word.
   * - 31:24
     - ``LINES``
     - Lines ended by a word with ``m_axis_tlast`` since the core reset, modulo 256.

Words count when they are accepted. All fields change together, at the end of the cycle in which ``line_sync`` is
high, so a read sees the new line from the second cycle after the word with ``m_axis_tlast`` is accepted (release 1.3
changed them one cycle earlier, with ``line_sync``). A read returns the fields of one line: a read that
meets the update returns either the old line's fields or the new line's, never a mix. A line interrupted before its
first complete spectrum sends nothing and leaves ``LINE_STATS`` unchanged. The core reset clears the register and the
count of the line in progress, whose accepted words are then never reported, while ``presetn`` leaves both as they
are. ``m_axis_tready`` held low holds the count, so a line's last word waiting at the port is counted only once it
is accepted.

Examples:

* A complete line with 120 valid points, the fifth line since the reset: ``LINE_STATS`` reads 0x0500_8078
  (``LINES`` 5, ``ABORTED`` 0, ``POINTS`` 128, ``VALID_POINTS`` 120).
* The sixth line is interrupted during point 5, and three of points 0 to 4 are valid: 0x0601_0503.
* The 256th line since the reset reads ``LINES`` 0, and the 257th reads 1.
* With ``AMP_SHIFT`` 4, ``C[K]`` = 524,280 gives (524,280 + 8) >> 4 = 32,768, which is clamped to 32767 and sets
  ``AMP_SATURATED``. ``C[K]`` = 524,279 gives exactly 32,767 and does not. With ``AMP_SHIFT`` 0 the limit is
  ``C[K]`` above 32,767.

Edge peak
~~~~~~~~~

Release 1.5 adds ``STATUS.EDGE_PEAK`` (bit 3), so that software can see that the coarse maximum left a real peak
outside the searched lags. It is set when the peak stage hands the result port a point whose ``C[K]`` reaches
``THRESHOLD`` but whose ``K`` is 0 or 63, an edge of the lag window: a point that is invalid only because of the
edge. A point below the threshold never sets it, wherever ``K`` lies. A dark or flat spectrum has all ``C[k]``
equal, and the lowest-lag rule puts its ``K`` at 0, so it is an edge point; below a non-zero ``THRESHOLD`` it leaves
the flag clear. With ``THRESHOLD`` 0 every point reaches the threshold, and a dark spectrum sets the flag.

Timing: the flag is set at the end of the cycle after the one in which the peak stage hands the point's result to
the result port, the same cycle in which ``AMP_SATURATED`` would be set. That can be several cycles before the word
is accepted, since the port holds up to four results, and never after it: a read of ``STATUS`` that starts once the
word has been accepted sees the flag. Like the other sticky flags it is cleared by writing 1 to bit 3 (a write of 0
leaves it), by the core reset, and not by ``presetn`` alone; a write of 1 that meets a new event in the same cycle
leaves it set, and a read that meets the set returns either value.

Examples, with a template whose only tap is tap 16 = 1, so that ``C[k]`` is the pixel that tap 16 faces:

* ``THRESHOLD`` 1000, one pixel of 3000 at pixel 16 on a floor of about 100: the window base is 0 and ``K`` = 0.
  The word reads ``0x0BB8_0800`` (valid clear, amplitude 3000, position 16.0) and ``EDGE_PEAK`` is set.
* The same pixel at 496: the base is 417 and ``K`` = 63, word ``0x0BB8_F800``; ``EDGE_PEAK`` is set.
* The same pixel at 200: ``K`` = 32, a valid point (``0x8BB8_6400``); ``EDGE_PEAK`` is not set, and a flag set
  earlier stays set.
* The pixel at 16 with ``THRESHOLD`` 3001, or an all-zero spectrum with ``THRESHOLD`` 1000: word ``0x0BB8_0800``
  or ``0x0000_0800``, and ``EDGE_PEAK`` stays clear.

What a driver of release 1.4 sees on release 1.5: ``ID`` reads version 0x03, and ``STATUS`` bit 3, which read 0
before, now sets on edge peaks. A driver that writes ``STATUS`` with 0x7 to clear the flags it knows leaves
``EDGE_PEAK`` set; one that tests ``STATUS`` against a whole byte must mask bit 3. Nothing else changes: ports,
pins, the result word, ``LINE_STATS``, port budgets, throughput, latency and resets are release 1.4's.

Memory self-test
~~~~~~~~~~~~~~~~

Release 1.7 adds a self-test of the six SRAMs for production test and for a power-on check. It writes and reads
every bit of each selected SRAM through the SRAM's own self-test port at the core clock, so the templates are lost,
and software reloads them afterwards. A write of ``BIST_CTRL`` with ``START`` set and ``SELECT`` naming the SRAMs
starts a test; software then polls ``BIST_STATUS`` until ``RUNNING`` clears and reads ``DONE``, ``FAIL`` and, for a
failing SRAM, its ``BIST_RESULT`` register.

Each SRAM is tested port by port. A port runs March C- (write 0; up: read 0, write 1; up: read 1, write 0; down:
read 0, write 1; down: read 1, write 0; read 0) with a solid background and then with a checkerboard background
(bit ``i`` of word ``a`` is 1 where ``i + a`` is odd, before inversion), and then a mask element that holds every bit
under the bit-write mask once at 0 against a written 1 and once at 1 against a written 0. A port of ``N`` words
takes 30 ``N`` operations, one per cycle: 15,360 cycles for a template SRAM (512 words, one port) and for a spectrum
SRAM (256 words, two ports). The SRAMs run in two slots, template SRAMs 0 and 1 with spectrum SRAM 0, then template
SRAMs 2 and 3 with spectrum SRAM 1, to keep the self-test's power within the block's functional power. A slot takes
15,372 cycles (3 to settle the self-test enables, 15,360 operations, 9 to drain), and a slot with no selected SRAM
is skipped. ``RUNNING`` clears 2 + 15,372 ``S`` cycles after the cycle in which the register file carries out the
start write, ``S`` being the number of slots used: 30,746 cycles (234 us at 7.60 ns) for all six SRAMs.

In ``charlock_cpe_tpl2`` a template SRAM has 1,024 words, and each of its 14 x 1,024 reads is followed by a free
cycle, so it takes 30 x 1,024 operations in 45,056 cycles. The two slots are template SRAM 0 with spectrum SRAM 0,
then template SRAM 1 with spectrum SRAM 1; a slot takes 45,068 cycles, and ``RUNNING`` clears 2 + 45,068 ``S``
cycles after the start write: 90,138 cycles (685 us at 7.60 ns) for all four SRAMs.

A slot ends early once every selected SRAM in it has failed. For each SRAM, ``BIST_RESULT`` keeps the address and port
of the first read whose word differs from the expected one; a later failure of the same SRAM changes nothing. A
stuck bit is reported at its word, a write that disturbs another word at the disturbed word, and a mask that lets a
write through at the written word. After a test every tested template SRAM holds 0x5555_5555_5555_5555 in every
word.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Outcome
   * - write of ``BIST_CTRL`` with ``START`` while ``CTRL.ENABLE`` or ``STATUS.BUSY`` is set, or while a cleared
       ``CTRL.ENABLE`` holds a partial spectrum
     - ends with ``apb_pslverr``, no test starts and ``SELECT`` keeps its value
   * - any write of ``BIST_CTRL`` while a test runs
     - ends with ``apb_pslverr`` and has no effect
   * - write of ``BIST_CTRL`` with ``START`` and ``SELECT`` 0
     - clears ``DONE``, ``FAIL`` and the results, and tests nothing
   * - write of ``CTRL`` with ``ENABLE`` set while a test runs
     - ends with ``apb_pslverr`` and has no effect, so no spectrum beat is accepted during a test
   * - write of ``TPL_WDATA_HI`` or read of ``TPL_RDATA_LO`` while a test runs
     - ends with ``apb_pslverr``, reads 0, and neither touches the SRAM nor changes ``TPL_ADDR``
   * - other register accesses while a test runs
     - carried out as usual
   * - core reset during a test
     - ends the test and clears ``BIST_CTRL``, ``BIST_STATUS`` and the results. Every SRAM is back on its functional
       port within 8 cycles of the reset reaching the core, before the reset ends, so the first transfer after it
       is served normally
   * - ``presetn`` alone during a test
     - the test runs on; an access in flight is handled as for any ``presetn``

The self-test port of each SRAM has its own multiplexer inside the macro, which also selects the SRAM's clock. Both
clock pins of a port therefore sit on one net, and the self-test enable is steady for at least two cycles before a
test's first access and after its last, so no functional access meets the switch.

What a driver of release 1.6 sees on release 1.7: ``ID`` reads version 0x04, and the addresses 0x080 to 0x09C, which
ended with ``apb_pslverr`` before, are the self-test's registers. A driver that never starts a test sees nothing else
change: the SRAMs stay on their functional ports, and ports, pins, the result word, ``LINE_STATS``, the port budgets,
throughput, latency and resets are release 1.6's.

APB access
~~~~~~~~~~

The bridge takes an access when ``apb_psel`` is high, whether or not it saw the setup phase, passes it to the
``clk`` domain by a request and acknowledge handshake over two-stage synchronizers, and holds ``apb_pready`` low
until the answer is back. Accesses are carried out one at a time, in order, and each register access is atomic with
respect to the core. An access takes about eight ``pclk`` cycles. The table gives its worst case, counted from the
first cycle of its setup phase to the cycle in which it ends, with one extra cycle for each synchronizer to resolve.
A new request waits until the previous acknowledge has fallen, so an access whose setup phase begins within 3
``pclk`` and 4 ``clk`` cycles of the end of the previous access can take up to 3 ``pclk`` and 4 ``clk`` cycles more.
Resets aside, no access takes longer.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - ``charlock_cpe``
     - ``charlock_cpe_tpl2``
   * - register
     - 6 ``pclk`` + 5 ``clk``
     - 6 ``pclk`` + 5 ``clk``
   * - template write (``TPL_WDATA_HI``)
     - 6 ``pclk`` + 8 ``clk``
     - 6 ``pclk`` + 9 ``clk``
   * - template read (``TPL_RDATA_LO``)
     - 6 ``pclk`` + 10 ``clk``
     - 6 ``pclk`` + 13 ``clk``

For example, a template read of ``charlock_cpe_tpl2`` right after another access ends within 9 ``pclk`` and 17
``clk`` cycles, 309 ns with ``pclk`` at 20 ns and ``clk`` at 7.60 ns.

Resets
------

Both clocks must run while either reset is asserted. Each reset asserts asynchronously and is released through a
two-stage synchronizer of its own clock. A reset never reaches the other domain's asynchronous reset pins; each
domain sees the other's reset as a synchronized level and treats it as a synchronous abort.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears every register of the ``clk`` domain, so ``CTRL.ENABLE`` returns to 0 and the configuration to its reset
       values. Drops the spectrum in progress, every queued or running point and every result not yet accepted. Holds
       ``s_axis_tready`` and ``m_axis_tvalid`` low. Leaves the templates unchanged, also when the reset meets a
       template write (the write is then either done whole or not at all). An APB access in flight, and every access
       made while the core is in reset, ends with ``apb_pslverr`` set and has no effect, or the effect of a single
       complete access. The bridge sees the core leave reset through its synchronizer, up to about 80 ns (four
       ``pclk`` cycles) after ``rst_n`` rises, and an access that starts before then also ends with
       ``apb_pslverr``. After the reset the input stage discards beats until the next start of line, and a receiver
       must drop any partial line that it holds.
   * - ``presetn``
     - Clears the bridge. An access in flight is abandoned; its register write is either done or not done, never
       partial, and a pending template write is done whole or not at all. The core's registers, templates and traffic
       are unaffected. An access that starts in the first cycle after ``presetn`` rises waits with ``apb_pready`` low
       until the bridge leaves reset, then completes normally, or with ``apb_pslverr`` and no effect while the core
       is in reset or the bridge has not yet seen it leave reset. The APB master must be reset with ``presetn`` and
       hold ``apb_psel`` low while ``presetn`` is low, because an access held through ``presetn`` is taken again
       after it and can be carried out twice.

Each reset must stay low for at least 60 ns and for at least three ``pclk`` cycles. That is long enough for the other
domain to see the level through its synchronizer and abort, for the core to clear every pipeline and handshake, and
for the bridge to drop a request before the core leaves reset. A request that was pending when the core entered reset is never carried out
after it: the core acts on a request only after it has seen the request level low since its own reset ended.

Throughput and latency
----------------------

Cycle 0 is the cycle in which the last beat of a spectrum is accepted. With ``m_axis_tready`` held high from the cycle
in which the spectrum's first beat is accepted until its result is accepted, the result is accepted by cycle 160. A
stall that ends while a spectrum arrives can delay that point's result by up to about 280 cycles from its last beat. At the full input rate the block takes one spectrum every 128 cycles with
``s_axis_tready`` always high, and gives one result every 128 cycles on average.

To keep that latency after a stall of the result port, the input stage accepts the first beat of a spectrum only
while the array work still to be done for the running point and any complete spectrum waiting for the array is at
most 140 cycles. At the full rate the work then left is about 137 cycles, so this rule never stops the input; after a
result-port stall it holds back the next spectrum until the backlog has shrunk to one point.
