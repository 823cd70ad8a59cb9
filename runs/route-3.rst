Run route-3: cloned gates through detailed routing, with make
=============================================================

This run is the flow of commit ``40409f1`` driven by make, from the placement of place-3 (RTL
``b3e83eb``). The tree stage is ``flow/clock_gates.tcl`` (208 gates, 2,087 clones) and
``flow/cts.tcl``. After the tree, with placement parasitics and both corners loaded::

   worst slack max -18.17
   worst slack min 9.63
   tns max -19.37

Global routing
--------------

The repair no longer runs inside the incremental router, which had stopped on GRT-0229 with the
cloned gates. The stage routes, repairs on the routed parasitics and routes again (31 min 28 s
on 6 threads). Both routings ended with no overflow (1,069,731 um of wire). Repair took setup
from -302 ps to -125 ps, but 1,350 endpoints still missed, most of them clock-gate enables of
the beat pool::

   stage global_route mode func corner slow
   setup_wns_ps -125.1
   setup_tns_ps -97652.6
   hold_wns_ps -25.3
   clock_insertion_max_ps 534.1
   clock_skew_ps 147.3
   stage global_route mode func corner fast
   hold_wns_ps -53.3
   clock_insertion_max_ps 366.6
   clock_skew_ps 108.4

Compared with route-1 (stock tree), insertion at FF fell from 503.0 to 366.6 ps and the hold
misses from -115.1 to -53.3 ps, while setup TNS rose from -4.0 ns to -97.7 ns. In route-2 the
failing endpoints were counted by kind: 1,069 of 1,364 were ICGx4 enables, whose enable is
fifo_pop and a free-entry decode fanned out to every clone of a pool entry across the die.

Detailed routing
----------------

Detailed routing took 57 min 31 s and ended with no violation.

Post-route repair (stopped)
---------------------------

``flow/route_repair.tcl`` extracted the routed design (setup -180.6 ps, TNS -142.1 ns, hold
-53.6 ps), swapped 151 cells to SLVT, resized 21 and inserted 3,141 hold buffers, which touched
12,592 nets (9,334 wires removed). Its incremental detailed route then reported 1,475,347
violations at 30% of the first iteration, and the session was stopped after 90 minutes. The
cause was not found in the time left; the stage is kept out of the chain to the final database
until it is. The final database of this run comes straight from detailed routing (run final-2).
