Runs eco-8 to eco-17: a refined patch, the placement session's guides, and the last repair; release-1
=====================================================================================================

Base: final-7 (``build/flow/final.odb``, sign-off PASS), ECO netlist from ``make eco-synth``.
Every session ran at 6 threads with make's settings, each ECO in a folder of its own, and the
sign-off as ``signoff run signoff/handloom_eco.toml -D flow=FOLDER -D base=build/flow --out
FOLDER`` without ``--record``, so ``runs/signoff.csv`` still holds eco-6's ECO figures.

eco-8: the patch refined by counterexamples
-------------------------------------------

In eco-6, 122 of the 297 changed endpoints failed the proof and were copied whole. Each failed
endpoint had reused a net that agreed with the ECO netlist on all 16 random words but not in a
rare condition. The patch session (commit ``9291b70``) now asks Yosys's ``sat`` for one
counterexample for each failed endpoint, adds them to the words, and patches those endpoints
again::

   proof: 297 endpoints reached by the patch, 122 not proved
   refinement round 1: 122 counterexamples (0 rejected endpoints proved by sat alone), 18 words,
     122 of 122 rejected endpoints now differ in the words
     patched again: cells added now 1098 (214 this round), 366 removed; proof: 297 endpoints, 2 not proved
   refinement round 2: 2 counterexamples ..., 19 words, 2 of 2 rejected endpoints now differ in the words
     patched again: cells added now 1098 (0 this round), 2 removed; proof: 297 endpoints, 0 not proved
   endpoints still changed after the patch: 0

No cone is copied whole any more. The placement session was that of eco-6::

   patch legalized: worst setup -453.79 ps, worst hold -2.13 ps
   second repair legalized: worst setup 20.46 ps, worst hold 5.03 ps
   changed: 1317, moved: 5

The route ended with 0 violations, and the hold stage made 4 cells RVT (+1.13 ps to +4.30 ps
at FF). Sign-off: SIGNOFF FAIL, 26 passed. Equivalence, [frozen], LVS, DRC, routing, IR and the
size goal pass (1,299 cells added and 1,018 removed, 281 net against at most 360; 5 cells moved,
0.004%). Setup misses by 326.7 ps at SS on 62 endpoints (7.61 ns in all), and 266 pins are over
the slew limit at SS (worst 428.2 ps at ``eco_cell_85/A2``). ``goals`` failed only because the
pending row for the size goal had nothing left to cover, and ``record`` because the run was
not recorded.

The worst path runs from ``record_context[642]`` of lane 0 to ``token[12]`` through new cells
that zigzag between x = 144 um and x = 174 um, on both sides of lane 0's transition table
(x = 147.3 to 164.0 um, y = 85.6 to 169.6 um)::

   _086301_/Y (AO21x1_ASAP7_75t_SL)     27.7 fF  309.8 ps slew  117.7 ps
   eco_cell_35/Y (AO21x1_ASAP7_75t_L)   22.1 fF  287.2 ps slew  125.6 ps
   eco_cell_325/Y (OAI21x1_ASAP7_75t_L) 22.3 fF  259.4 ps slew  172.8 ps
   eco_cell_324/Y (AO22x1_ASAP7_75t_L)  26.4 fF  255.2 ps slew  200.5 ps

``eco_net_325`` joins two pins 32 um apart, but its route goes down to y = 52.3 um and back,
about 125 um. Two causes were found. The new cells sit at the centre of their pins, which falls
on the macro, and legalization puts them on either side. And the placement session's global
route saw only the 2,059 nets without wires: it does not count routed wires as demand, so it
routed the changed nets over an empty block (2.97% usage, 75,232 um), and the detailed router
found their paths full.

eco-9 to eco-13: placement round the macros, guides through the real demand
---------------------------------------------------------------------------

All from eco-8's patched database.

