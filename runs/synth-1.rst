Run synth-1: first synthesis and the lane count
===============================================

The first full synthesis (``flow/synth.tcl``, ASAP7 LVT at SS, ``abc -D 943``) was run on the RTL of
commit ``d7f166e`` with LANES = 4, and the same script was run again with LANES = 3 by a parameter
override. Both took under a minute.

================  ========  ========  =====  ================  ==============
LANES             cells     flops     ICGs   cell area (um2)   macros (um2)
================  ========  ========  =====  ================  ==============
4 (``synth-1a``)  90,003    36,000    258    15,993            9,831 (10)
3 (``synth-1b``)  71,804    29,623    207    about 12,807      8,076 (8)
================  ========  ========  =====  ================  ==============

The lines behind the table, from Yosys's ``stat``::

   90003 2.56E+04 cells          (LANES = 4)
   36000 10497.6   DFFHQNx1_ASAP7_75t_L
   71804 2.09E+04 cells          (LANES = 3)
   29623 8.64E+03   DFFHQNx1_ASAP7_75t_L

The specification sets LANES within 3 to 5 to come nearest 50,000 placed cells. The first placement
at four lanes (run ``place-1``) held 99,063 cells, 11,529 of them taps and other fixed cells, so
three lanes will place near 80,000. Three lanes is the nearest, so the engine is built with LANES = 3. With it the macro
count falls to eight and the header-rate target to 3 bytes per cycle. The locked minimum of 4.0
bytes per cycle assumes four lanes, so that goal stands in ``signoff/pending`` with this reason.

Most of the count is storage that the plan asks for: the beat pool and the per-slot active
registers hold 64 beats at four lanes (56 at three), each slot has its own context staging register,
and the barrel carries every slot's context through eight stages. The plan's estimate of 13,000 um2
of cells was close in area (15,993 um2 at four lanes) but assumed larger cells on average than
ASAP7 gives, so the cell count came out higher than planned.
