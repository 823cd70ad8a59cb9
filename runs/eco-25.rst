Run eco-25: the ECO revision of the present RTL by make, with repeater chains and check rounds
==============================================================================================

This run made the pair of revisions that the README reports for the present RTL: the base
(the layout of release-6, made again) and its ECO revision, the first made with the last
repair's repeater chains and the check rounds after the second route (commit ``00f245f``).
Both ran on this machine (15 cores, 47 GB) in the main checkout at the pinned 12 threads, in
one build folder that started empty.

How it ran
----------

Base. ``make gds`` from an empty build folder, from 21:23 on 31 December to 02:31 on
1 January (5 h 08 min), in the session that wrote commit ``00f245f``. Every stage figure
equalled release-6's (41,963, 6,249 and 4,496 violations after the detailed route's first three
iterations; the post-route route 43,045, 6,133 and 4,684 and 923,444 um of wire; the
closure-fix stage the same changes, setup +10.09 ps on its own timing, 9.74 ps after the hold
stage). Its closure-fix stage ran before the last edits of ``flow/eco_fix.tcl`` and
``flow/eco_repeat.tcl`` were committed, so its stage digest was not the head's. The head's
closure-fix, hold, finish and GDS stages were therefore run again from the same closure
database in a copy of the build folder (``make gds FLOW_BUILD=<copy>``, 04:06 to 04:35): the
routed DEF of the closure-fix stage, ``final.def`` and ``final.v`` came out byte for byte the
same as the base's. So the base is what the head's flow makes; the base folder's stage digest
was then dated before its database, as the rerun showed it may be.

Base sign-off. ``signoff run signoff/handloom.toml --record`` at commit ``ec8772c``, 04:07 to
05:11, beside the ECO's patch session: **SIGNOFF PASS**, 28 checks passed (not applicable:
frozen, antenna, rebuilt, levels, faults, record). The 16 recorded figures left
``runs/signoff.csv`` unchanged, that is equal to release-6's. ``make own-checks`` (to 05:34):
reset check (xcheck) passed, SLVT share 3.09%, utilization 55.93% (fails, listed), clock tree
351.0 ps at SS with skew 55.5 ps (fails, listed) and 261.8 ps at FF, scan flush of 32 chains
(339 to 964 flops) over 1,028 cycles passed. These are release-6's figures.

ECO revision. ``make eco-signoff`` at commit ``ec8772c``, started at 04:05 (the ECO
synthesis of the same RTL and patch was already made and its digest matched).

Stage by stage
--------------

Patch (04:05 to 05:14): 292 endpoints changed, two substitutions, 286 left for cone copies;
906 cells added and 1,043 removed at first; the proof rejected 124 of 296 endpoints, the
refinement by counterexamples took them to 7, 1 and 1 in three rounds, and the last one got a
copy of its cone (1,198 cells added, 1,044 removed); proof of 297 endpoints, none left unproved.

Placement (to 05:59)::

   patch legalized:                   worst setup -337.06 ps, worst hold 5.16 ps
   first and second repair:           +22.08 ps
   global route:                      -179.57 ps
   global route repaired, round 1:    -69.04 ps
   global route repaired, round 2:    -31.99 ps
   global route repaired, round 3:    -240.86 ps
   changed: 1538, moved: 23, nets changed: 2448

The third round made setup worse by 209 ps: on its global route lane 0's
``record_context[652]`` to ``token_valid`` path ran through ``eco_cell_913`` (OA22x2 SLVT at
77.4, 141.5 um), which drove 52.4 fF to its one load, ``eco_cell_912`` at (166.2, 97.2) um, with
221 ps of slew, and ``eco_cell_912`` took 268 ps. The session ends after three rounds, so it
handed this route on.

First route (06:00 to 07:11): attempt 1, 123,595 nets held and 2,354 routed, left 89
violations, which named 60 held signal nets with 2,303 more within 1 um; attempt 2 routed
4,717 nets with none left.

