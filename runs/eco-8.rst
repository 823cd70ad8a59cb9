Runs eco-8 to eco-13: a refined patch, and the placement session's guides; release-1
=====================================================================================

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

What limits the ECO revision after these runs: the patch's logic connects pins on both sides
of each lane's transition table, the placement estimate does not see the way round the macro,
and a global route that sees the real demand costs buffers that the size goal does not leave.
Most of eco-13's buffers come from the first slew repair after the placement round the macros
(510 on 177 nets, against 198 on 91 with cells at the centre of their pins), which the repair on
the global route then partly repeats (100 more). The flow keeps eco-8's placement session, which
meets the size goal, until a variant meets both.

release-1
---------

``make signoff`` on a fresh clone of ``d0820ff`` with build/ empty, started at 17:49. The base
reached the post-route stage's route session, which the kernel's out-of-memory killer stopped
at 19:43 (18.4 GB), while eco-8's sign-off, eco-9's placement session and a test session of 4
threads ran beside it. The run was not resumed. Release 1.0 is not made. A release run must
have the machine to itself: two detailed routes of this block (19 GB each) and one sign-off
fill the 47 GB.
