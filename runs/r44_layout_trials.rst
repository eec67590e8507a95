R44: layout trials of release 1.8, the clock tree at its cause
==============================================================

Release 1.7's closing layout (R41) missed three of the clock tree's bars at the slow corner: ``clk``'s slew 152 ps at
a repeater that the routed stage put ahead of the lower west template SRAM's capture gate, the flops' spread 0.283 ns
against 0.25 ns, and ``pclk`` 135 ps at its root buffer, 520 um from its pin. Its tree stage had also moved that
SRAM's clock pin onto the tree's root net (0.272 ns in the Liberty view, where the flops start at 1.572 ns). Two
trials, each a whole run of the flow at eight threads from release 1.7's placement (its stages before the tree repeat
byte for byte), judged by the flow's own extraction, then by the sign-off command (``--only
slack,power,clocks,electrical``) and the project's clock tree check on the sign-off extraction. A layout takes about
five minutes on this machine.

Causes and fixes
----------------

Each change is in ``flow/cts.tcl``, ``flow/eco.tcl`` and ``flow/settings.tcl`` (commit ``6c13e58``, output hold
``f09fd9d``).

- The placer had put some clock gates beside their enable logic, hundreds of microns from their flops, so the tree
  builder hung them on far leaves and the routed stage later buffered the long wire ahead of one. Each functional
  gate now moves to the middle of its loads before the tree is built (85 gates, by 126 um at the median and 914 um
  at most), and the builder hangs it on a leaf of the region that it clocks. The enables have most of a period to
  spare: the closest enable setup slack is 0.884 ns (the peak stage's gate), on the sign-off extraction.
- The builder put ``pclk``'s root 523 um from its pin (and ``clk``'s 118 um). Each root buffer now moves beside its
  port when it lies more than 100 um away.
- The SRAM clock pins moved to the latest net of their tree that arrives at least 0.4 ns early, with no lower bound,
  and one took the root net. They now take a net between 0.4 and 0.8 ns early, or stay on their leaf.
- Margin on the placement estimate: the tree stage writes every tree pin's slew on its estimate, and the routed stage
  compares them with the extraction (``clock_estimate_error``). In trial 1 the extraction read the median pin at 0.976
  times its estimate, nine in ten within 1.079, 99 in 100 within 1.197, the largest 1.353 (a pin of the register
  file's tree estimated at 0.098 ns, extracted at 0.132 ns). The tree stage's aim of 0.100 ns on the estimate
  therefore keeps 99 pins in 100 under 0.120 ns; the routed stage's round, at its aim of 0.115 ns, resized the one
  buffer over it and added no repeater, and its balance round moved four gated branches and delayed two ungated
  leaves, which brought the spread from 0.270 to 0.237 ns on its extraction.

Trials
------

===== ===================================================================== ====== ====== ====== ====== ======== ========
Trial Change                                                                Setup  Hold   clk    Spread pclk     Results
                                                                                          slew          slew     hold, 1.7
===== ===================================================================== ====== ====== ====== ====== ======== ========
R41   release 1.7's closing layout                                          +0.534 +0.134 0.152  0.283  0.135    0.074
1     gates at their loads, roots beside their pins, SRAM pins 0.4 to 0.8   +0.629 +0.131 0.125  0.237  0.104    0.068
      ns early, estimate compared
2     1, and the result outputs' hold repaired with 0.06 ns of margin at    +0.629 +0.131 0.125  0.237  0.104    0.156
      the routed stage (``output_hold_margin``)
===== ===================================================================== ====== ====== ====== ====== ======== ========

Setup and hold are sign-off's (ns, every mode and corner, ``atspeed`` among them); the slews (ns) and the spread of
``clk``'s flops are the project's clock tree check on sign-off's extraction at the slow corner; the last column is the
result outputs' hold at the fast corner with the chip balanced to release 1.7's views (R41's ``views-check`` gave
0.074 ns at its own balance point). Trial 1 met every bar of the clock tree at every corner and in every mode (24 runs
of ``make clock-tree``, three corners, four modes, both clocks; insertion 1.823 ns), with 42.42 mW (clock 6.23 mW),
34,869 placed cells and 576,546 um2, but its result outputs kept 0.068 ns of hold at the fast corner with the chip
balanced to release 1.7's views, where the request asks 0.080 ns at both balance points (0.110 ns at its own). Trial 2
is trial 1 with that repair: its stages repeat trial 1's byte for byte to the routed database, and the routed stage
adds hold buffers on the result outputs; the results keep 0.198 ns at release 1.8's balance point and 0.156 ns at
release 1.7's. Trial 2 is the closing layout (R45).

The clock window on trial 1 (slow corner, sign-off extraction): flops 1.585 to 1.823 ns; the SRAMs' functional clock
pins 1.067 to 1.332 ns, planned early by 0.253 to 0.518 ns, their read paths' slack 0.758 to 0.764 ns (template
SRAMs) and 1.361 to 1.602 ns (spectrum SRAMs); their self-test clock pins 1.536 to 1.671 ns, within the window or
0.049 ns ahead of it; the clock gates 0.784 to 1.769 ns, each 0.337 to 0.938 ns ahead of its own flops. With the lower
west template SRAM's clock pin moved back onto the root net (``make window-check-bad``), the check fails: 0.154 ns,
1.431 ns ahead of the earliest flop.

What was not tried: the window preload gate's branch is the tree's latest (1.722 to 1.823 ns) and the peak stage's
left registers its earliest (1.585 ns); the balance round found no net that brought that branch within its window, and
the spread keeps 13 ps to its bar. A split of that branch would need a change of the RTL, which no report asked for.
