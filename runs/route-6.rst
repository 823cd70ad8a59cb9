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
101 hold buffers and found 24 setup endpoints to repair; its route of the whole block was in
post-processing at 12:24, when the session's time ended the run. So the routed extraction reads
the global route's -16.32 ps as -3.76 ps, and no figure after the route of the post-route stage
exists yet.
