Run ir-1: the drop of final-2 with the corrected macro power and with bump pads
================================================================================

Final-2 read 3.26% on VDD and 2.08% on VSS, against 2%, with the SRAM views' own power counted
twice (the old ``macro_mw`` of 4.0 and 1.5 mW came on top of the views' 2.98 mW). The locked
limits now add 1.02 mW to each 256x128 macro and nothing to the 256x32 macros. Both runs below
are ``signoff run --only power,ir`` on the final-2 database.

With the corrected macro power and the old feed points (one point per rail on each 40 um bump
site), the drop was 2.75% on VDD, at a clock tree buffer in the middle of the die, at 57.8 mW::

   fail drop/VDD: 2.7536 % (at most 2), 19.3 mV at clkbuf_7_74__f_clk_trunk (129.384, 85.05)
   pass drop/VSS: 1.7613 % (at most 2), 12.3 mV at clkbuf_5_19_0_clk_trunk (152.766, 81)

A bump is a pad on the M9 straps, not a point. ``flow/power_sources.tcl`` now puts each rail's
bumps on a 40 um square grid, the VSS grid offset by 20 um in both axes, and feeds each bump
as a 16 um pad centred on the nearest M9 strap of its net, with a point every micron along the
strap under the pad. On final-2 that read::

   pass drop/VDD: 1.9069 % (at most 2), 13.3 mV at clkbuf_7_43__f_clk_trunk (58.32, 147.69)
   pass drop/VSS: 1.336 % (at most 2), 9.35 mV at clkbuf_5_19_0_clk_trunk (152.766, 81)

=========================  =======  =======
feed                       VDD (%)  VSS (%)
=========================  =======  =======
final-2 record             3.26     2.08
corrected power, points    2.75     1.76
corrected power, pads      1.91     1.34
=========================  =======  =======

The grid itself was not changed, so VDD keeps only 0.09 points of margin, and the worst spots are
still the clock tree's buffers between the M9 straps. The layout of the new floorplan is judged
in its own sign-off run.
