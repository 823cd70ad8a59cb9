Run route-6: the global-route stage with repair rounds, on release-5's databases
=================================================================================

``make signoff`` in the main checkout at commit ``a46476c``, at the pinned 12 threads, started at
08:10 with release-5's build/flow copied in (its stage digests equal those of this commit up
to the shift-hold stage, so make went on from the global-route stage). A CI trial ran beside it
at the lowest priority from 08:45 to about 09:30.

Global-route stage (33 min once more, 08:10 to 09:14):

==========================  ==============  ==============  ===============  ===========
routing                     setup, SS       TNS             hold             overflow
==========================  ==============  ==============  ===============  ===========
first                       -56.29 ps       -2,036 ps       -20.22 ps        0
second (after round 1)      -69.29 ps       -18,924 ps      -17.43 ps        0
third (after round 2)       -31.34 ps       -855 ps         +1.04 ps         0
fourth (after round 3)      -16.32 ps       -1,282 ps       -3.78 ps         0
==========================  ==============  ==============  ===============  ===========

Round 1 inserted 949 buffers on 517 nets for slew and 1,479 hold buffers, round 2 141 and 266,
round 3 43 and about 100. After round 3, 230 endpoints missed setup on the routing: 226 of the
worst paths start at the ``run_enable`` register of CONTROL, and the worst (-16.3 ps, to
``u_dispatch.pool_free[38]``) spends 240 ps in five buffers that carry ``run_enable`` from its
register to the dispatcher, with the capture clock 42 ps earlier than the launch. The others
start at ``fifo_read_pointer`` (-2.1 ps) and ``active_pointer[60]`` (-0.8 ps). The stage was
still converging at its limit of three rounds, which is now five (commit after ``a46476c``).

What limits it: one ``run_enable`` register (synthesis merges the equal copies) drives the
dispatcher, the lanes and the loader across the die, and the dispatcher's swap request reads
it at the head of a 14-stage cone into the pool's links and free bits. A dispatcher-side copy
of the register would shorten that net, but a copy with equal inputs is merged again by
synthesis (a ``keep`` on the wire does not stop it, tried on a small module), so it needs a
kept cell or a different function.

Onward (times from the databases): detailed route 09:14 to 10:25, 0 violations after 43,123,
6,519, 4,730, 123 and 2. Post-route stage: shift hold at SS -66.71 ps before its repair (80 hold
buffers, then +21.13 ps) and at FF -12.50 ps (1,797 hold buffers, then +4.69 ps); the func
session read -3.76 ps of setup (TNS -31.65 ps) and +4.69 ps of hold on the routed extraction,
cloned 11 clock gates, estimated the 35,955 nets not as routed, inserted 59 buffers for slew and
101 hold buffers and found 24 setup endpoints to repair; its route of the whole block ended
with 0 violations at 11:58, the hold stage found no endpoint under 5 ps at FF (+7.48 ps), and the
layout reached GDS at 12:06. So the routed extraction reads the global route's -16.32 ps as
-3.76 ps before the post-route repair.

Sign-off of the base (12:07 to 13:08) failed on three checks:

.. code-block:: text

   FAIL  electrical   19 of 21 items passed
           fail pending/slew/func/SS: nothing fails under the pending row ...: remove the row
   FAIL  slack        44 of 45 items passed
           fail setup/func/SS: -0.011689 ns (at least 0), gen_lane[0].u_lane.run_enable$_SDFFE_PP0P_/QN
                to u_dispatch.pool_free[38]$_SDFF_PP1_/D; 137 of 63760 endpoints miss, by 0.5117 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 108.72 ps (at most 60), ring_out_data[29]$_SDFF_PP0_/CLK; 7 of 30201 pins over

The scan-enable slew of release-4 is mended (the post-route stage's estimate of nets not as
routed). The setup miss is the ``run_enable`` cone above, whose five buffers the post-route
repair left LVT. The seven clock pins are every register behind ``clkbuf_3_3_0_ring_clk``, which
the tree builder placed 80 um west of six of them (the ring output and ring reset flops at the
east edge); the post-route stage had made it a BUFx24 for its 109.3 ps at SS, which the wire
does not allow to help. Our own checks: clock insertion 383.5 ps at SS (skew 70.2 ps) and
269.8 ps at FF, and the starting utilization 55.93%, both failed; xcheck, SLVT share (0.38%)
and the scan flush passed. The ECO half stopped in its patch session (13:56): after the cone
copies every one of the 296 reached endpoints was proved, but the last simulation found one
endpoint that still differed ("eco: 1 endpoints still differ from the ECO netlist").

Run closure-1 (runs/closure-1.rst) went on from these databases with the closure stage.
