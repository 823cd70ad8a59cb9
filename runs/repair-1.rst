Run repair-1: the post-route repair stage on final-3, stopped by DRT-1231
========================================================================

``flow/route_repair.tcl`` ran in its four sessions on the routed database of final-3 (copied
aside), at 6 threads, with the make settings of the flow.

- extraction: 1 minute.
- shift: hold in the shift mode on the routed extraction, -27.37 ps before and +10.01 ps after,
  196 hold buffers (2 minutes).
- func: setup -4.85 ps and hold -17.75 ps before repair; 1,960 endpoints with hold misses and
  2,185 hold buffers; legalization moved 29 routed cells with 99,156 locked. The stage then
  marked for routing every net of a changed cell, every net of a kept cell on a changed net
  (10,240 cells) and of a kept cell beside a changed one (2,622), 29,241 nets in all, and
  removed 26,334 wires. The incremental global route rerouted 4,809 nets with no overflow.
- route: three attempts of the incremental detailed route, each starting with pin access over
  the whole block (about 25 minutes each)::

     [ERROR DRT-1231] Pin u_event.fifo_entry\[550\]$_DFF_P_/SI does not have access point
     [ERROR DRT-1231] Pin u_dispatch.gen_pool\[6\].data\[139\]$_DFF_P_/SI does not have access point
     [INFO DRT-0199]   Number of violations = 57784.        (third attempt, iteration 0)
     [ERROR DRT-1231] Pin u_dispatch.gen_pool\[26\].data\[110\]$_DFF_P_/SE does not have access point

  After each of the first two the stage removed that net's wires and started again, as it is
  written to; the third stopped the stage after 84 minutes.

Diagnosis: the incremental route does not converge here. Widening the rerouted set to all nets
of neighbouring kept cells made the change as large as a third of a full route (57,784 markers
after the first iteration, against 36,315 for the whole block in final-3), and the pin-access
failures moved from pin to pin, each costing a full pin-access pass. The misses it was to repair
are now repaired ahead of routing instead: the shift mode's hold and the reset removal in a stage
of their own on the built tree (``flow/shift_hold.tcl``), functional hold at global route with a
25 ps margin, and slew and capacitance there with a 20 ps and 10% margin. The base flow finishes
from the detailed route (FINISH_INPUT = detail_route); the post-route stage stays in the flow
(``make route-repair``) but is not part of the build, and is listed as open.
