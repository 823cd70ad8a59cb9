Run route-9: the present RTL to GDS from an empty build folder; sign-off failed on slew
=====================================================================================

``make gds layout-image`` on the main checkout from an empty build folder, at the pinned 12
threads, with the flow of commit ``bea9122`` (route-7's flow, the post-route tap balance with its
half-pad rounding, and the clock-tail sizing of ``flow/clock_tails.tcl``), then ``make signoff``.
The RTL is that of route-7 (commit ``8b1caa8``). The whole base took 2 h 40 min to GDS.

==================  =======================================================================
stage               result
==================  =======================================================================
synthesis           75,974 cells
placement           setup +21.90 ps at SS (placement parasitics, ideal clocks)
clock tree          3,459 second-stage drivers SLVT; eight taps, 12 trunk buffers, 35 pads;
                    after the tree's repair setup -12.49 ps, hold +7.94 ps
shift hold          +22.60 ps
global route        -70.28 ps setup and -34.45 ps hold on the first route; one repair round
                    and a second route: setup +1.60 ps, hold -12.14 ps, no overflow
detailed route      41,963, 6,249 and 4,496 violations after iterations 0 to 2, 0 at the
                    end; 912,233 um of wire; 41 min
post-route          shift hold at SS -84.52 to +20.05 ps, at FF -22.57 to +0.86 ps; func
                    session on the routed extraction: setup -25.60 ps before repair; six
                    clock drivers over the clock-pin slew bound (four clock gates cloned);
                    2 pads removed at 2 taps; one leaf buffer larger for the latest clock
                    pin (370.5 to 363.5 ps, estimate); 64 slew buffers, 353 hold buffers;
                    the whole block routed again on its guides (0 violations)
closure             one clock buffer cloned (``clkbuf_3_1_0_ring_clk``, 76.7 ps at a sink,
                    5 far sinks); setup +4.03 ps, no SLVT swap needed
hold stage          func hold at FF +0.70 to +5.11 ps by 15 cells made RVT; shift +5.11 ps
GDS                 133 cells in the GDS; layout picture written
==================  =======================================================================

Sign-off (``signoff run signoff/handloom.toml --record``): **SIGNOFF FAIL**, 27 checks passed,
electrical failed, not recorded::

   fail slew/func/SS: 21 pins over; worst gen_lane[0].u_lane.u_writeback_gate.u_icg_clone6/SE
        0.3374 ns (at most 0.25)
   (the same pins in shift mode and at TT; 19 at FF)

Nineteen of the pins are scan-enable pins of clock gates and registers in lane 0 and the context
unit behind one buffer, ``load_slew4740`` (BUFx10, 29 loads, 37.6 fF of wire, 337 ps at the far
pins); two are register inputs, ``u_dispatch.fifo_data[503]`` and ``[247]``, behind the port
buffer ``input15904`` (BUFx2, 23.3 fF of wire, 292 ps). The flow's own extraction of the final
layout reads the same slews. The post-route stage repairs slew on the detailed route's extraction
and then routes the whole block again, and no stage after that route looked at slew. Every other
check passed, slack among them (45 of 45 items).

Our own checks (``make own-checks``, on the sign-off extraction): reset check, SLVT share (3.09%)
and scan shift (32 chains, 30,200 scan flops) pass; utilization 55.93% against 52 +- 1% fails
(listed in ``signoff/pending``); the clock tree reads 365.1 ps at SS, latest at
``u_dispatch.active_data[2253]``, earliest 298.4 ps, skew 66.7 ps, and 264.9 ps at FF, skew
53.8 ps. The ECO revision was started beside the sign-off and stopped, since the base was to be laid out again.

Clock taps on the final layout (flow extraction at SS, read by a script outside the flow)::

   tap               pads  tap input  earliest  latest   5th latest
   clock_trunk_0     9     197.7      333.3     363.4    362.6
   clock_trunk_2     6     182.2      311.8     342.8    342.4
   clock_trunk_3     5     168.0      305.4     347.8    347.6
   clock_trunk_5     7     211.6      339.7     365.1    364.9
   clock_trunk_7     4     196.4      328.5     353.5    352.8
   clock_trunk_8     2     167.5      311.3     347.3    345.0
   clock_trunk_10    0     164.9      298.4     356.1    349.8
   clock_trunk_11    0     166.2      308.7     354.8    354.3

The post-route balance had read clock_trunk_5 and clock_trunk_0 at 7.2 and 0.7 ps over the
latest unpadded tap (363.5 and 357.0 against 356.3 ps), under half a pad's delay, so they kept
their pads; after the whole block was routed again they ended 9.0 and 7.3 ps over the latest
unpadded tap, and they set the insertion delay. One pad fewer on each (16.9 and 16.6 ps) would
leave clock_trunk_10 (356.1 ps) latest.

Changes that follow from this run (commit ``dd6cd7a``): the post-route balance takes off as many
pads as bring a tap's latest pin to the latest unpadded tap or earlier, and a new closure-fix
stage runs the ECO's last repair on the closure database. On route-9's closure database, in a
trial outside the flow, that repair put the far loads of both nets behind two buffers (BUFx4f)
and made five cells SLVT for setup (+4.03 to +10.00 ps). The same balance rule on route-9's
post-route database removed 5 pads at 5 taps in place of 2, and the tail step then left the
latest pin at 362.9 ps on the estimate (363.5 ps before), under clock_trunk_10.
