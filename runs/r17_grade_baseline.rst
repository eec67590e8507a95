R17: release 1.1 at 7.60 ns
===========================

The first question of the 7.60 ns grade was how far the 1.1 design stands from it. The RTL of ``64ab6d4`` was laid
out unchanged with the clock of ``da20205`` (7.60 ns in the functional SDC and the design description, crossing and
reset bounds at 7.6 ns for this run), by the flow of ``64ab6d4`` at eight threads in a scratch copy, and judged by
``signoff run --only timing`` and ``--only power`` and by ``make path-groups`` and ``make lane-slack`` on the
sign-off's slow extraction.

It already met timing at every corner and mode: setup +0.227 ns, hold +0.053 ns. Repair at the shorter clock sized
up the paths that R15 had left with 0.6 ns, so each datapath group lost far less than the 0.91 ns of the period:

========================= ===================== ===================== =================================================
Group                     R15, 8.51 ns          R17, 7.60 ns          Worst path in R17
========================= ===================== ===================== =================================================
product register          +0.601 ns             +0.356 ns             group tap register, shared operand recoding and
                                                                      four repair buffers across the quadrant
accumulator               +0.647 ns             +0.282 ns             group first-tap flag through three inverters to
                                                                      136 feedback selects
template SRAM read        +1.149 ns             +0.408 ns             SRAM 3 data out to its capture register
spectrum SRAM read        +1.952 ns             +0.777 ns             port B data out to the window's read register
input ports               +1.500 ns             +0.941 ns             ``s_axis_tdata[27]`` to the beat register
                                                                      (R15: ``rst_n`` recovery)
output ports              +1.741 ns             +0.794 ns             ``s_axis_tready`` flop to its port
all                       +0.601 ns             +0.227 ns             peak stage, held left neighbour to the result word
========================= ===================== ===================== =================================================

The lanes' own loops had +0.618 ns at worst (lane 8). The first-tap flag was launched 0.22 ns after the lanes'
gated clocks, on the ungated tree, and spent 0.67 ns in its inverters before the first select. The tap register of
the product path was launched 0.17 ns late, on the tap gate's branch, and its recoding drove a chain of four
``sg13g2_buf_1`` repair buffers. Both are the register copies of the specification's Timing budgets.

========================================= ==================
Figure                                    R17
========================================= ==================
placed cells, SRAMs aside                 31,382
power, typical, workload at 7.60 ns       40.75 mW
clock power                               4.82 mW
clock tree insertion delay, slow          1.83 ns
clock skew, slow                          0.31 ns
global routing overflow into detailed     91 tracks
========================================= ==================

Power rose from 36.98 to 40.75 mW, less than the ratio of the clocks (41.4 mW), since the SRAMs' and the leakage's
share does not scale. Global routing left 91 tracks over the adjusted capacity. Most sat in the 13 um between the
west die edge and the lower spectrum SRAM, placed flush with the core, where the register file's, the scan chains'
and the clock's nets from the south-west pin corner climb to the input stage (usage 23 against a capacity of 17 in
38 gcells). The rest sat at the same SRAM's north-east corner (R18).

Not run: the sign-off checks other than timing and power, DRC and the ECO stage's own report.
