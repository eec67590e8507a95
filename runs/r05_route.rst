R5: routing, GDS and timing sign-off of the layout
==================================================

RTL ``afc9fc3``, flow ``d14b31d``, 8 threads, rebuilt from synthesis to GDS in 77 s.

Global routing on Metal2 to Metal5 with the capacity of Metal2 cut by 0.55, Metal3 by 0.45 and Metal4 and Metal5
by 0.15 left 36 tracks on 30 edges over the reduced capacity and none over the real one. A first try with 0.65 and
0.5 left 136 tracks over. Repair on the global-route parasitics with a setup margin of 0.05 ns gave slack away by
downsizing (0.68 to 0.40 ns); a margin of 0.3 ns keeps it. Detailed routing took 7 s and ended with no
violation. Fill uses plain fill cells only.

``signoff run --only slack,electrical,clocks,placement,routing,antenna`` passed every group.

=============================== =========== ===========
Figure                          first try   this run
=============================== =========== ===========
hold margin of repair           0.10 ns     0.15 ns
setup WNS, ``func``, slow       +1.053 ns   +0.419 ns
hold WNS, ``func``, fast        +0.009 ns   +0.079 ns
setup WNS, ``shift``, slow                  +5.65 ns
clock skew / port skew          0.226/0.110 0.170/0.081 ns
clock slew at typical           54.7 ps     62.3 ps
cells / utilization             35,572/57.8 36,269/58.0%
router violations               0           0
wire length                     2.48 m      2.54 m
=============================== =========== ===========

The first try ran on the RTL before ``afc9fc3``, so its setup figure is not comparable. The worst setup path now is
a lane's product register (the 12x16 multiplier). Port buffers add 123 input and 78 output buffers, since every
port that switches needs one.
