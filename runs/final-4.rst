Run final-4: the post-route repair stage on final-3, routed again in full, and its sign-off
==========================================================================================

This run takes the routed database of final-3 (global route of route-4, at commit ``64da36e``
with the trunk rule of double width on M4 to M7) through the post-route repair stage as it now
stands (``flow/route_repair.tcl`` at commit ``7bad78c``), then the finish stage with SLVT fillers
and the renamed nets, the GDS and the full sign-off, at 6 threads. The extraction, shift and
func sessions are those of run repair-1 (shift hold -27.37 to +10.01 ps with 196 buffers; func:
268 buffers in 182 nets for slew, 2,185 hold buffers; 29 cells moved). The route session then
moved the 61 trunk nets to the M6/M7 rule (three times the minimum width), removed the wires of
all 99,921 routed nets and routed the block again on its guides::

   route_repair: 61 trunk nets moved to the M6 and M7 rule
   [INFO DRT-0199]   Number of violations = 35088.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 4404.
   [INFO DRT-0199]   Number of violations = 3025.
   [INFO DRT-0199]   Number of violations = 89.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.      (iteration 6)
   [INFO DRT-0267] cpu time = 04:04:12, elapsed time = 00:42:58, peak = 17738.66 (MB)

``signoff run signoff/handloom.toml -D flow=<final-3 copy> --record`` (figures in
runs/signoff.csv)::

   SIGNOFF FAIL handloom (not signed off): 25 passed; failed: electrical; open: slack, clocks

``electrical`` failed only because nothing fails under its pending row any more: no pin is over
its slew, capacitance or fanout limit (final-3: 165 slew pins at SS). The row is removed. DRC,
LVS, routing, equivalence, rtl, crossings, gate-level simulation, power, IR and every function
check passed.

====================================  ==================  ==================  ==================
figure (sign-off)                     final-2             final-3             final-4
====================================  ==================  ==================  ==================
setup WNS func SS (ps)                -180.6              +7.6                +7.0
hold WNS func FF (ps)                 -53.6               -17.8 (265)         -17.8 (11 endpoints)
hold WNS func TT (ps)                 n/a                 -9.8                -3.9 (2 endpoints)
hold WNS shift SS / FF (ps)           -71.3 / n/a         -52.9 / -41.1       -46.7 (9) / -35.7 (22)
removal rst_n, shift (ps)             -23                 -22.9               met
slew over 250 ps at SS (pins)         1,121               165                 0
clock-pin slew TT (ps)                125.7 on 23 pins    64.3 on 1 pin       61.8 on 1 pin
port-register skew SS (ps)            62.6                30.1                20.9 (limit 47.15)
mean clock arrival SS (ps)            n/a                 343.1               359.6
clock skew, sign-off figure (ps)      153.5               70.7                72.9
routing markers, DRC                  0, 0                54, 77              0, 0
IR drop VDD / VSS                     3.26% / 2.08%       0.81% / 0.75%       0.83% / n/a
power (mW, workload)                  48.4                53.9                53.9
placed cells                          96,619              99,222              101,904
====================================  ==================  ==================  ==================

Own checks on the same database (``make own-checks FLOW_BUILD=<copy>``): the four-state reset
check passed, SLVT is 0.14% of cells (146), utilization 52.59% as decided after scan (54.16% at
placement, reported only), clock tree at SS 440.5 ps of insertion (limit 350) and 79.9 ps of
skew (limit 80), at FF 294.0 and 60.0 ps, and the scan shift simulation flushed all 32 chains
(27,785 scan flops, 334 to 886 a chain) over 950 cycles of 10 ns. Only the clock-tree check
failed, on insertion.

What is left and why:

- Functional hold at FF, 11 endpoints by up to 17.8 ps. The worst is
  ``gen_lane[1].u_lane.record_context[720]`` to ``record_context[816]``: the launch flop's leaf
  buffer ``clkbuf_leaf_83`` drives 18.2 fF, the capture's ``clkbuf_leaf_80`` 36.5 fF with 78 ps
  of delay, so two flops in one lane are clocked 72 ps apart. The post-route repair saw and
  buffered the misses of final-3, but the full route also rerouted the clock nets, which moved
  the tree's arrivals and made new ones.
- Shift hold, scan_in into each chain's first SI, 9 to 22 endpoints by up to 46.7 ps. The shift
  session saw -27.37 ps before its repair where sign-off saw -52.9 ps on the same database, so
  the session, which holds both corners, times these port paths more kindly than sign-off's one
  corner a session; its repair stopped at a margin that sign-off does not see.
- One clock pin at 61.8 ps of slew at TT (``gen_lane[2].u_lane.gen_staging[5].context_register[51]``).
- Clock insertion 440.5 ps at SS against 350 (own check); skew meets its target by 0.1 ps.

This database is not rebuilt by make from the current scripts as it stands: its global route is
that of commit ``64da36e``. The make build of the current scripts reached global route in run
route-5.

The layout picture ``runs/layout.png`` is this run's GDS. It shows the standard cells spread
over the west and the south of the core and between the macro columns, with the northwest corner
above the dispatcher and the southeast corner below the last lane's column left nearly empty:
the placement does not yet use the whole outline, as the floorplan note intended.
