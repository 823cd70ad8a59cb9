Run eco-23: setup buffers in the ECO's last repair, on eco-22's routed database
================================================================================

Run eco-22 (runs/closure-1.rst, section ECO revision) left -55.34 ps at SS on lane 0's
``token_valid`` after its last repair (``flow/eco_fix.tcl``): the path ran from
``gen_lane[0].u_lane.record_context[652]`` through five repair buffers and ten patch cells, all
SLVT already and at their largest sizes, and four of those cells drove 16 to 22 fF of wire with
68 to 138 ps of slew (AND4x2 ``eco_cell_7``: 79.5 ps of delay at 138.2 ps). No size or
threshold-voltage move was left.

The last repair now gives such a cell a buffer (``ECO_FIX_SETUP_BUFFER_CELL``, BUFx6f SLVT)
beside it for its net's loads, slowest edge first, on each path still short of the margin after
the SLVT twins, for edges over ``ECO_FIX_SETUP_BUFFER_SLEW_PS`` (60 ps); a buffer that does not
raise the endpoint's slack is taken out again, and these buffers share the stage's allowance of
16 with the slew repair.

This run is the fix session alone (``ECO_FIX_MODE=fix``, 3 threads) on eco-22's
``eco_routed.odb`` and its extraction, in a folder of its own, so its figures are the session's
own timing at SS (extraction, and placement estimates on the new nets)::

   eco_fix: 11 cells resized and 3 buffers added for slew; 2 pins on 1 nets still over 250 ps
   eco_fix, slew resized: worst setup -55.34 ps
   eco_fix: 19 cells made SLVT for setup; under the margin still: 3
     gen_lane[0].u_lane.token_valid$_SDFF_PP0_/D -55.34 ps
     gen_lane[0].u_lane.token[21]$_SDFF_PP0_/D -15.40 ps
     gen_lane[0].u_lane.token[20]$_SDFF_PP0_/D 3.38 ps
     buffer beside eco_cell_7 on eco_net_7 (138.2 ps): token_valid -55.34 -> -43.71 ps
     buffer beside eco_cell_934 on eco_net_934 (114.8 ps): token_valid -43.71 -> -21.22 ps
     buffer beside eco_cell_932 on eco_net_932 (97.6 ps): token_valid -21.22 -> 16.55 ps
   eco_fix: 3 buffers added for setup, 6 of 16 in all
   eco_fix, setup repaired: worst setup 10.29 ps

The second route, the hold stage and sign-off did not run on this result: eco-22's base is a
layout of the RTL before the Transfer-Encoding op, and the ECO is laid out again on the base of
the present RTL (run route-7).