Last repair (07:11 to 07:20)::

   eco_fix, routed: worst setup -170.83 ps
   eco_fix, slew round 1: 253 pins on 33 nets over 225 ps
     repeaters eco_fix_buffer_055131 (BUFx6f_ASAP7_75t_SL) on eco_net_913, bound by its wire
       (530.77 ps at 2 pins, 66.5 um from the driver)
   eco_fix: 21 cells resized and 7 buffers added for slew
   eco_fix, slew resized: worst setup -64.88 ps
   eco_fix: 60 cells made SLVT for setup; under the margin still: 3
   eco_fix: 2 buffers added for setup (beside eco_cell_143 and eco_cell_911)
   eco_fix, setup repaired: worst setup 11.25 ps
   eco_fix: 13 cells changed, 3 of them moved, 29 nets routed on new guides

So the repeater took the net that had failed the slew limit in the a89a4bc run
(``eco_cell_912/A2``). The second route (29 nets, 125,929 held) ended with no violation.

Check rounds (07:27 to 07:56)::

   round 1 on eco:          routed: worst setup -2.00 ps; no pin over 250 ps
                            repeater on eco_fix_buffer_0_net55091 (98.9 um): estimated -2.00 -> 14.30 ps
                            1 cell changed, 2 nets routed (no violation)
   round 2 on eco_check_1:  routed: worst setup -14.45 ps; no pin over 250 ps
                            1 SLVT twin; repeater on eco_fix_buffer_0_net55091 (54.6 um);
                            buffers beside eco_cell_1071 (-14.19 -> 5.47), eco_cell_917 (-> 6.75),
                            eco_cell_908 (-> 11.01); one beside eco_cell_0 taken out
                            4 cells changed, 8 nets routed (no violation)
   "ECO check rounds: all 2 changed cells; the route of the last (eco_check_2) is not checked again"

Hold stage, finish and GDS (to 08:18): one hold swap at FF (hold +6.17 ps), setup at SS
-23.57 ps. The flow's final report: setup -23.6 ps at SS (TNS -41.7 ps, two endpoints), hold
+23.4 ps at SS and +6.2 ps at FF; clock insertion 353.9 ps at SS on the flow's extraction.

Own move and wire checks: ``make eco-moves`` passed, 25 of 131,562 standard cells moved
(0.019%), 1,485 added and 1,226 removed, 73 of another master, no macro moved; ``make
eco-wires`` passed, every one of the 3,386 clock nets with the base's wires, and 118,151 of the
120,285 other routed nets with the base's pins kept their wires. Both bad cases were rejected
first, as they must be.

Sign-off of the ECO revision (``signoff run signoff/handloom_eco.toml -D base=build/flow
--record``, 08:19 to 09:21): **SIGNOFF FAIL**, 28 checks passed, failed: slack (44 of 45
items); not applicable: antenna, rebuilt, levels, faults, record. The failing item::

   fail setup/func/SS: -0.023565 ns (at least 0),
     gen_lane[0].u_lane.record_context[652]$_DFF_P_/QN to gen_lane[0].u_lane.token_valid$_SDFF_PP0_/D;
     2 of 63680 endpoints miss, by 0.04166 ns in all