* eco-9 placed each new cell at the candidate with the shortest wire counted round the macros
  (centre, median, each pin's place, points clear of each macro side): 509 of 1,098 cells still
  have a net that must go round a macro, and legalization moved the new cells by 1,854 um in all
  (4,528 um in eco-8). It then removed every wire and routed the whole block globally, which
  read -298.6 ps of setup and -38.4 ps of hold on the global route's parasitics. The repair on
  them put 721 buffers on 371 nets, most of them on the base's nets, and was stopped.
* eco-10 kept every net as in the base from that repair (dont-touch) and stopped on
  ODB-0372: a pin swap tried to disconnect a pin from a dont-touch net.
* eco-11 left that repair out: routed with 0 violations, then SIGNOFF FAIL with 25 passed.
  Setup -349.1 ps at SS (763 endpoints), 913 pins over the slew limit, hold -33.1 ps at FF
  (89 endpoints) and clocks failed, and 596 cells net added: the base's nets, the clock
  tree's among them, were rerouted on new guides and lost their hold, and the placement
  round the macros made the first slew repair put 510 buffers on 177 nets (198 on 91 in eco-8).
* eco-12 repaired on the global route with the base's nets kept and without the moves that
  rewire inputs: 100 buffers for slew, 25 for setup and 243 cells resized, and -298.6 ps read
  -59.9 ps after the second global route. Its detailed route was killed by the kernel's
  out-of-memory killer, with eco-11's sign-off and eco-13's placement running beside it.
* eco-13 is eco-12 with the base guides given back to the 124,513 nets that are as in the base,
  so that only the changed nets take the new guides (commit ``852997e``). It routed with 0
  violations, and the hold stage made 6 cells RVT (+1.78 ps to +4.50 ps at FF). Our own timing
  report of the finished layout reads setup -45.2 ps at SS (TNS -380.4 ps), +221.5 ps at FF,
  hold +3.6 ps at FF and +22.8 ps at SS: the base guides kept the base's hold, and setup is
  280 ps better than eco-8's. But 1,739 cells were added and 1,018 removed (721 net, against
  at most 360) and 31 cells moved (0.023%, own move check PASS). Its sign-off was not run in
  full, only its slack and electrical groups (``--only slack,electrical``, so no sign-off)::

   fail setup/func/SS: -0.045169 ns, gen_lane[1].u_lane.record_context[652]$_DFF_P_/QN to
     gen_lane[1].u_lane.record_context[845]$_DFF_P_/D; 39 of 58579 endpoints miss, by 0.3804 ns in all
   fail slew/func/SS: 104 pins over; worst place13476/A 0.4126 ns
   figures: setup_slack_ns=-0.045169 hold_slack_ns=0.003554
   SIGNOFF PARTIAL handloom_eco (not signed off): 0 passed; open: slack, electrical

Every other slack item (hold in every mode and corner, setup at TT and FF) passed.

What limited the ECO revision after eco-13: the patch's logic connects pins on both sides
of each lane's transition table, the placement estimate does not see the way round the macro,
and a global route that sees the real demand costs buffers that the size goal does not leave.
Most of eco-13's buffers come from the first slew repair after the placement round the macros
(510 on 177 nets, against 198 on 91 with cells at the centre of their pins), which the repair on
the global route then partly repeats (100 more). The flow kept eco-8's placement session, which
meets the size goal, until a variant met both (eco-17, below).

eco-14 to eco-16: the repair on the global route in rounds
------------------------------------------------------------

These reused eco-13's patch (``eco_patched.odb``, the same refined patch as eco-8's) and ran
beside release-2. eco-15 and eco-16 ran their placement sessions at 4 threads, eco-14 at 6
(make runs it at 6); the route, finish and sign-off sessions ran at 6.

* eco-14 put the new cells at the centre of their pins again (eco-8), repaired slew at placement
  to the limit itself instead of with a 20% margin (90 buffers on 49 nets instead of 198 on 91),
  and then took eco-13's guides: every wire removed, the whole block routed globally, a repair on
  the global route with the base's nets kept, and the base guides given back. The repair ended
  at +0.2 ps, but the legalization and the new global route after it read -229.7 ps::

     global route: worst setup -247.86 ps, worst hold -33.48 ps
     global route repaired: worst setup -229.73 ps, worst hold -21.06 ps

  It was stopped after the placement session.
