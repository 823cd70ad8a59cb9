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
The ECO revision of the present RTL was not laid out in this run.
