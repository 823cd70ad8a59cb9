Run final-2: full sign-off of the cloned-gate layout
====================================================

This run finished the detailed routing of route-3 with ``flow/finish.tcl`` (fill, final
database, netlist, DEF, extraction) and streamed the GDS (110 cells), all by make on 6 threads
(7 min 47 s). ``runs/layout.png`` is its picture. The full sign-off then ran with ``--record``
in 38 min 9 s, in both modes at the slow, typical and fast corners, and wrote
``runs/signoff.csv``::

   SIGNOFF FAIL handloom (not signed off): 22 passed; failed: ir, slack, clocks, electrical;
   open: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, design, bench, coverage, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, drc, lvs, power, parasitics, corners, sdc, constrained and exceptions passed. The
misses, each in ``signoff/pending``::

   slack       setup/func/SS | -0.18057 ns, u_dispatch.list_nonempty[39] to u_dispatch.swap_pending[12]/D; 1503 of 58533 endpoints miss, by 142 ns in all
               hold/func/FF | -0.053562 ns, u_context.fill_lane_register[0] to gen_lane[0].u_lane.phase[2]/SI; 555 of 58373 endpoints miss
               hold/shift/SS | -0.071282 ns, scan_in[8] to u_dispatch.gen_pool[1].data[133]/SI; 67 of 58405 endpoints miss
               removal/shift/FF | -0.02297 ns, rst_n to u_core_reset.stage_1_n/RESETN; 4 of 6 endpoints miss
   ir          drop/VDD | 3.2613 % (at most 2), 22.8 mV at clkbuf_7_74__f_clk_trunk (129.384, 85.05)
               drop/VSS | 2.0807 % (at most 2), 14.6 mV at clkbuf_7_40__f_clk_trunk (58.32, 132.3)
   clocks      port_skew/func/SS/clk | 0.06257 ns (at most 0.04715); 38 of 729 port registers over
               slew/func/TT | 125.7 ps (at most 60), u_dispatch.active_count[101]/CLK; 23 of 27759 pins over
   electrical  slew/func/SS | 1121 pins over; worst place11189/A 0.4883 ns (at most 0.25)
               capacitance/func/SS | 1 pins over; worst _075909_/Y 23.79 fF (at most 23.04)

Against the first routed layout (final-1, stock tree):

=========================  ===============  ===============
figure                     final-1          final-2
=========================  ===============  ===============
setup slack (SS)           -116.0 ps        -180.6 ps
setup endpoints missing    66               1,503
worst hold slack           -151.5 ps        -71.3 ps
hold endpoints (FF, func)  7,527            555
clock-pin slew (TT)        268.7 ps, 1,028  125.7 ps, 23
insertion SS / FF (own)    692.9 / 471.8    539.4 / 371.3
skew SS / FF (own)         214.6 / 159.7    153.5 / 110.5
IR drop VDD / VSS          3.07 / 2.14%     3.26 / 2.08%
crossings                  1 unlisted       pass
placed cells               97,627           96,619
wire length                875,752 um       860,006 um
power                      69.6 mW          77.2 mW
DRC, LVS                   clean            clean
=========================  ===============  ===============

Our own checks (``make own-checks``) on final-2: the four-state reset check, SLVT share (0%),
utilization (52.00%) and the scan shift (32 chains flushed over 949 cycles of 10 ns) passed; the
clock tree failed on insertion and skew at both corners.

The picture shows the east third of the core nearly empty of cells: the placer packs the logic
around the SRAM columns, and the dispatcher's enables then cross most of the die. A tighter core
or a region for the dispatcher (the plan's, still open) is the next floorplan step.
