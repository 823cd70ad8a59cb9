Run route-8: the present RTL from an empty build folder, stopped in detailed routing
=================================================================================

``make gds layout-image`` on the main checkout from an empty build folder, at the pinned 12
threads, with the flow of commit ``725ce38`` (the flow of route-7 and the ECO steps as make
targets). The RTL is that of route-7 (commit ``8b1caa8``).

==================  =======================================================================
stage               result
==================  =======================================================================
synthesis           1 min
placement           9 min
clock tree          8 min
shift hold          3 min
global route        24 min; one repair round and a second route: setup +1.60 ps, hold
                    -12.14 ps, no overflow (the same figures as route-7)
detailed route      0 violations in its last iterations read from the log; the run was
                    stopped unfinished when the session ended, and its build folder was lost
                    with the machine
==================  =======================================================================

Its shift-hold database served one trial of the clock-tail sizing (``flow/clock_tails.tcl``,
commit ``bea9122``) on placement parasitics at SS: the latest clock pin went from 349.9 to
349.0 ps by one leaf buffer made larger (BUFx16f to BUFx24), after which the latest pin was the
clock pin of ``u_context.u_bank_1.u_ram``, whose path below its tap (the SRAM's clock buffer,
a leaf buffer and two tree buffers) had no larger size that brought it earlier within the
balance skew. The step took 20 s. No post-route stage, GDS or sign-off ran in this run; run
route-9 is the same flow with the clock-tail step, from an empty build folder again.
