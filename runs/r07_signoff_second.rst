R7: second whole sign-off, and the capture bands
================================================

Layout of ``be6ce7c`` (packed tap copies), sign-off configuration of ``46f313a`` (extra DRC rules left out), 10
cores, 13 minutes. Verdict: SIGNOFF FAIL, with one failed group.

::

    FAIL  electrical   13 of 19 items passed, 115 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over;
          worst u_template_store.u_sram2.u_macro/A_DOUT[18] 80.98 fF (at most 64)
    PASS  rtl          7 of 7 items passed, 541 s
    PASS  lvs          11 of 11 items passed, 766 s
    PASS  drc          3 of 3 items passed, 776 s

Every other group passed: the comparison with the RTL now passes (R6), and so do DRC, LVS, the static drop (0.076%),
power (40.8 mW over the two lines), coverage (99.4% of lines, 98.6% of branches) and mutants (28 of 30, 18 of 20).

The read-data net of the south-west template SRAM's bit 18 ran about 650 um. Its capture flop had been placed above
the lower spectrum SRAM, so the wire left the SRAM's pin edge into the 80 um channel, ran east past the spectrum
SRAM on Metal1 and came back. That SRAM's pins west of x = 703 um lie under the spectrum SRAM, and nothing held its
capture registers near them. A repair margin of 30% on capacitance and a denser channel (50% in place of 30%) were
tried first, on a copy of the flow, and made it worse (91 and 95 fF), because the repair buffer was placed beside
the load rather than the driver.

The fix gives each template SRAM's 64 capture registers a placement region, a band 25 um deep along its pin edge
(commit ``21b461f``). The registers fill about a fifth of each band, and other cells may still be placed in it.

====================================== ========== ==========
Figure                                 R7         with bands
====================================== ========== ==========
worst SRAM ``A_DOUT`` load, slow       80.98 fF   under 64 fF
electrical items passing               13 of 19   19 of 19
setup WNS, ``func``, slow              +0.363 ns  +0.557 ns
hold WNS, ``func``, fast               +0.051 ns  +0.099 ns
====================================== ========== ==========