The other endpoint is lane 0's ``credit_refund``, on the same path as far as
``eco_check_2_buffer_355145``. Every other check passed, among them electrical (19 of 19: no
pin over the slew, capacitance or fanout limits at any corner, where the a89a4bc run had
``eco_cell_912/A2`` at 419, 394 and 383 ps), equiv, frozen (ports, pins, outline and clock tree
as in the base), goals (6 of 6: 25 cells moved, 0.020%; 1,485 added and 1,226 removed, 259 net
against at most 360), routing, DRC and LVS. The 20 recorded figures replaced the ECO rows of
``runs/signoff.csv`` (release 1.1's until now).

=============================  ==============================================================
setup at SS                    -23.6 ps (2 endpoints, -41.7 ps in all); TT and FF met
hold                           +6.2 ps FF, +14.4 ps TT, +26.9 ps SS (both modes)
clock-pin slew                 52.7 ps worst at TT (at most 60)
port-register skew             33.9 ps (at most 47.15)
slew, capacitance, fanout      none over
routing, DRC, LVS              0 router violations, 0 DRC markers judged, LVS passed
IR drop (static)               1.13% (7.9 mV), worst rail
power on the workload          56.6 mW
placed cells                   125,055; cell area 20,394 um2; 963,479 um of wire
bench, coverage, mutants       16 bench items; 98.2% lines, 97.8% branches; mutants 27 of 30
=============================  ==============================================================

Own checks on the ECO revision (``make eco-own-checks``, on the sign-off extraction, 09:21 to
09:39): the reset check (xcheck) passed; SLVT share 3.24% (4,058 cells), passed; clock tree
353.9 ps at SS (over 350 ps, under release 1.1's 358.2 ps; skew 56.3 ps), 264.1 ps at FF (skew
52.4 ps), latest at ``gen_lane[2].u_lane.gen_staging[5].context_register[74]`` as in the base;
the scan flush passed (32 chains of 339 to 964 flops, 30,200 scan flops, over 1,028 cycles of
10 ns). So ``make eco-signoff`` ended with an error: the sign-off failed, and the own clock
check fails as it does on the base (listed).

``make eco-signoff`` took 5 h 34 min, from 04:05 to 09:39 (the patch to GDS 4 h 13 min, beside
the base's sign-off and its own checks up to 05:34).

What limits setup
-----------------

The failing path, as the flow's final report reads it at SS::

   record_context[652] CLK 328.9, QN 88.2, three repair buffers (35.1, 34.5, 35.4)
   eco_cell_0 AND2x4 76.6 (fanout 11, 24.8 fF), eco_cell_10 47.3, two slew buffers (35.0, 46.5)
   eco_cell_917 23.8, eco_check_2_buffer_255143 23.2, eco_cell_913 75.1
   repeaters 26.4, 22.4, 28.9, eco_cell_912 32.9, rebuffer 24.7, eco_cell_911 36.6
   buffer 22.0, eco_cell_910 29.7, eco_cell_908 37.3, buffer 22.0, eco_cell_1071 43.2, buffer 23.2
   arrival 1205.3 ps; capture clock 281.7 ps, uncertainty 28, setup 19.2: slack -23.6 ps

Every slew on it is under 53 ps now, so the wire RC that the a89a4bc run showed is gone. What
is left is length: the patch places each new cell at the centre of its pins, and the cells of
this path lie from (63, 165) to (208, 80) um, going west and back east, about 520 um of
Manhattan travel from the register to ``token_valid``, which is 196 um away. The capture clock
is also 47 ps earlier than the launch clock on this path, and the clock tree is frozen in the
ECO.

The check rounds did not converge: round 1 estimated +14.30 ps and its route read -14.45 ps;
round 2 estimated +11.01 ps and its route read -23.6 ps. The last repair times each inserted
cell's new nets by the placement estimate, which is shorter than what the router lays among
held wires, and a buffer's estimated gain there can be smaller than that error (round 2's
buffer beside ``eco_cell_917`` was kept for 1.28 ps). The route of the last round is handed on
unchecked, even when it is worse than the round before.

What was not done, and what comes next
--------------------------------------

No further attempt ran in this session: any change to a script of the ECO stage changes its
digest, and make then runs the whole ECO half again (about 4 h 15 min here, from the patch
session to the end of the own checks). The reading above points at three places, none of them
tried yet:

* the placement session hands on its last global-route round even when an earlier one was
  better (here -31.99 ps in round 2 against -240.86 ps in round 3);
* the patch places new cells at the centre of their pins and never by timing, so a path of new
  cells can zigzag (about 520 um of travel here for 196 um);
* the check rounds accept a buffer or repeater on its placement estimate, which the route fell short of
  by 29 to 35 ps in both rounds, and the last round's route is not compared with the round
  before; the second route's result (-2.0 ps) was the best of the three.
