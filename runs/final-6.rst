Run final-6: the post-route stage with the clock gates timed in shift mode, sign-off
===================================================================================

The same make build as final-5 (global route of route-5, detailed route of final-5), with the
post-route stage at commit ``faf5609``: ``flow/icg_views.tcl`` gives the sessions the
sequential views without the clock gates' ``when`` condition, as sign-off reads them, and tree
buffers over 57 ps of output slew at SS are made one size larger. ``make route-repair`` ran the
extraction and both shift sessions; the func and route sessions, after the guide fallback of
``faf5609`` was added, ran by hand with make's settings and in make's order at 6 threads. Then
``make gds layout-image`` (at ``6ac2fb5``, after the first GDS of this run was found stale by
sign-off's LVS: the GDS rule did not name final.odb), and the sign-off.

Post-route stage, from its logs::

   shift, SS:  worst hold -44.51 ps, 65 endpoints, 70 hold buffers, then +20.06 ps
   shift, FF:  worst hold -13.70 ps, 17,940 endpoints under the 20 ps margin,
               18,632 hold buffers (RSZ-0064), then +0.15 ps
   func:       1 clock gate cloned (66.2 ps at a sink); 8 leaf buffers BUFx8 to BUFx12f
               (57.3 to 62.7 ps at their outputs); 41 slew buffers; 3 cells to SLVT for setup;
               hold +1.26 ps, 501 endpoints under the margin, 533 hold buffers, then +20.00 ps
   route_repair: 3119 changed nets have no guide after the incremental route; the block is
               routed globally again (0 overflow)
   route: 0 violations after iteration 6, 50 min 26 s (a second route ran beside it), peak 18.7 GB

The shift-mode buffers are what the platform's views had hidden: with scan_en at 1 they pass no
clock edge through a clock gate, so the chains of every gated register were untimed in the
flow's shift sessions (run final-5).

``signoff run signoff/handloom.toml --record``::

   SIGNOFF OPEN handloom (not signed off): 27 passed; open: slack

====================================  ==================  ==================
figure (sign-off)                     final-5             final-6
====================================  ==================  ==================
setup WNS func SS (ps)                +1.95               +27.2
hold WNS func FF (ps)                 -5.5 (2 endpoints)  -5.3 (2 endpoints)
hold WNS func TT / SS (ps)            +8.9 / +20.9        +2.4 / +12.6
hold WNS shift SS / FF (ps)           -47.5 / -34.5       +12.6 / -5.3 (the func path)
clock-pin slew, worst (ps)            49.4                43.1
port-register skew (ps)               38.8                37.5
clock skew, sign-off figure (ps)      60.0                71.1
IR drop, worst rail                   0.85%               0.84%
power (mW, workload)                  54.2                54.2
placed cells                          124,944             125,517
routing markers, DRC                  0, 0                0, 0
====================================  ==================  ==================

The one miss left is ``gen_lane[1].u_lane.record_context[720]`` to ``record_context[816]`` at
FF, -5.3 ps, through one AOI21 with no hold buffer. Its capture is behind ``clkbuf_leaf_80``,
which now is a BUFx12f and still has 60.7 ps of delay at FF into 37.2 fF of net, against 22.6 ps
for the launching leaf ``clkbuf_leaf_83``: the leaf buffer stands far from its 13 sub-buffers.
The func session ended with hold at +20.00 ps everywhere at its parasitics (the routed
extraction before the repair, with the enlarged leaf), so the full new route took some 25 ps
from this endpoint. Since it shows up in shift mode at FF too (the functional
D path is timed there), it is the only slack item left.

Own checks (``make own-checks``): four-state reset check PASS, SLVT 0.05% PASS, utilization
52.59% PASS, clock tree at SS 424.8 ps of insertion (FAIL, limit 350) and 77.7 ps of skew, at FF
280.0 and 57.5 ps; the scan shift simulation flushed all 32 chains (27,785 scan flops, 334 to 886
a chain) over 950 cycles of 10 ns. Only the clock-tree check failed, on insertion.

The layout picture ``runs/layout.png`` is this run's GDS.
