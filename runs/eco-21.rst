Run eco-21: the ECO stage with held wires, run by make to its end
=================================================================

Run eco-20 took the ECO stage that holds every kept wire to its end by hand and failed
sign-off on routing, DRC and slew (runs/eco-20.rst). This run is the ECO stage as make runs
it, from the patch session to the sign-off of the ECO revision, on the same routed base
(eco-19's, which repeats release 1.1's), in a folder of its own.

How it ran
----------

``make eco-finish ECO_FLOW=build/eco21/flow`` was started at 13:56 at commit ``3ff056e``, at the
pinned 12 threads, with eco-19's ECO synthesis (``synth.v`` and its digest) copied into the
folder, so make did not synthesize again. Two stage scripts changed while it ran, each before
make reached it: the hold session (``flow/eco_hold.tcl``, commit ``c1fbee3``, holds the wires'
patches; make reached it at 15:09) and the last repair (``flow/eco_fix.tcl``, commit
``85ff3c8``, slew rules; reached at 15:38). No file that the patch or placement session reads
changed. So the run is the ECO stage of ``85ff3c8``, whose stage scripts are those of the
final commit, but its digest (``eco.sum``) holds the checksums of ``3ff056e``. The steps of
``make eco-signoff`` then ran one by one with ``ECO_FLOW=build/eco21/flow`` and
``signoff run signoff/handloom_eco.toml -D base=build/flow -D flow=build/eco21/flow``, without
``--record``. The patch session ran beside eco-20's sign-off and trials of the changed
sessions, and the sign-off beside a CI trial, so the times below are not those of a release
run.

The stage
---------

Patch (13:56 to 14:45) and placement (to 15:09): as in eco-19, to the cell (1,104 cells
added, 122 endpoints not proved at first, 4 after one round, none after two; placement kept
112,594 wires and removed 780; global route repaired to -6.31 ps in three rounds).

First route, as make's loop ran it::

   attempt 1: 112,594 held (184,175 patches among 2,366,409 shapes), 2,137 to route
              violations 3,435, 831, 741, 277, 194, 170, 152, 151, 140, 136, 133 (10 iterations)
              "133 violations name 88 held signal nets and have 2862 more within 1 um, released"
   attempt 2: 109,644 held, 5,087 to route; violations 6,772, 1,387, 1,025, 57, 11, 5, 5, 0
   splice:    5,087 routed nets written (2,950 kept wires replaced)

Attempts took 14 and 12 minutes (15:10 to 15:38 with the hold sessions and the splice).

Last repair (15:38 to 15:42)::

   eco_fix, routed: worst setup -6.89 ps
   eco_fix, slew round 1: 173 pins on 25 nets over 225 ps
   eco_fix: 13 cells resized and 7 buffers added for slew; 8 pins on 2 nets still over 250 ps
   eco_fix: 4 cells made SLVT for setup; under the margin still: 0
   eco_fix, setup repaired: worst setup 10.36 ps
   eco_fix: 7 cells changed, 0 of them moved, 14 nets routed on new guides

The resizes were threshold-voltage twins, which keep their wires; one of the buffers took the
far 14 loads of ``net9719``. (The session's "still over 250 ps" is read on the first route's
wires, before the buffers; the sign-off below reads none over.)

Second route (15:43 to 15:51)::

   attempt 1: 114,724 held, 14 to route; 1 violation; 1 held signal net named, 113 within 1 um, released
   attempt 2: 114,610 held, 128 to route; 0 violations

Hold stage, finish and GDS: 15:51 to 16:06. The flow's reports on the finished layout: setup
+14.0 ps at SS (func), hold +5.4 ps at FF (func) and +6.1 ps (shift), insertion 358.2 ps and
skew 63.1 ps at SS.

From the patch session to the ECO revision's GDS: 2 h 10 min.

Results
-------

``make eco-moves``: 1,366 cells added and 1,065 removed (301 net), 77 of another master, 18
moved (0.015%, at most 1%): PASS.

``make eco-wires``::

   eco_wires: 3005 clock nets, 3005 with the base's wires (0 of them without the TAPER marks at their pins)
   eco_wires: 109637 other routed nets with the base's pins, 107024 with the base's wires
   eco_wires: PASS

So every clock net of the ECO revision has the base's wires, and 97.6% of the other nets with
the base's pins have theirs (the rest were released around violations in the two routes, or
are nets of cells that the repairs resized).

``signoff run signoff/handloom_eco.toml -D base=build/flow -D flow=build/eco21/flow`` (about
30 minutes)::

   SIGNOFF FAIL handloom_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check of the layout passed: routing (6 of 6), DRC (3 of 3, in the deck's 94 of 468
windows), electrical (19 of 19, no pin over the slew limit), slack (45 of 45), LVS, frozen,
equivalence, gatesim, IR, power (53.45 mW) and goals (6 of 6). The one failure is the
``record`` check: this run was not recorded, and its ``cells_moved_pct`` (0.015815) differs
from the figure recorded for release 1.1's ECO revision (0.023722) in ``runs/signoff.csv``,
which stays release 1.1's. Setup +14.0 ps at SS and hold +5.4 ps at FF, as sign-off reads them.

Our own checks on the ECO revision: xcheck, SLVT share (0.54%) and the scan flush of all 32
chains pass; the clock tree fails at SS as in the base (insertion 358.2 ps, skew 63.1 ps) and passes
at FF (254.2 ps, 52.0 ps).

Against run eco-20, the held patches removed all 171 routing markers and the 14 M4.S.2 edges,
and the last repair's rules removed the 39 slew misses.

What was not done
-----------------

This run is not a release: the base is eco-19's (made from an empty build/ at ``59e68d1``,
whose base flow is the final commit's), the ECO stage started at ``3ff056e`` and read two
scripts that changed during the run, and the sign-off was not recorded. The final commit's
``make signoff`` has not run from a clean checkout.
