Run final-3: detailed routing of route-4, 54 markers left
=========================================================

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
``clknet_*`` nets above the leaf buffers, in both clocks). The route ended after 48 iterations
with 54 markers, all still ``Rect Only`` on those nets. The wide wires on M4 and M5 make shapes
that the router cannot legalize there. The rule is now kept to M6 and M7, where it lowers the
resistance most, and M4 and M5 keep the default width. That change has not been run.

The finish stage then stopped in filler placement::

   [ERROR DPL-0050] No fillers found for SLVTN.

Global-route repair had swapped 9 cells to SLVT, and ``flow/finish.tcl`` offers only LVT
fillers, so the SLVT cells' implant needs the SLVT fillers as well. That fix is not made yet.
The run therefore gave no GDS and no sign-off figures. The figures of the new layout stand at
global route in run route-4, and the last complete sign-off is final-2.
