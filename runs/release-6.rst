Run release-6: make signoff of the present RTL from an empty build folder
=========================================================================

``make signoff`` at commit ``f450bbe`` in the main checkout, with build/ empty (a link to a new
folder), at the pinned 12 threads, started at 01:36:32. The RTL is commit ``8b1caa8``'s (the
head's, with the reset repair, the header-rate repair and the Transfer-Encoding op). Beside the
base, and before the post-route stage, a CI trial ran at the lowest priority (03:45 to 04:13,
6 passed) and the ECO revision's synthesis (``make eco-synth``, 03:43 to 03:45), which
``make signoff`` later found made. The machine was a new one of the same kind (15 cores,
47 GB); its detailed router took 77 minutes where route-9's took 41 for the same iterations.

Stage times (from the databases' time stamps):

=====================================  ===============
stage                                  time
=====================================  ===============
synthesis to detailed placement        15 min 22 s
clock gates, tree and its repair       14 min 4 s
shift hold                             3 min 58 s
global route and repair                30 min 5 s
detailed route                         1 h 17 min 29 s
post-route: extraction, shift, func    20 min 27 s
post-route: route of the whole block   1 h 16 min 40 s
closure stage                          13 min 30 s
closure-fix stage                      9 min 38 s
hold stage, finish and GDS             8 min 45 s
base, from the start to GDS            4 h 29 min 58 s
=====================================  ===============

Every stage figure that route-9 and route-10 (runs/route-9.rst, runs/route-10.rst) logged came
out the same here: after the tree's repair setup -12.49 ps and hold +7.94 ps; 41,963, 6,249 and
4,496 violations after the first three iterations of the detailed route, and 0 at its end; in
the post-route stage the same tap balance (5 pads removed at clock_trunk_0, 5, 7, 8 and 10,
latest unpadded tap 356.3 ps), the same leaf buffer made larger (370.5 to 362.9 ps on the
estimate), 43,045, 6,133 and 4,684 violations after the route's first three iterations and
923,444 um of wire; the closure-fix stage changed the same cells (one BUFx4f for the far 15
loads of ``net4740``, five cells made SLVT, setup +10.09 ps on its own timing). So this layout is
route-10's, made by one ``make`` from an empty build folder.

Sign-off (``signoff run signoff/handloom.toml --record``, from 06:06 to 07:03, beside the ECO
half): **SIGNOFF PASS**, 28 checks passed (not applicable: frozen, antenna, rebuilt, levels,
faults, record), recorded in ``runs/signoff.csv``, whose figures equal route-10's record.

=============================  ==============================================================
setup at SS                    +9.7 ps
hold                           +5.2 ps FF, +12.8 ps TT, +26.9 ps SS (both modes)
clock-pin slew                 49.8 ps worst at TT (at most 60)
port-register skew             33.9 ps (at most 47.15)
slew, capacitance, fanout      none over
routing, DRC, LVS              0 router violations, 0 DRC markers judged, LVS passed
IR drop (static)               1.13% (7.9 mV), worst rail
power on the workload          56.5 mW
placed cells                   124,796; cell area 20,355 um2; 923,554 um of wire
bench, coverage, mutants       16 bench items; 98.2% lines, 97.8% branches; mutants 27 of 30
=============================  ==============================================================

Our own clock-tree check (``make own-clock-tree`` into a folder of its own, started once the
sign-off extraction was written, and again inside ``make own-checks``) reads the sign-off
extraction: 351.0 ps at SS (at most 350), latest at
``gen_lane[2].u_lane.gen_staging[5].context_register[74]`` under clock_trunk_11, skew 55.5 ps;
261.8 ps (skew 50.4 ps) at FF. Other own checks, in ``make signoff``'s
``make own-checks``: the reset check (xcheck) and the SLVT share (3.09%) pass; utilization fails
(55.93% against 52 +- 1%, listed in ``signoff/pending``); the scan flush passes (32 chains of 339 to
964 flops, 30,200 scan flops, flushed over 1,028 cycles of 10 ns). So ``make own-checks`` ends
with the two listed misses, utilization and the clock tree.

ECO half: ``make eco-signoff`` started at the base's GDS (06:07) at the lowest CPU priority, so
that the base's sign-off came first; it was in its patch session (``flow/eco.tcl``) when the
session that ran it ended, so it has no figures. The layout picture ``runs/layout.png`` is this
run's.
