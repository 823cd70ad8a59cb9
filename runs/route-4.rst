Run route-4: global and detailed routing of the 3:2 floorplan
=============================================================

This run routes place-4 with the tree of cts-5. The tree stage is cts-4's with leaf clusters of
12 sinks within 30 um and the M7 to M9 straps at a 10 um pitch, and it reported at SS with
placement parasitics an insertion of 406.3 ps (mean 382.5) and 45.2 ps of skew, 258.1 and
28.3 ps at FF. It added 2,373 balance buffers and 15,204 plus 1,991 hold buffers.

Global routing gives the 61 nets above the leaf buffers a rule of double width and spacing
(``clock_trunk``). Repair on global-route parasitics may now swap cells to SLVT for setup, and
hold is repaired there in the functional mode, with scan_en free, before the second route. The
shift mode's own hold is left to the post-route stage: reading its constraints over the
functional ones in the same session kept the hold repair from finishing in over 10 minutes, and
that session was stopped.

::

   worst slack max -20.40     (first route)
   worst slack min -9.22
   [INFO RSZ-0032] Inserted 728 hold buffers.
   worst slack max 1.93       (second route)
   worst slack min -0.03

Both routes had no overflow. Usage was 37.6% on M2, 39.9% on M3, 27.5% on M4, 8.9% on M5,
18.9% on M6 and 0.2% on M7.

=====================  ============  ============
figure (global route)  route-2       route-4
=====================  ============  ============
setup WNS, SS (ps)     -256.0        +1.9
hold WNS, FF (ps)      -72.0         -0.0
shift hold, SS (ps)    n/a           -10.2
insertion SS (ps)      not read      414.6
skew SS / FF (ps)      not read      64.1 / 43.1
overflow               0             0
=====================  ============  ============

The clock figures come from ``flow/report_timing.tcl`` on the global-route database, one
session a corner. Detailed routing and the routed figures are in the run record final-3.
