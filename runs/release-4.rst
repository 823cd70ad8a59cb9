Run release-4: make signoff of the reset repair from a clean checkout (unfinished)
==================================================================================

``make signoff`` on a fresh clone of commit ``39f4f9b`` in a folder of its own, with build/
empty, at the pinned 12 threads, started at 01:17:49. Its RTL is the present one: the resets act
at clock edges, with the port registers cleared one edge ahead of the logic behind them. Its flow
is release 1.1's, and its bench and table image are older than the present ones (the mended
grammar and the checks of run bench-2 came later), which changes no layout stage. The machine
was not to itself: benches, unit benches, a placement of a trial RTL, a sign-off run of mutants
(load up to 28 on 15 cores) and a CI trial ran beside it. The run had not ended when this record
was written, so it has no sign-off verdict and no ECO revision yet, and its times are not
release times.

Stage times
-----------

From the time stamps of each stage's database in the clone's build/, against release-3:

============================================  ============  ============
stage (base)                                  release-3     release-4
============================================  ============  ============
synthesis to detailed placement               6 min 13 s    14 min 46 s
clock gates, tree and its repair              6 min         15 min 13 s
shift hold                                    1 min 35 s    3 min 42 s
global route and repair                       16 min        25 min 1 s
detailed route                                24 min 46 s   1 h 12 min 47 s
post-route stage: extraction, shift, func     6 min 41 s    14 min 55 s
post-route stage: route of the whole block    27 min 31 s   over 53 min
============================================  ============  ============

The detailed route ran while the mutants' sign-off run kept the load near 28, and the post-route
stage's route while a CI trial placed the block at 12 threads.

Figures so far
--------------

Synthesis gave 68,552 cells (release 1.1: 68,584), with one flop with an asynchronous clear (the
core reset's catch) in place of six. The tree stage added 6,524 hold buffers and the shift-hold
stage 515. Global route: no overflow, setup +10.89 ps and hold -5.83 ps at the stage's own timing
(release-3: 0 overflow). Detailed route: 36,906, 5,351, 3,710, 104, 3, 1 and 0 violations. The
post-route stage inserted 52 buffers on 38 nets for slew, found one setup endpoint (-2.29 ps
before its route) and inserted 36 hold buffers on 31 endpoints. Its route of the whole block took 1 h 12 min (37,783, 5,067, 3,457, then down to 8 and 0
violations), and the base's GDS was written at 05:05:32, 3 h 48 min after the start.

Sign-off of the base
--------------------

The clone's own sign-off of the base was stopped as it began, because its configuration and
bench were older than the present ones (its power would have read no activity from the failing
workload run). ``signoff run signoff/handloom.toml --record -D flow=`` (the clone's build/flow)
ran instead from a checkout of ``65d7349``, whose RTL and flow are the clone's. By this record
it had given:

==================  ===========================================================================
check               result
==================  ===========================================================================
lock, size          PASS
design, placement   PASS (14 of 14, 4 of 4)
crossings           PASS (7 of 7)
lvs                 PASS (7 of 7)
bench               OPEN (the workload run at 32 flows, pending)
coverage, mutants   OPEN (need every run to pass, pending)
structure           FAIL: a loop and a net with fighting drivers at ``egress_tkeep[8]``
equiv               FAIL: ``egress_tkeep[8]`` to ``[11]`` differ from the synthesized netlist
rtl                 FAIL: the same four outputs and loops; 17 registers' next states undecided
                    (pool clock-gate enables of the dispatcher, among others)
gatesim             OPEN (the workload run at 32 flows, pending)
grid, macros        PASS (7 of 7, 11 of 11)
parasitics          PASS (3 of 3)
corners, slack      PASS (11 of 11, 45 of 45)
power               PASS (4 of 4)
drc                 PASS (3 of 3)
electrical          FAIL: 5 pins over the slew limit at SS in both modes, the worst 0.253 ns
                    against 0.25 at the SE pins of clock-gate clones of lane 2's write-back gate
==================  ===========================================================================

The two failures have one cause. Synthesis merged the four equal flops of ``egress_tkeep[11:8]``,
so the net ``egress_tkeep[8]`` also fed the port buffers of ports 9 to 11, and ``buffer_ports``
moved port 8 to a new net while the old one kept the port's name. The netlist therefore named
two nets alike. The finish stage now renames such a net apart (commit ``d9fe1d6``). Run again
by hand on this run's hold-stage database with that change, it renamed one net, and
``signoff run --only structure,equiv`` on its database passed both (7 of 7, 6 of 6). The
slew misses are on the scan enable net into cloned clock gates, which the post-route stage does
not repair; they are not yet mended. IR, routing and the rest had not ended by this record.

Our own checks on the base (the clone's ``make own-checks``): SLVT share 0.40% PASS,
utilization PASS (the scan netlist; the placed design reads 54.15%), clock tree FAIL at SS in
the func mode (insertion 355.6 ps over 350 ps) and PASS at FF and in the shift mode, and the
four-state reset check FAIL: ``ingress_tready`` is unknown in 492 of 500 core samples after a
reset of the minimum 4 cycles, from a start with every flop unknown. Every other output is
known. The reset synchronizer's flops no longer clear at once, so the core is in reset only from
the fourth edge; the cause of the unknown ``ingress_tready`` is not yet shown. A copy of the testbench with a reset of 12 cycles gave the same 492 samples. The likely cause is the ring node's ``ring_request``, which now clears only at the fourth ``ring_clk`` edge that sees ``ring_rst_n`` low (about 17.5 ns in), after the core has left its reset (about 7 ``clk`` cycles), so the core's request synchronizer takes an unknown request and the loader's state stays unknown.

Before the run, the repaired RTL's placement (the same scripts at 12 threads in the working
checkout) passed ``signoff run --early`` (lock, placement, exceptions, constrained, sdc) and, with
the placed database taken as the final netlist, the ``crossings`` check (7 of 7 items) after two
entries were changed: the reset entry of the shift mode names ``rst_n`` only, since
``ring_rst_n`` now reaches only ``ring_clk`` flops there, and the entry of the ring chain's end
names every ``ring_out_*`` register.

Not run
-------

The rest of the base's sign-off, the scan flush, the ECO half and its sign-off, ``make
handoff`` and ``signoff run --release``. The layout picture and the README's table stay release
1.1's.
