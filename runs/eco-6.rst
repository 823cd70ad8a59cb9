Run eco-6: the functional ECO on final-7, routed and signed off; eco-7, a scaled estimate
=========================================================================================

Base: final-7 (``build/flow/final.odb``, sign-off PASS). The ECO stage in its three sessions
(commits ``1f1ff56`` to ``127afc9``): ``flow/eco.tcl`` (patch and proof) by ``make
eco-finish``; ``flow/eco_place.tcl`` and ``flow/eco_route.tcl`` by hand with make's settings
at 6 threads, after the first route stopped on DRT-0222 and the placement session was fixed;
then make's own recipes for the hold stage, finish and GDS of the ECO folder, the move check,
``signoff run signoff/handloom_eco.toml -D base=build/flow --record`` and the own checks.

Patch session, from ``reports/eco.txt``::

   registers: 27791 paired, 0 new, 0 of the layout left
   endpoints changed: 297
   substitution 1: _040913_ by the words of _041191_, 20 endpoints mended
   substitution 2: _030374_ by the words of _030372_, 1 endpoints mended
   cells added: 884, nets of the layout reused: 641; cells removed: 824
   proof: 297 endpoints reached by the patch, 122 not proved
   cone copies: 122 endpoints, cells added now 1306, 480 more removed
   proof after the copies: 297 endpoints, 0 not proved
   endpoints still changed after the patch: 0

Placement session
-----------------

The first placement session (estimate first, base extraction read over it, as in eco-4 and
eco-5) read +10.83 ps of setup on the legalized patch. A test on the base showed why: after
``read_spef`` a new net reads 0.00 fF of wire, so ``read_spef`` had dropped every estimate
made before it, and the repairs of eco-4 and eco-5 timed the patch's nets with no wire at all.
With the extraction read first and each new or changed net estimated on its own after it
(``est::estimate_parasitic_net``)::

   placement session: 1306 new cells
   parasitics: base extraction, 2102 new or changed nets estimated from placement
   patch legalized: worst setup -427.25 ps, worst hold -1.71 ps
   first repair: worst setup 20.36 ps, worst hold -1.71 ps
   first repair legalized: worst setup 19.02 ps, worst hold -1.70 ps
   second repair legalized: worst setup 20.46 ps, worst hold 5.03 ps
   changed: 1530, moved: 4

The incremental global route of the 2,340 changed nets took 11 minutes and left 767 without a
guide, and the fallback routed the block globally in about a minute; the session now routes the
block globally at once (``c8f64f2``). The route then stopped on DRT-0222 at ``_077291_/Y`` and
``_097295_/Y``: the two substitutions had left those drivers alone on their nets, which kept
the base's guides. The session now clears the guides of one-pin nets (``127afc9``), and the
route ended with 0 violations in 50 minutes.

Hold stage on the routed ECO: worst hold +4.14 ps at FF before, 2 cells made RVT, +4.30 ps
after (one SI endpoint stays at +4.30 ps: its launching register is RVT already); setup through
the swapped cells 170 to 709 ps.

Sign-off
--------

``make eco-moves``: 132,283 standard cells in the base, 1,523 added, 1,101 removed, 9 of
another master, 4 moved (0.003%), no macro moved: PASS.

``signoff run signoff/handloom_eco.toml -D base=build/flow --record``::

   PASS  frozen       5 of 5 items passed
   PASS  lvs, equiv, drc, routing, power, ir, rtl, bench, coverage, mutants
   FAIL  electrical   slew/func/SS: 258 pins over; worst eco_cell_1098/C 0.4225 ns (at most 0.25)
                      slew/func/TT: 32 pins over; slew/func/FF: 5 pins over (shift alike)
   FAIL  slack        setup/func/SS: -0.2961 ns, record_context[643] to record_context[769]
                      of lane 0; 139 of 58579 endpoints miss, by 10.18 ns in all
                      setup/func/TT: -0.000798 ns, 1 endpoint

   FAIL  goals        3 of 4 items passed; cells_net_added: 422 (at most 360),
                      cells_moved_pct 0.0032 (at most 1.0) passed
   SIGNOFF FAIL handloom_eco (not signed off): 26 passed; failed: slack, electrical, goals

Figures: 68,700 synthesized cells, 831,470 um of wire (base 783,375), 54.362 mW, setup
-296.1 ps, hold +4.3 ps. The three failed items now stand in ``signoff/pending`` as
``handloom_eco:slack``, ``handloom_eco:electrical`` and ``handloom_eco:goals``.

Excerpts of sign-off's reports (``build/signoff/handloom_eco``)::

   timing/func/SS/setup.rpt  worst in group clk: gen_lane[0].u_lane.record_context[643] to
                             gen_lane[0].u_lane.record_context[769], slack -0.2961 ns
   timing/func/FF/hold.rpt   worst in group clk: gen_lane[1].u_lane.writeback_context[105] to
                             gen_lane[1].u_lane.gen_staging[3].context_register[48]/SI, +0.0043 ns
   ir/VDD.log                Worstcase IR drop: 5.90e-03 V, Percentage drop: 0.84 %
   ir/VSS.log                Worstcase IR drop: 5.68e-03 V, Percentage drop: 0.81 %

The worst path runs through ten cells of the patch's copied cone. Routed, its nets carry far
more wire than the placement estimate gave them: ``_049832_`` (a base net that the patch gave
new loads) 26.9 fF routed against 7.7 fF of estimated wire, ``eco_net_39`` 24.6 against 7.6,
``eco_net_9`` 18.6 against 5.3. Over 200 nets of the patch, the routed and extracted wire
capacitance was 1.64 times the estimate; over 239 nets of the base, 1.11 times. The new cells
sit where legalization found room in a full lane region, at the centres of pins that lie up
to 60 um apart, and their routes detour.

Run eco-7: a scaled estimate (placement only)
---------------------------------------------

The placement session of eco-6 was run again by hand on the same patch with the wire
resistance and capacitance of the estimate scaled by 2.0 (above the measured 1.64) for the new
and changed nets::

   patch legalized: worst setup -1478.02 ps
   first repair: worst setup -243.40 ps (670 + 48 buffers)
   first repair legalized: worst setup -246.40 ps
   second repair legalized: worst setup -220.93 ps (46 more buffers)
   changed: 2174, moved: 28

The repair could not close the cones at that estimate and added 764 buffers, which alone is
twice the ECO's size budget, so the run was stopped before routing and the setting was not
kept. What limits the ECO is the patch itself: 122 of the 297 changed endpoints failed the
proof of the substituted patch and were copied whole from the ECO netlist, which is deep,
unsized logic that the stage places by pin centres in a full region. A fix needs a smaller
patch (more substitutions that the proof accepts) or timing-driven placement of the copies.

Own checks of the ECO revision (``make eco-own-checks``): four-state reset check PASS, SLVT
0.16% PASS, clock tree at SS 429.8 ps of insertion (FAIL, limit 350) and 79.8 ps of skew, at FF
283.1 and 59.1 ps (PASS); scan shift flushed all 32 chains over 950 cycles of 10 ns (PASS).

Release run: ``signoff run signoff/handloom_eco.toml --release -D base=build/flow --out
build/signoff/release_handloom_eco``::

   SIGNOFF FAIL handloom_eco (not signed off): 27 passed; failed: slack, electrical, goals

At the release bars the pending rows do not hold, so the three open items fail.
