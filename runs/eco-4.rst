Run eco-4: the proved ECO on final-5, routed, and its sign-off
==============================================================

``make eco-finish`` with ``flow/eco.tcl`` at commit ``fdecf59`` (the proved patch, a hold margin
of 5 ps) on the finished database of final-5 (the base folder as final-5 left it; its files were
kept under the build folder before final-6 replaced them), at 6 threads.

Patch, from ``reports/eco.txt``: 27,791 registers paired, 297 endpoints changed, two
substitutions, 276 endpoints left to cone copies; the proof rejected 122 endpoints, which were
copied whole, and then proved all 297. Repair on final-5's extraction: 22 slew violations (30
buffers in 20 nets, 7 resizes), hold -24.94 ps at 12 endpoints (26 hold buffers). Legalization
moved 1 cell (1,363 new or resized); 2,175 nets were marked. The route session removed every
signal wire and routed the block on its guides: 0 violations after 55 minutes (a second route
ran beside it), peak 19.4 GB.

``python3 scripts/own/eco_moves.py`` against final-5's DEF::

   standard cells  131710 in the base (fill left out), 1362 added, 1102 removed, 1 of another master
   moved           1 (0.001%, at most 1%)
   macros          8, 0 moved or changed
   eco_moves: PASS, 1 standard cells moved and no macro

``signoff run signoff/handloom_eco.toml -D base=<final-5> --record``::

   SIGNOFF FAIL handloom_eco (not signed off): 27 passed; failed: slack, electrical

Passed, among others: frozen (ports, clock tree, pins, pin order, outline), equiv (the layout
against the ECO netlist, register by register), rtl, crossings, gate-level simulation, LVS,
DRC, routing, clocks, IR (0.85%), and both goals: 0.0008% of cells moved (at most 1%) and
+260 cells net (at most 360).

Failed:

- Setup at SS: -908 ps, ``gen_lane[0].u_lane.u_length.parse_turn`` to ``token_valid``, 281
  endpoints; electrical: 988 pins over the 250 ps slew limit at SS (worst 609 ps at the input
  of a copied cell), one output over its capacitance. All in the patch's cones. The stage's
  repair timed the new nets by wire-load models (EST-0027: no estimated parasitics), so it saw
  neither the slew nor the delay of the copied cones' long nets; the wire length grew from
  788,534 um to 862,218 um.
- Shift hold at scan_in, -45.4 ps: final-5's own miss, which the ECO does not touch.

The functional hold miss of final-5 (-5.5 ps at FF) reads +6.4 ps here after the ECO's new
route, which again shows how much a full new route moves hold.

Fix committed after this run (``fc038a4``): every net gets the placement estimate before the
repair and the base extraction is read over it, so only the new nets keep the estimate. The
ECO layout has not been made again with it.
