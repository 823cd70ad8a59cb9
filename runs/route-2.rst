Run route-2: routing of the cloned clock gates
==============================================

This run takes the second pass of cts-3 (clock gates split into ``ICGx4`` clones, a root buffer at
the port, hold repaired with buffers and then with the HB delay cells) towards routing, in
``build/flow2`` with 6 threads. The input is the place.odb of commit ``b3e83eb``, the one that cts-2
and cts-3 used. ``flow/clock_gates.tcl`` and ``flow/cts_next.tcl`` (now ``flow/cts.tcl``) ran with the settings of
``flow/config.mk`` and a hold margin of 10 ps. Their results are in cts-3.

Global routing
--------------

``flow/global_route.tcl`` stopped inside the first setup repair, which runs in the incremental
router, after 34 minutes::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (21, 112) usage=65535 limit=3400
   Error: global_route.tcl, 30 GRT-0229

A usage of 65535 is a counter that went below zero, so this is a fault of the incremental router
and not congestion. The full route before it had no overflow. To reach a routed database in the
time given, global routing was run again from ``cts.odb`` by a one-off copy of the script that is
not in the repository. It leaves out ``pin_access``, which the detailed router repeats anyway, and
the setup repair. It keeps the full route, ``repair_design`` inside the incremental router,
legalization and ``check_placement``. The route had no overflow::

   Total          5616990       1445885           25.74%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1046916 um
   [INFO GRT-0014] Routed nets: 95650

``repair_design`` then fixed 510 slew violations with 941 buffers and 81 resizes. The incremental
re-route after it printed no overflow warning, but its overflow was not reported as a figure.

Timing after global routing
---------------------------

Timing was read by ``flow/report_timing.tcl`` on ``global_route.odb``, one session per mode and
corner, with global-routing parasitics (ps).

=====  ======  =========  ==========  ========  ========
mode   corner  setup WNS  setup TNS   hold WNS  hold TNS
=====  ======  =========  ==========  ========  ========
func   slow    -256.0     -219,940.7  -25.3     -492.5
func   fast    +182.5     0           -52.9     -7,186.3
shift  slow    +703.8     0           -40.7     -417.3
shift  fast    +813.7     0           -72.0     -3,181.4
=====  ======  =========  ==========  ========  ========

The clock arrivals grew against the tree stage, where the clock wires were estimated on M5.

==========================  ==============  ==============
clk, func mode              cts.odb         global_route.odb
==========================  ==============  ==============
insertion slow / fast       398.5 / 260.6   520.5 / 357.7
skew slow / fast            70.0 / 48.9     143.9 / 106.7
gated minus free, mean      41.0 / 23.6     45.5 / 27.0
==========================  ==============  ==============

The worst setup paths end at the enables of the dispatcher's pool gates
(``u_dispatch.gen_pool[14].u_gate.u_icg_clone1/ENA`` at -256.0 ps). The repair after the tree had
brought them to -18.1 ps with placement parasitics. Setup was not repaired after global routing,
because that repair is the step that stopped, so the cause has not been traced further.

Detailed routing
----------------

``flow/detail_route.tcl`` ran on ``global_route.odb``. Pin access took 11 minutes. The first
iteration took 15 minutes and ended with 38,113 violations::

   [INFO DRT-0199]   Number of violations = 38113.
   [INFO DRT-0267] cpu time = 01:23:38, elapsed time = 00:15:00, memory = 16144.76 (MB), peak = 16525.73 (MB)

The second iteration took 14 minutes 22 seconds and brought the count down to 5,093, so the route
is converging. The third iteration was running when this record was written. There is no
``detail_route.odb`` yet, and finish, the GDS stream, the layout picture and the final reports have
not been run.

Run times
---------

============================================  ===============
step                                          wall time
============================================  ===============
``flow/clock_gates.tcl``                      44 s
``flow/cts_next.tcl``                         7 min 49 s
``flow/global_route.tcl``, stopped            34 min 8 s
global routing without setup repair           10 min 19 s
detailed routing, pin access and two passes   over 40 min
============================================  ===============

What failed and what was not checked
------------------------------------

- ``flow/global_route.tcl`` stops on GRT-0229 in the incremental router on this database. The routed
  design has had no setup or hold repair after the tree.
- Insertion at the slow corner is 520.5 ps after global routing against the limit of 350 ps, and
  skew is 143.9 ps (slow) and 106.7 ps (fast) against 80 ps. The tree stage's M5 estimate
  understated the clock wires by about 120 ps at slow.
- Setup misses by 256.0 ps at the slow corner, and hold misses in both modes at both corners.
- Detailed routing had not finished when this record was written. DRC count, cell count, area
  and the clock figures from ``scripts/own/clock_tree.tcl`` on the final layout were not measured.
