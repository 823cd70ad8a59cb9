Run eco-20: the ECO stage with held wires run to its end, by hand
==================================================================

Run eco-19 left its first ECO route with one violation after three attempts: a short on M2
between the held ``clock_leaf_236_net`` and the changed ``net50270``, whose driver's output pin
(``wire50311/Y``, a new cell) lay under held wires of the rows above and below it. That
violation named no held signal net, so the route fell back to holding only the clock nets,
and that attempt did not end in its session. This run continues eco-19 on the same base and
the same placement (``build/eco/flow/eco_placed.odb``), with the route's release rule
widened, and runs the rest of the ECO stage to the sign-off of the ECO revision.

What changed before the run (commit ``3ff056e``)
------------------------------------------------

``flow/eco_route.tcl`` releases, after an attempt that leaves violations, the held signal
nets that they name and every held signal net with a wire within ``ECO_RELEASE_RADIUS_UM``
(1 um) of a violation's box, over up to ``ECO_HELD_ROUTE_ATTEMPTS`` (4) attempts, before it
falls back to holding only the clock nets (``flow/config.mk``; the make loop of
``eco/eco_flow.mk`` runs up to five sessions).

How it ran
----------

The sessions ran by hand with make's exported settings (read from a make target that printed
its environment), at the pinned 12 threads, in the order of the ``eco.odb`` recipe of
``eco/eco_flow.mk``: eco-19's release list (116 nets) was kept, and the route started again
at its third attempt, so that the rule above ran on that attempt's result. Then the last
repair (``flow/eco_fix.tcl``, extraction and fix), the second route, ``make finish gds
FLOW_BUILD=build/eco/flow HOLD_SWAP_INPUT=eco FINISH_INPUT=hold_swap -o
build/eco/flow/eco.odb``, and the steps of ``make eco-signoff`` one by one, the sign-off
without ``--record`` (so its ``record`` check compared with release 1.1's figures in
``runs/signoff.csv``, below). A second ECO run (eco-21) and small trials of the changed
sessions ran beside the sign-off.

First route::

   attempt 3: 112,478 held, 2,253 to route; 3,626 ... 1 violation (as in eco-19)
              "1 violations name 0 held signal nets and have 56 more within 1 um, released"
   attempt 4: 112,422 held, 2,309 to route; violations 3,710, 684, 508, 42, 10, 9, 9, 0
   splice:    2,309 routed nets written (172 kept wires replaced), 112,422 held nets keep theirs

Attempts 3 and 4 took 17 and 15 minutes (12:51 to 13:23, with the splice).

Last repair (5 minutes) and second route (5 minutes)::

   eco_fix, routed: worst setup -4.04 ps
   eco_fix, slew round 1: 180 pins on 23 nets over 225 ps
   eco_fix: 19 cells resized and 16 buffers added for slew; 29 pins on 3 nets still over 250 ps
   eco_fix, setup repaired: worst setup 10.78 ps
   eco_fix: 23 cells changed, 4 of them moved, 49 nets routed on new guides
   eco route: 49 nets to route, 114,698 held; attempt 1: 0 violations left

Finish and GDS took 13 minutes (13:38 to 13:51). The flow's reports on the finished ECO layout:
setup +17.8 ps at SS (func), hold +6.4 ps at FF (func) and +6.8 ps (shift).

Results
-------

``make eco-moves``: 1,375 cells added and 1,065 removed (310 net), 78 of another master, 21
moved (0.017%, at most 1%): PASS.

``make eco-wires``::

   eco_wires: 3005 clock nets, 3005 with the base's wires (0 of them without the TAPER marks at their pins)
   eco_wires: 109638 other routed nets with the base's pins, 109419 with the base's wires
   eco_wires: PASS

So every clock net of the ECO revision has the base's wires, for the first time (release 1.1:
236 of 3,005; eco-18: 2,896).

``signoff run signoff/handloom_eco.toml -D base=build/flow`` (47 minutes)::

   SIGNOFF FAIL handloom_eco (not signed off): 26 passed; failed: routing, drc, electrical, record

- routing: 171 markers (corner spacing, end-of-line keep-out and spacing, metal spacing on
  M2 to M5), each between a routed net and a held one or between two routed nets.
- drc: 14 edges of M4.S.2 (40 nm tip-to-tip spacing on M4) at 7 places, in the 94 of 468
  windows that the deck ran on.
- electrical: slew at 39 pins at SS (25 at TT and FF) against 250 ps: 35 on ``net9719``
  (its 28 loads, worst 353 ps at ``place9717/A``) and 4 on ``_027075_`` (a register's QN, up
  to 304 ps).
- record: ``cells_moved_pct`` 0.018449 against 0.023722 recorded (release 1.1's ECO
  revision): this run was not recorded, so the figure differs from the recorded one.

Every other check passed, among them slack (45 of 45), frozen, rtl, gatesim, ir, power and
goals (power 53.45 mW, setup +17.8 ps, hold +6.4 ps). Our own checks on the ECO revision:
xcheck, SLVT share (0.54%) and the scan flush of all 32 chains pass; the clock tree fails at SS (358.2 ps, the base's figure,
skew 63.3 ps) and passes at FF (254.2 ps, 52.0 ps).

Causes
------

The routing and DRC markers: the hold session built each held net's special wires from the
path iterator of its wire, which does not list the patches that the detailed router adds to
a wire (DEF ``( x y ) RECT ( dx1 dy1 dx2 dy2 )``, for minimum area and line ends). The base
has 187,425 of them on 69,619 nets, so the route saw the held nets without them. All 7 M4.S.2
places have a patch of the held net at the marker's edge (for example the patch
``( 63660 141372 ) RECT ( 0 -12 61 12 )`` of ``gen_lane[0].u_lane.record_context[870]``,
12 nm from a new VIA45 of ``eco_net_906``), and 155 of the 171 routing markers lie within
150 nm of a held base net's patch; the other 16 are between nets that the first route routed
and that the second held, whose own patches were left out the same way. Commit ``c1fbee3``
holds every patch as a special wire as well: read from the wire's encoding (a RECT opcode
with three operands) and placed at the decoder's point, the patches of the base's database
came out equal to every RECT of the base's DEF (187,033 distinct of 187,425), and the hold
session on eco-20's placement held 184,175 patches (the rest were on removed wires) in about
a minute.

The slew: ``net9719`` (a base net of 28 loads) was routed again in the first route, since
placement's repair had resized its load ``place9716`` (BUFx2 to BUFx12f); among the held
wires its route grew from 135.1 um in the base to 183.1 um, over the limit. The last repair
then made its driver larger (BUFx5 to BUFx6f, moved by one site), which had the second route
route it once more (188.7 um). In the same way it made ``_091310_``, a load of
``_027075_``, larger (AND4x1 to AND4x2), and the second route routed that net again. It spent its 16 buffers first on nets that it had already
buffered: it times a buffered net on its old wire, so two register nets took a buffer in
every round in front of the last one. Commit ``85ff3c8`` gives a net under the limit itself
only a threshold-voltage twin of its driver (the same layout, so the wire stays), and each
net one buffer. On eco-20's first route the changed session (a trial in a scratch folder)
resized 11 cells to twins and added 7 buffers, one of them in front of ``net9719``'s far
half of 14 loads; that result was not routed.

What was not done
-----------------

The layout of this run has the markers above and is not the ECO revision of any release.
Run eco-21 runs the ECO stage again with make on the same base, with both fixes.
