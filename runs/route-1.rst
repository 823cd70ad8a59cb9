Run route-1: global and detailed routing of the cts-2 database
==============================================================

Global routing took the database of run cts-2 (96,471 cells after hold repair) and routed it on
M2 to M7 with the layer adjustment of 0.25 from ``flow/platform.tcl``. It needed no blockage and
no change of adjustment. Twelve extra iterations cleared the overflow, and the final report was::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              852288        309389           36.30%             0 /  0 /  0
   M3             1265184        498019           39.36%             0 /  0 /  0
   M4              972876        298208           30.65%             0 /  0 /  0
   M5             1026077        204997           19.98%             0 /  0 /  0
   M6              727469        174499           23.99%             0 /  0 /  0
   M7              776407         27930            3.60%             0 /  0 /  0
   Total          5620301       1513042           26.92%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1092928 um

With routed parasitics the timing fell well below what placement parasitics had shown after the
tree. Both corners were loaded in one session, so the figures are the worst of the two::

   worst slack max -358.87
   worst slack min -141.18
   tns max -83531.47

``repair_design`` then mended 673 slew violations with 1,090 buffers and 246 resized cells
(+0.9% area), and setup repair took the rest of the misses back to the clock gate enables::

   [INFO RSZ-0094] Found 524 endpoints with setup violations.
       final |       6 |     190 |       69 |      3 |    57 |    +0.0% | -177.891 |   -11813.1 |    -5607.1 |     50 | u_dispatch.gen_pool\[23\].u_gate.u_icg/ENA
   worst slack max -130.40
   worst slack min -141.18
   tns max -4035.74

Legalization after the repairs left 97,627 cells.

Hold repair at this stage was dropped. In a first attempt it ran inside the incremental router,
which reroutes the dirty nets after every buffer it places (``RepairHold::makeHoldDelay`` into
``GlobalRouter::updateDirtyRoutes``, seen in a stack sample). After an hour in that loop with no
end in sight, the session was stopped and ``flow/global_route.tcl`` now repairs only slew, load
and setup. The hold misses of cts-2 are carried on to routing, and the routed figures grow them
to -141.2 ps.

Run times on 6 threads were as follows.

==========================  ==========
step                        time
==========================  ==========
pin access                  10 min 21 s
global route                4 min 1 s
repair and incremental      16 min
whole stage                 30 min 49 s
==========================  ==========

Detailed routing first stopped at once with ``[ERROR DRT-0509] -bottom_routing_layer is
deprecated``. The layers are now given by ``set_routing_layers`` ahead of ``detailed_route``.
The router computes pin access again (9 min 20 s), since it does not take the access points that
the global route stage made. The violations fell quickly over the first two iterations, and a
session of 16 to 17 GB was used::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 38808.
   [INFO DRT-0267] cpu time = 01:23:30, elapsed time = 00:14:32, memory = 16079.47 (MB), peak = 16679.17 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 5001.
   [INFO DRT-0267] cpu time = 01:17:00, elapsed time = 00:13:36, memory = 16791.00 (MB), peak = 17529.84 (MB)

After iteration 1 the misses were mostly on M2 and M3: 1,654 end-of-line keep-outs, 353
end-of-line spacings, 1,211 recheck markers, 1,174 metal spacings, 386 shorts and 223 cut
spacings. The wire length was
880,580 um and there were 1,198,199 vias. Detailed routing was still running, at iteration 2,
when this record was written, so the final DRC count, finish, the stream and the routed timing
are not in it.

Open points:

- Hold misses of up to 141 ps are left in the routed design, and setup misses up to 130 ps at the
  clock gate enables.
- Per-corner timing after global route was not read when this record was written.
