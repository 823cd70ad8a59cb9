Run final-5: the make build of the current scripts, post-route stage in the chain, sign-off
===========================================================================================

The stages ran by make at the pinned 6 threads on build/flow: global route was that of run
route-5 (already built from the same scripts), then ``make detail-route`` (clean in 38 minutes,
0 violations after iteration 6), ``make route-repair`` with ``flow/route_repair.tcl`` at commit
``c00e0c0`` (shift hold one corner a session, hold margin 20 ps, clock gates over the
clock-pin slew bound cloned), and ``make gds layout-image`` (finish reads the post-route stage's
database now). It is not a run from an empty build/: synthesis through global route were built
earlier by make from the same committed scripts (runs place-4 to route-5).

Post-route stage, from its logs::

   shift, SS:  worst hold +25.60 ps, no repair
   shift, FF:  worst hold  -2.51 ps, 19 hold buffers, then +20.13 ps
   func:       setup -7.48 ps, 41 slew buffers in 35 nets, 3 cells swapped to SLVT (+0.51 ps);
               hold -13.85 ps, 17,844 endpoints under the 20 ps margin, 18,566 hold buffers
               (RSZ-0064: not all within the margin), +0.49 ps after
   route_repair: clock gate gen_lane[0].u_lane.gen_staging[5].u_gate.u_icg_clone7 cloned,
               1 of 2 sinks moved, 66.2 ps at a sink
   route_repair: 106234 cells locked, 18709 changed (0 of them moved) ... 85664 nets to route
   route: 37,608 violations at iteration 0, 0 after iteration 6, 40 min 46 s, peak 18.9 GB

``signoff run signoff/handloom.toml --record``::

   SIGNOFF FAIL handloom (not signed off): 26 passed; failed: clocks; open: slack

``clocks`` failed only because nothing fails under its pending row any more: no clock pin is
over 60 ps at TT (worst 49.4 ps), the port-register skew is 38.8 ps against 47.15, and the row
is removed. DRC, LVS, routing, equivalence, rtl, crossings, gate-level simulation, electrical,
power (54.2 mW) and IR (0.85% of VDD) passed.

Slack, the open items::

   hold/func/FF: -5.5 ps, gen_lane[1].u_lane.record_context[720] to record_context[816];
                 2 of 58,419 endpoints
   hold/shift/SS: -47.5 ps, scan_in[7] to u_dispatch.gen_pool[27].data[186]/SI; 10 endpoints
   hold/shift/TT: -38.3 ps (11), hold/shift/FF: -34.5 ps (14), the same scan_in paths
   setup func SS: +1.95 ps; hold func TT +8.9 ps, SS +20.9 ps

Diagnosis:

- The shift misses. The stage's shift session read these paths +25.6 ps where sign-off read
  -47.5 ps; a session on final.odb and final.spef with the flow's views read +31.7 ps. Sign-off's sequential views differ from the platform's in one
  line per clock gate: the CLK to GCLK arcs lose their condition ``when "(ENA) + (!ENA * SE)"``.
  With scan_en held at 1, OpenSTA on the platform's views passes no clock edge through a clock
  gate, so the flow left every register behind a gate untimed in shift mode and out of the mean
  clock arrival that the port budgets count from; the reference register moved from
  ``gen_lane[1].u_lane.record_context[463]`` to ``u_dispatch.gen_pool[16].data[200]``. With
  copies of the views without that condition (``flow/icg_views.tcl``) the same session read
  -47.53 ps and chose the same reference register as sign-off.
- The functional misses. Both are captured behind the leaf buffers ``clkbuf_leaf_80`` (36.4 fF,
  60.2 ps of slew at SS, 67 ps of delay at FF) and ``clkbuf_leaf_76`` (57.2 ps), against about
  23 ps of delay for the launching leaves; the path from ``record_context[720]`` has no room for
  a hold buffer at the 20 ps margin (RSZ-0064), and the full new route took the last 6 ps.

Own checks were not run on this database; run final-6 repeats the post-route stage with both
fixes.
