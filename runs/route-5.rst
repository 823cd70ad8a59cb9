Run route-5: global route with the shift-hold stage and the M6/M7 trunk rule
============================================================================

This run rebuilds from the tree of cts-5 (unchanged) with the fixes that final-3's sign-off asked
for, all through make at 6 threads:

- ``flow/shift_hold.tcl``, a new stage on the built tree: the shift mode's hold and reset removal
  on placement parasitics with a 25 ps margin. It started from -14.98 ps (removal at
  ``u_ring_reset.stage_1_n``), found 6,470 endpoints within the margin and inserted 6,614 hold
  buffers (+1.9% area); +16.37 ps after legalization.
- the trunk rule at three times the minimum width (0.096 um) with double spacing on M6 and M7 only;
- slew and capacitance repaired with a 20 ps and 10% margin (526 slew violations, 807 buffers in
  430 nets, 390 resizes);
- functional hold with a 10 ps margin. A first attempt at 25 ps put 22,314 endpoints under repair;
  the repair routes the changed nets globally again after each buffer (a stack sample showed
  ``RepairHold::makeHoldDelay`` in ``GlobalRouter::updateDirtyRoutes``), and it had not ended after
  45 minutes, so that run was stopped and the margin set back to 10 ps (884 endpoints, 897
  buffers).

Setup repair took the first route's -27.04 ps to +3.69 ps (137 endpoints). The second route had
no overflow, with 38.2% of M2, 40.2% of M3, 27.1% of M4, 8.0% of M5, 19.3% of M6 and 0.2% of M7
in use. ``make global-route-report``, one session a mode and corner::

   func  SS  setup -13.3 ps (TNS -39.3)  hold +19.7 ps  insertion max 430.8 mean 394.1  skew 65.6
   func  FF  setup +201.7 ps             hold  -9.3 ps (TNS -110.6)  insertion max 279.9  skew 47.6
   shift SS  hold +19.1 ps
   shift FF  hold  -0.8 ps

=====================  ============  ============
figure (global route)  route-4       route-5
=====================  ============  ============
setup WNS, SS (ps)     +1.9          -13.3
hold WNS func FF (ps)  -0.03         -9.3
shift hold FF (ps)     -15.4         -0.8
insertion SS (ps)      414.6         430.8
skew SS / FF (ps)      64.1 / 43.1   65.6 / 47.6
overflow               0             0
=====================  ============  ============

The shift stage did what it was for. The functional side is worse than route-4: the 6,614 shift
hold buffers and the 807 slew buffers sit on the same rows, and the second route after the hold
repair moved setup from +3.7 to -13.3 ps and hold from the repaired +10 ps to -9.3 ps at FF. The
detailed route of this database (make, at 6 threads) was started beside the post-route repair of
final-3; its result is not part of this session's figures.
