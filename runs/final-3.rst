Run final-3: detailed routing of route-4, not converged
========================================================

``flow/detail_route.tcl`` ran on the global-route database of route-4 at 6 threads. The first
iteration ended with 36,315 markers and the count fell quickly to 693 after the fourth, then
slowly::

   [INFO DRT-0199]   Number of violations = 36315.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 693.      (iteration 3)
   [INFO DRT-0199]   Number of violations = 327.      (iteration 8)
   [INFO DRT-0199]   Number of violations = 93.       (iteration 43)

From about iteration 40 each iteration took over four minutes. The marker report of iteration 45
holds 93 markers, every one of them ``Rect Only`` (81 on M5, 12 on M4), and every one on a net
that carries the ``clock_trunk`` rule of double width and spacing (``clk_trunk`` and the
``clknet_*`` nets above the leaf buffers, in both clocks). The wide wires on M4 and M5 make
shapes that the router cannot legalize there. The rule is now kept to M6 and M7, where it
lowers the resistance most, and M4 and M5 keep the default width. That change has not been run.

The route had reached iteration 44 of 64 when this revision was landed, so the session was
ended with it and the run gave no database, GDS or sign-off figures. The figures of the new
layout stand at global route in run route-4, and the last complete sign-off is final-2.
