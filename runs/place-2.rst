Run place-2: first placement at three lanes
===========================================

This run took the RTL as it stood in rtl/ at 05:06 (LANES = 3, eight macros) through synthesis,
floorplan, grid, scan swap, global placement, stitching and detailed placement. Two changes to the
flow came with it. The floorplan leaves the unpaired lane 2 without a channel blockage, because its
transition table faces open core. The stitcher now ends each chain on the flop nearest its scan_out
pin, and every switching port gets a buffer at its pin (``buffer_ports``), so the scan_out nets are
ordinary internal nets that ``repair_design`` sizes.

The core was derived from the new synthesis at 52%::

   cell_area_um2 12043.8
   scan_growth_um2 1990.6
   macro_area_um2 8075.8
   core_um 250.776 x 169.560

Scan swapped 27,306 flops, stitched as 31 chains of 871 (the last 842) on clk and one of 334 on
ring_clk, all under the limit of 1,000.

Timing was read at the slow corner with placement parasitics.

=====  ==============  ==============  =============
mode   setup WNS (ps)  setup TNS (ps)  hold WNS (ps)
=====  ==============  ==============  =============
func   -1.6            -8.3            +13.8
shift  -3,182.6        -3,182.6        +10.8
=====  ==============  ==============  =============

The func figure is the RTL fixes at work (place-1 had -168.9 ps). Two problems showed, and neither
was a placement problem.

The shift miss is a constraint fault::

   Startpoint: ring_out_data[3]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by ring_clk)
   Endpoint: scan_out[31] (output port clocked by clk)
                         943.0  943.0   max_delay
                       -4000.0 -3057.0   output external delay

The stitcher puts the ring_clk flops on the last chain, but the shift constraints counted scan_out[31]
from clk, so the crossing bound from the ring registers to clk applied to the port with its 4 ns
output delay. The shift constraints now time scan_in[31] and scan_out[31] from ring_clk.

The slew report showed one net of 123 loads at 2.9 ns::

   u_context.u_bank_0.u_ram/wd_in[13]    250.00 2938.44 -2688.44 (VIOLATED)
   Net egress_tdata[96]
    Driver pins
     _103275_/L output (TIELOx1_ASAP7_75t_L) (182, 61)

Synthesis maps every constant to a single tie cell (``hilomap -singleton``), and nothing split it.
Detailed placement now runs ``repair_tie_fanout`` for both tie cells ahead of ``repair_design``.
About 1,070 SE pins were also a little over the 250 ps limit (262 ps at worst), which the repair
after the clock tree is left to take.

The PDN-0110 warnings (164 of them, at x = 18.79 um on VDD and x = 126.60 um on VSS) were traced
to core M5 straps that ran across a macro's edge. The SRAM grid now has M5 straps of its own, and
a trial of the grid on this floorplan gave no warning, with both nets connected
(``PSM-0040 All shapes on net VDD are connected``). The next run carries all three changes.

Placement took 11 minutes on 8 threads and the two timing reports 9.5 minutes. The run was not
taken further.
