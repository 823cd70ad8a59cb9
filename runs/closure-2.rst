Run closure-2: route-9's base with the closure-fix stage; SIGNOFF PASS
=====================================================================

The base of the present RTL (commit ``8b1caa8``'s RTL, the same at the head). Route-9
(runs/route-9.rst) made it by make from an empty build folder with the flow of commit
``bea9122`` up to the closure stage; its sign-off failed on slew alone. Closure-2 goes on from a
copy of that build folder with the flow of commit ``dd6cd7a``: ``make gds`` with the closure
database taken as made (``-o closure.odb``), so the new closure-fix stage, the hold stage,
finish and GDS ran, at the pinned 12 threads. The stages up to closure are route-9's, so its
post-route tap balance is the earlier one (half-pad rounding), not the head's.

==================  =======================================================================
stage               result
==================  =======================================================================
closure-fix         slew at SS on the routed extraction, scan-enable tree timed: 29 pins on
                    5 nets over 225 ps (the limit less 10%); two sizes up did not mend
                    ``net4740`` or ``net15904``, so each driver got its own cell back and its
                    farther loads went behind one BUFx4f at their centre (15 loads and 1);
                    5 cells made SLVT for setup (+4.03 to +10.00 ps at SS); 2 cells changed,
                    4 nets routed by the held route (125,687 nets held), 0 violations
hold stage          func hold at FF +0.70 to +5.11 ps by 15 cells made RVT, setup +10.00 ps
                    through them; shift +5.11 ps
GDS                 137 cells in the GDS
==================  =======================================================================

Sign-off (``signoff run signoff/handloom.toml -D flow=<copy> --record``): **SIGNOFF PASS**, 28
checks passed (not applicable: frozen, antenna, rebuilt, levels, faults, record), recorded in
``runs/signoff.csv``. Figures from its report:

=============================  ==============================================================
setup at SS                    +10.0 ps
hold                           +5.1 ps FF, +12.2 ps TT, +13.6 ps SS (func); shift +5.1 ps FF
clock-pin slew                 53.3 ps worst at TT (at most 60)
port-register skew             33.9 ps (at most 47.15)
slew, capacitance, fanout      none over
routing, DRC, LVS              0 router violations, 0 DRC markers judged, LVS passed
IR drop (static)               1.13% (7.9 mV), worst rail
power on the workload          56.6 mW
placed cells                   124,782; cell area 20,354 um2; 924,899 um of wire
bench, coverage, mutants       16 bench items; 98.2% lines, 97.8% branches; mutants 27 of 30
=============================  ==============================================================

Our own checks on this layout and its sign-off extraction (``make own-checks`` with the copy's
folders): reset check, SLVT share (3.09%) and scan shift (32 chains of 339 to 964 flops, flushed
over 1,028 cycles) pass; utilization (55.93% against 52 +- 1%) and the clock tree fail, both
listed in ``signoff/pending``. The clock tree reads 365.1 ps at SS (at most 350), latest at
``u_dispatch.active_data[2253]``, earliest 298.4 ps, skew 66.7 ps; 264.9 ps at FF, skew 53.8 ps;
the closure-fix stage changed no clock cell, so these are route-9's figures. The layout picture
``runs/layout.png`` is this run's.

Not done in this run: the ECO revision of this base (``make eco-signoff``) and the hand-off
views. The head's flow differs from this layout's in the post-route stage (the tap balance of
commit ``dd6cd7a``), so ``make signoff`` at the head builds run route-10's layout, not this one.
To repeat closure-2: ``make closure`` at ``bea9122``, then ``make gds -o build/flow/closure.odb``
at ``dd6cd7a``.
