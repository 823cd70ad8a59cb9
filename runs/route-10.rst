Run route-10: the present RTL with the head's post-route balance and closure-fix stage
====================================================================================

The flow of commit ``dd6cd7a`` from route-9's detailed route (runs/route-9.rst) in the main
checkout, at the pinned 12 threads: ``make route-repair``, then ``make gds layout-image``. The
stage digests up to detailed routing are the same at ``bea9122`` and ``dd6cd7a``, so the stages
that route-9 made from an empty build folder are those that ``make`` at the head makes, and this
layout is the head's. The RTL is commit ``8b1caa8``'s (the head's). Part of the post-route route
ran beside the closure-2 stages and their sign-off.

==================  =======================================================================
stage               result
==================  =======================================================================
post-route          shift hold as route-9 (SS -84.52 to +20.05 ps, FF -22.57 to +0.86 ps);
                    func session: setup -25.60 ps before repair; tap balance on the detailed
                    route's extraction: 5 pads removed at 5 taps (clock_trunk_0, 5, 7, 8,
                    10), latest unpadded tap 356.3 ps; one leaf buffer larger for the latest
                    clock pin (370.5 to 362.9 ps on the estimate); 64 slew buffers, 376 hold
                    buffers; the whole block routed again: 43,045, 6,133 and 4,684
                    violations after iterations 0 to 2, 0 at the end, 923,444 um of wire,
                    42 min for the detailed route
closure             ring clock buffer cloned (78.7 ps at a sink, 5 far sinks); setup +1.12 to
                    +5.52 ps by one SLVT twin
closure-fix         slew at SS with the scan-enable tree timed: 28 pins on 4 nets over
                    225 ps; the far 15 loads of ``net4740`` behind one BUFx4f; 5 cells made
                    SLVT for setup (to +10 ps); 1 cell changed, 2 nets by the held route
hold stage          func hold at FF -2.89 to +5.16 ps by 14 cells made RVT, shift +3.70 to
                    +5.16 ps by one; setup +9.74 ps through the swaps
GDS                 138 cells in the GDS
==================  =======================================================================

Clock taps on the final layout (flow extraction at SS, read by a script outside the flow)::

   tap               pads  tap input  earliest  latest   5th latest
   clock_trunk_0     8     180.1      316.1     343.0    342.0
   clock_trunk_2     6     182.0      312.4     344.2    343.8
   clock_trunk_3     5     167.7      305.4     347.5    347.4
   clock_trunk_5     6     192.8      323.4     345.3    344.8
   clock_trunk_7     3     177.3      308.9     332.8    332.0
   clock_trunk_8     2     165.0      309.1     345.0    342.5
   clock_trunk_10    0     162.1      295.5     349.1    346.5
   clock_trunk_11    0     163.4      306.4     351.0    350.1

So the two far unpadded taps set the insertion delay now, clock_trunk_11 at 351.0 ps on the
flow's extraction (route-9: 365.1 ps under clock_trunk_5), with the earliest pin at 295.5 ps.

Sign-off and our own checks
---------------------------

``signoff run signoff/handloom.toml --record`` ran on this layout after the GDS and wrote its
record; at the last reading of its log, 26 checks had passed and none had failed. The machine
was then replaced, and its log, its verdict and the output of our own checks (which ran after
it) went with it before they were read. So this run has no verdict. What is left is the
record that it wrote into the working tree:

==================  ==============  ==============
figure              route-10        closure-2
==================  ==============  ==============
setup slack         +9.745 ps       +9.996 ps
hold slack          +5.164 ps       +5.110 ps
power               56.51 mW        56.58 mW
wire length         923,554 um      924,899 um
cell area           20,354.5 um2    20,354.3 um2
==================  ==============  ==============

Run release-6 (runs/release-6.rst), ``make signoff`` at the head from an empty build folder,
made the same layout (every stage figure above came out the same) and wrote the same record,
figure for figure; its sign-off is SIGNOFF PASS with 28 checks, and its own checks read the
clock tree at 351.0 ps at SS on the sign-off extraction.
