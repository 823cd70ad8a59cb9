Run final-3: detailed routing of route-4, 54 markers left, and its sign-off
===========================================================================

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

The finish stage first stopped in filler placement::

   [ERROR DPL-0050] No fillers found for SLVTN.

Global-route repair had swapped 9 cells to SLVT, and ``flow/finish.tcl`` offered only LVT
fillers, so the SLVT cells' implant needs the SLVT fillers as well. FILL_CELLS now names the
SLVT fillers too, and the finish stage then ran on this routed database (copied aside, so that
the next routing could start) and the GDS streamed.

Sign-off of that database
-------------------------

``signoff run signoff/handloom.toml -D flow=<copy of final-3>`` gave SIGNOFF FAIL. Its figures
show where the new floorplan, tree and global-route repair stand after detailed routing:

======================================  ==================  ==================
figure (sign-off)                       final-2             final-3
======================================  ==================  ==================
setup WNS func SS / FF (ps)             -180.6 / n/a        +7.6 / +205.7
hold WNS func SS / TT / FF (ps)         n/a / n/a / -53.6   -7.5 / -9.8 / -17.8 (265 endpoints at FF)
hold WNS shift SS / FF (ps)             -71.3 / n/a         -52.9 / -41.1 (277 endpoints at FF)
removal rst_n, shift FF (ps)            -23                 -22.9 (reset synchronizers' first stage)
mean clock arrival SS (ps)              n/a                 343.1
clock skew (ps, sign-off's figure)      153.5               70.7
clock-pin slew TT (ps)                  125.7 on 23 pins    64.3 on 1 pin
port-register skew SS (ps)              62.6                30.1 (limit 47.15)
slew over 250 ps at SS (pins)           1,121               165 (worst 306.7 at place12694/A)
die area (um2)                          44,722              44,232
======================================  ==================  ==================

The other failures and their causes:

- ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power`` and ``ir`` could not
  read the netlist: Yosys stopped on ``Cannot add cell \clock_balance_0 because a signal with
  the same name was already created``. The tree's balance and leaf buffers drive nets named as
  the buffers are, and Verilog has one name space for both. The finish stage now renames such
  nets (``<name>_net``).
- ``parasitics``: 2,670 nets without parasitics, the same nets (``clock_leaf_*`` and
  ``clock_balance_*``), whose names the netlist and the extraction could not match.
- ``routing``: the 54 Rect Only markers on the trunk rule's M5 wires.
- ``drc``: M4.W.3 (67), M5.W.3 (8) and M5.AUX.3 (2), all on the double-width trunk wires. The deck
  bars widths that are even multiples of a layer's minimum on M4 to M7, so the double-width rule
  on M6 and M7 that was about to run would have broken M6.W.3 and M7.W.3 as well. The trunk rule
  is now three times the minimum width (0.096 um) with double spacing on M6 and M7.
- ``record``: setup and wire length differ from the last recorded run (final-2), as they should.

Hold after detailed routing was 18 ps worse at FF than at global route (-0.03 ps in route-4), so
global route now repairs hold with a 25 ps margin (ROUTE_HOLD_MARGIN_PS). The shift mode's hold
and the removal of rst_n were never repaired before routing: in shift mode rst_n is a tester
input timed from the mean clock arrival, while the reset synchronizers' first stages are clocked
later than the mean by more than the short path from the pin; the post-route stage repairs the
shift mode's hold and removal (its shift session brought this database's shift hold from -27.4
to +10.0 ps on its own extraction, with 196 buffers).

A second sign-off run of the same database after the rename (``--only power,ir,parasitics,
structure,crossings,gatesim``) read the netlist: parasitics, structure, gate-level simulation
and power passed (53.9 mW on the workload), and the static drop on the bump pads was 0.81% on
VDD (5.67 mV at clkbuf_leaf_95_clk_trunk) and 0.75% on VSS (5.23 mV at a transition macro's
clock buffer), against 2%. The pending row for IR drop is removed. ``crossings`` failed on one
unlisted path: the ring_clk chain now ends on ``node_out_data[30]``, not on
``node_out_data[26]`` as when the entry was written, and the entry now names it.
