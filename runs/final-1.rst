Run final-1: the first routed design and its full sign-off run
==============================================================

This run took the detailed routing of route-1 (the stock tree of cts-2) to a final database, a
netlist and a GDS, and ran the whole sign-off on it with both modes at every corner. It was made
with the flow of commit ``938aa07`` and RTL ``b3e83eb``. The post-route repair stage did not exist
yet, so the routed database went to ``flow/finish.tcl`` as it was.

Routing
-------

Detailed routing on 6 threads took 55 min and ended with no violation::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 38808 violations.
   ...
       Completing 100% with 0 violations.
   real    55m6.515s

Fill and extraction followed, and the stream wrote a GDS with 106 cells. The picture in
``runs/layout.png`` is now that of final-2.

Sign-off
--------

``signoff run signoff/handloom.toml`` took 31 min 46 s and ended in SIGNOFF FAIL. The checks
that passed were lock, design, bench, coverage, gatesim, size, equiv, rtl, structure, placement,
macros, grid, routing, drc, lvs, power, parasitics, corners, sdc, constrained and exceptions.
Antenna, levels, frozen, faults and rebuilt had nothing to judge. The failures were these::

   crossings   unlisted/func | 1 crossings with no [[crossing]] entry: node_out_data[26] (ring_clk) to scan_out[31] (clk)
   ir          drop/VDD | 3.0683 % (at most 2), 21.5 mV at clkbuf_6_39_0_clk_regs (152.766, 81.81)
               drop/VSS | 2.1399 % (at most 2), 15 mV at clkbuf_0_clk (152.658, 82.08)
   slack       setup/func/SS | -0.11597 ns, u_dispatch.active_valid[16] to u_dispatch.gen_pool[6].u_gate.u_icg/ENA; 66 of 56446 endpoints miss
               output_setup/func/SS | -0.030285 ns, u_core_reset.stage_2_n to egress_tvalid
               hold/func/FF | -0.12665 ns, u_dispatch.active_count[88] to gen_lane[0].u_lane.table_row[3]/SI; 7527 of 56286 endpoints miss
               removal/shift/SS | -0.086697 ns, rst_n to u_core_reset.stage_2_n/RESETN; 4 of 6 endpoints miss
   clocks      port_skew/func/SS/clk | 0.049269 ns (at most 0.04715); 50 of 729 port registers over
               slew/func/TT | 268.67 ps (at most 60), gen_lane[0].u_lane.gen_staging[0].context_register[101]/CLK; 1028 of 27759 pins over
   electrical  slew/func/SS | 418 pins over; worst _076024_/A1 0.4324 ns (at most 0.25)
   mutants     80 % (at least 85), 24 of 30 caught (pending)
   goals       bench_header_bytes_per_cycle | 3 (at least 4) (pending)
   record      runs/signoff.csv has no row for handloom

Main figures: 97,627 placed cells, 17,624.9 um2 of cells, 60.4% utilization, 875,752 um of
wire, 0 DRC, power 69.6 mW (48.4 mW of it in the SRAM models), setup slack -116.0 ps and hold
slack -151.5 ps.

Our own checks on the same layout (``make own-checks``): the four-state reset check, the SLVT
share (0%) and utilization (52.00% with the scan flops) passed; the clock tree failed with
692.9 ps of insertion and 214.6 ps of skew at SS (471.8 and 159.7 ps at FF).

Causes
------

- The hold misses come from cts-2, whose hold repair was capped, and grew with routed
  parasitics. Setup misses are the clock-gate enables of the dispatcher's beat pool.
- The clock-pin slews of 269 ps are the stock tree's leaves behind single ICGx1 gates; the
  cloned gates of cts-3 drive at most 16 fF each.
- The drop peaks beside the tree's root buffers in the middle of the die, between the M9 feed
  points.
- The crossing is the ring_clk scan chain's last flop, which drives scan_out[31]. The functional
  constraints time that port against clk (with a false path); the shift constraints already time
  it against ring_clk.
- The removal misses are rst_n into the reset synchronizers in shift mode, and the output miss
  is the reset gate on egress_tvalid.
