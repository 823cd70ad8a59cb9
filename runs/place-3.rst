Run place-3: placement with tie repair, ring scan ports on ring_clk and the macro grid
=====================================================================================

This run carried the three changes that place-2 called for: ``repair_tie_fanout`` in detailed
placement, scan_in[31] and scan_out[31] timed from ring_clk in the shift constraints, and M5 straps
of the SRAM grid's own. It was built twice, because the RTL changed under it. The first build
(place-3a) gave the database for run cts-1. The second (place-3b) was made by ``make
check-floorplan`` on the RTL of commit ``b3e83eb``, and its figures are the ones below.

The repairs show in the log::

   [INFO RSZ-0027] Inserted 328 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 177 BUFx2_ASAP7_75t_L output buffers.
   [INFO RSZ-0042] Inserted 123 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 9 tie TIEHIx1_ASAP7_75t_L instances.

The grid step gave no PDN-0110 warning (164 in place-2).

=====  ==============  ==============  =============  ============
mode   setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)
=====  ==============  ==============  =============  ============
func   +14.1           0               +13.8          0
shift  +730.3          0               -7.4           -14.8
=====  ==============  ==============  =============  ============

Timing was read at the slow corner with placement parasitics and ideal clocks. The shift hold
misses are left to the repair after the clock tree. Place-3a read -7.0 ps after global placement
and +1.5 ps after detailed placement, with scan_en free as the flow leaves it.

The floorplan and scan check passed on place-3b::

   PASS utilization: 54.16% of the core, allowed 51.0 to 60.0
   PASS outline: core 252.882 x 169.560 um, aspect 1.491
   PASS macro_places: 8 macros as planned
   PASS scan_chains: 32 chains, 27753 flops, longest 885
   check_floorplan rejected the bad case, as it must

The chains are 30 of 885 flops and one of 869 on clk, and one of 334 on ring_clk.

About 1,040 pins are still over the 250 ps slew limit, nearly all SE pins on the scan_en tree
(311 ps at worst). Repair after the tree is expected to take them, and this was not yet checked.
The whole build took about 7 minutes from synthesis to placement on 8 threads, the timing reports
38 seconds and the floorplan check under a minute.
