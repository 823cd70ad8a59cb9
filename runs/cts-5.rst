Run cts-5: the tree of cts-4 with 12-sink leaf clusters, on the 10 um mesh
==========================================================================

Cts-4 had set the leaf clusters to 32 sinks within 50 um, and its late path ran through a BUFx8
leaf driving 75 fF with a 130 ps slew. This run builds the same tree with clusters of 12 sinks
within 30 um, on a placement rebuilt from the power grid stage after the M7 to M9 straps went to a
10 um pitch (run ir-1). The balance put 2,373 BUFx2 on 2,662 second-stage drivers against a
98th-percentile clock pin arrival of 388.3 ps (424.3 ps in cts-4).

=====================  ========  ========  ========  ========
figure (tree stage)    cts-4 SS  cts-4 FF  cts-5 SS  cts-5 FF
=====================  ========  ========  ========  ========
insertion (ps)         442.7     281.1     406.3     258.1
mean arrival (ps)      401.0     250.4     382.5     243.0
skew (ps)              71.9      50.2      45.2      28.3
setup WNS, func (ps)   -10.3     +206.7    +8.8      +211.3
hold WNS, func (ps)    +11.8     +6.0      +20.5     +8.7
hold WNS, shift (ps)   -43.6     -22.7     -10.8     -15.0
=====================  ========  ========  ========  ========

The figures are ``flow/report_timing.tcl``'s on the tree stage's database, with placement
parasitics. The stage added 15,204 and 1,991 hold buffers. Its global route is run route-4.
