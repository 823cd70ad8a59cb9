Run closure-1: the closure stage on route-6's routed design, and the base's sign-off
===================================================================================

Route-6 (runs/route-6.rst) reached GDS with the present RTL but missed sign-off on two checks:
setup at SS (-11.69 ps on 137 endpoints, all behind lane 0's ``run_enable`` register) and
clock-pin slew at TT (108.72 ps on the seven ring_clk registers behind
``clkbuf_3_3_0_ring_clk``). Both are small and local, so we mended them by an ECO on the routed
database as a stage of its own (``flow/closure.tcl``, ``make closure``) between the post-route
stage and the hold stage, rather than by another route of the whole block.

The ring clock driver was the cause of the slew, not its size. The tree builder had placed it
at x = 121 um, 80 um west of six of its seven registers (``ring_out_data[28..30]``, ``ring_rst``
and the ring reset synchronizer at the east edge), and the post-route stage had already made it
a BUFx24, which left the far pins at 109.6 ps at SS. The closure stage gives such a buffer a clone
of the same size on its input net, placed among the sinks that lie more than 40 um away
(``CLOCK_CLONE_DISTANCE_UM``), and routes the three changed nets with the ECO's held route, so
that every other wire of the block stays as it was:

.. code-block:: text

   closure: clock driver u_context.u_fill_gate.u_icg_clone8 (ICGx4_ASAP7_75t_L) at 67.1 ps is not a buffer, left
   closure: clock driver clkbuf_3_3_0_ring_clk (BUFx24_ASAP7_75t_SL) at 109.6 ps cloned, 6 far sinks moved
   closure_clock hold (all): 126633 nets held as special nets (2748987 shapes, 213511 of them patches), ...
   closure_clock route (all held, attempt 1): 0 violations left

Setup was then closed by threshold voltage. Each round takes the worst path of every endpoint
under 3 ps (``CLOSURE_SETUP_MARGIN_PS``) and gives the LVT cell that most of them share its
SLVT twin, which has the same footprint and pins, so no wire changes. Three buffers of the
``run_enable`` net did most of it:

.. code-block:: text

   closure: worst setup slack -11.69 ps before
   closure: place15815 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL on 208 paths, 210 endpoints short, shortfall -1042.79 to -609.15 ps
   closure: place15816 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL on 155 paths, 157 endpoints short, shortfall -609.15 to -99.11 ps
   closure: wire36964 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL on 42 paths, 44 endpoints short, shortfall -99.11 to -9.16 ps
   closure: 6 cells made SLVT, worst setup slack 3.36 ps after, 0 endpoints under 0

The stage took 11 minutes (17:47 to 17:58, 12 threads). The hold stage that follows found no
endpoint under 5 ps at FF in either mode (+7.48 ps), and the finish stage and GDS followed. The
run was ``make gds layout-image`` in the main checkout at the commit that added the stage, on
route-6's databases, whose stage digests equal that commit's up to the post-route stage, and
then ``signoff run signoff/handloom.toml --record`` and ``make own-checks``.

=============================  ==============================  ==============================
figure (sign-off)              route-6                         closure-1
=============================  ==============================  ==============================
setup, func, SS                -11.69 ps (137 endpoints)       +3.37 ps
hold, FF                       +7.48 ps                        +7.48 ps
clock-pin slew, TT             108.72 ps (7 pins over 60)      51.12 ps
port-register skew             n/a                             35.5 ps
electrical                     2 pending rows with no miss     19 of 19
routing, DRC                   0 violations, 0                 0 violations, 0
static IR drop                 n/a                             0.92% (6.4 mV)
power on the workload          55.73 mW                        55.74 mW
verdict                        SIGNOFF FAIL                    SIGNOFF PASS, 28 checks
=============================  ==============================  ==============================

Our own checks on closure-1: xcheck and the SLVT share (0.39%) pass. The clock tree at SS
fails as in route-6 (insertion 383.4 ps against 350, skew 70.1 ps), and the starting
utilization check fails (55.93% against 52 +- 1% in the frozen outline); both are pending rows.
The ECO revision follows below.

ECO revision (run eco-22)
------------------------

``make eco-signoff`` started at 19:22 on closure-1's base, with the patch session's mend
(the commit that mends the patch session: endpoints that a refinement round's new words show as
changed are patched and proved too). The patch session (70 minutes) found the endpoint that had
stopped route-6's ECO and closed:

.. code-block:: text

   refinement round 1: 99 counterexamples (...), 18 words, 99 of 99 rejected endpoints now differ in the words, 1 endpoints outside the proof now differ
     now differs: gen_lane[1].u_lane.record_context[780]$_DFF_P_/D
   refinement round 3: ... 0 endpoints outside the proof now differ
     patched again: cells added now 1082 (0 this round), 3 removed; proof: 297 endpoints, 3 not proved
   cone copies: 3 endpoints, cells added now 1217, 3 more removed
   proof after the copies: 297 endpoints, 0 not proved
   endpoints still changed after the patch: 0

The placement session's three global-route rounds read -127.83, -28.56 and -52.63 ps. The first
held route left 95 violations with every wire held and none after 2,530 nearby nets were
released. On that route the last repair read -55.34 ps at SS and could not mend it:

.. code-block:: text

   eco_fix: 19 cells made SLVT for setup; under the margin still: 3
     gen_lane[0].u_lane.token_valid$_SDFF_PP0_/D -55.34 ps
     gen_lane[0].u_lane.token[21]$_SDFF_PP0_/D -15.40 ps
   eco_fix: 11 cells resized and 3 buffers added for slew; 2 pins on 1 nets still over 250 ps

The worst path runs from ``gen_lane[0].u_lane.record_context[652]`` through five repair buffers
(145 ps) and ten levels of the patch, every one already SLVT, two of them at 115 and 138 ps of
slew, and its capture flop is clocked 67.5 ps before the launch (285.5 against 353.0 ps). The
same endpoints of lanes 1 and 2 had their cones copied whole by the patch session, and lane 0's
was patched by rectification. The second route (78 nets, clean
after two attempts) and the hold stage followed: the finished ECO layout reads -55.31 ps of setup
at SS and +7.89 ps of hold at FF in the flow's own timing. Its GDS, move and wire checks and its
sign-off were still running when the session's time ended, so the ECO revision has no verdict;
with these figures its sign-off would fail on setup.