* eco-15 ran the repair on the global route in up to three rounds, each on the global route
  that the previous one left (commit ``3beee06`` has this placement session)::

     global route repaired, round 1: worst setup -229.73 ps, worst hold -21.06 ps
     global route repaired, round 2: worst setup -39.83 ps, worst hold -30.25 ps
     global route repaired, round 3: worst setup -14.50 ps, worst hold -13.00 ps

  The three rounds added 183 buffers (159 for slew) and the placement 94: 1,375 cells added and
  1,018 removed, 357 net against at most 360; 29 cells moved (0.022%, own move check PASS). It
  routed with 0 violations. Sign-off (without ``--record``): SIGNOFF FAIL with 27 checks passed,
  record failed (``runs/signoff.csv`` held eco-6's figures), and slack and electrical open:
  setup -0.6 ps at SS on one endpoint (``record_context[642]`` to ``record_context[832]`` of
  lane 0), and 77 pins at SS on 13 nets over the slew limit (worst 325.4 ps at place9717/A),
  25 at TT and FF. Each of the 13 nets is a net with a new far load on a weak driver (a base
  flop's QN, an INVx1) or a base net that the new route made longer (net9719 of place9719,
  31.7 fF extracted against 25.1 fF in the base), read 19 to 32 fF, where the global route had
  shown one slew miss in the whole block.
* eco-16 placed the new cells round the macros (eco-13) with the slew repair at placement to the
  limit: 375 buffers on 145 nets in the first repair, which leaves no room under the size goal,
  so it was stopped before its global route.

eco-17: the last repair on the routed database
----------------------------------------------

The new stage ``flow/eco_fix.tcl`` (commit ``3beee06``) ran on eco-15's routed database, in
two sessions at 6 threads (extraction, then the repair at SS), and eco-15's route session
routed the result again. The repair only resizes, since the size goal left 3 cells: the driver
of each net over 90% of the slew limit is given a stronger cell of the same function and pins
(for a logic cell first its SLVT twin of the same size), up to six rounds; a driver that two
sizes up have not mended gets its cell back and its farther half of loads goes behind one
buffer, within at most 3 buffers; then the LVT cells of each path under 10 ps of setup are made
SLVT from the endpoint back. ``repair_timing`` limited to sizing and threshold moves was tried
first and stopped with a segmentation fault in its threshold-voltage move (in the global
router's callback of ``dbInst::swapMaster``), so the stage does the swaps itself::

   eco_fix, routed: worst setup -0.63 ps
   eco_fix, slew round 1: 246 pins on 31 nets over 225 ps
   eco_fix, slew round 2: 42 pins on 4 nets over 225 ps
   eco_fix, slew round 3: 25 pins on 1 nets over 225 ps
     eco_fix_buffer_0 (BUFx4f_ASAP7_75t_L) drives 14 loads of net9719
   eco_fix, slew round 6: 0 pins on 0 nets over 225 ps
   eco_fix: 35 cells resized and 1 buffers added for slew; 0 pins on 0 nets still over 250 ps
   eco_fix: 1 cells made SLVT for setup; under the margin still: 1
   eco_fix: 33 cells changed, 19 of them moved, 118 nets routed on new guides

The session's own timing on the extraction read -0.63 ps before it, as sign-off did on eco-15.
The resized cells were legalized with every other cell locked, the nets of changed cells took
new guides from a global route, and every other net kept its guides. The second route ended
with 0 violations; the hold stage and finish followed. Our own timing report of the finished
layout reads setup +11.0 ps at SS and +227.1 ps at FF, hold +16.4 ps at SS and +5.1 ps at FF.
1,376 cells added and 1,018 removed (358 net, against at most 360), 47 cells moved (0.037%, own
move check PASS). The sign-off without ``--record`` failed only on the two pending rows that
had nothing left to cover (slack and electrical) and on the record, which still held eco-6's
figures::

   PASS  electrical / slack (every item but the stale pending rows)
   figures: setup_slack_ns=0.010961 hold_slack_ns=0.005127 cells_net_added=358 cells_moved_pct=0.037339
   SIGNOFF FAIL handloom_eco (not signed off): 27 passed; failed: slack, electrical, record

The two pending rows were removed and the sign-off run again with ``--record`` (``--out
build/signoff/eco22rec``): SIGNOFF PASS handloom_eco, 29 passed; not applicable: antenna,
rebuilt, levels, faults, record. With ``--release`` (``--out build/signoff/eco22release``):
SIGNOFF PASS handloom_eco, 30 passed; not applicable: antenna, rebuilt, levels, faults. Two
earlier ``--release`` attempts, beside two other sign-off runs, were stopped by the kernel's
out-of-memory killer and gave no verdict. Our
own checks on eco-17: xcheck, SLVT share (0.20%) and the scan flush pass; the clock tree's
insertion is 431.6 ps at SS (over 350, the pending row clock_insertion) and 284.0 ps at FF,
with skew 80.0 ps at SS, at its limit of 80, and 59.1 ps at FF.

release-1
---------

``make signoff`` on a fresh clone of ``d0820ff`` with build/ empty, started at 17:49. The base
reached the post-route stage's route session, which the kernel's out-of-memory killer stopped
at 19:43 (18.4 GB), while eco-8's sign-off, eco-9's placement session and a test session of 4
threads ran beside it. The run was not resumed. Release 1.0 is not made. A release run must
have the machine to itself: two detailed routes of this block (19 GB each) and one sign-off
fill the 47 GB.

release-2 (release 1.0)
-----------------------

``make signoff`` on a fresh clone of ``aa86406`` with build/ empty, at 6 threads, started at
23:42 and ended at 04:29 (4 h 47 min); runs eco-14 to eco-17 and their sign-off ran beside it
with the kernel's out-of-memory score raised on them, and nothing of the release run was
stopped. The base reached GDS and its sign-off gave the figures of final-7 and clean-1 to the
last digit::

   figures: ... power_mw=54.248 period_ns=0.943 setup_slack_ns=0.027163 hold_slack_ns=0.005027 ...
   SIGNOFF PASS handloom: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Our own checks on it pass but for the clock tree's insertion (424.8 ps at SS, skew 77.7 ps).
The ECO half ran that commit's ECO stage, whose placement session is eco-8's, and gave eco-8's
figures to the last digit (setup -326.656 ps at SS on 62 endpoints, 266 slew pins, 281 cells
net added, 5 moved)::

   SIGNOFF OPEN handloom_eco (not signed off): 26 passed; open: slack, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

Our own checks on the ECO half fail the clock tree's insertion (432.3 ps) and skew (83.1 ps at
SS). ``make signoff`` exited with status 2, since the own checks failed. ``signoff run
signoff/handloom.toml --release --out build/signoff/release_base`` in the clone gave SIGNOFF
PASS with 28 checks (lock not applicable there). The ECO configuration's ``--release`` in the
clone was started twice and stopped both times to leave the memory to eco-17's, and did not
finish.
