Run eco-2: the physical ECO stage on final-4
============================================

``flow/eco.tcl`` and then ``flow/eco_route.tcl`` ran on the finished database of final-4 and its
extraction, with the ECO netlist of ``make eco-synth``, at 6 threads, with the settings that make
exports. The base is not signed off (final-4 misses hold at a few endpoints), so this is the
ECO stage on the best routed base there is, not the ECO revision's release.

Patch, from ``reports/eco.txt``: all 27,791 registers pair, 0 new; 295 endpoints changed; the
same substitutions as in eco-1 leave 123 endpoints for cone copies; 479 cells added and 367
removed, and every endpoint then matches the ECO netlist in the stage's own simulation.

Repair on final-4's extraction: 15 slew violations (29 buffers in 16 nets, 2 resizes), and hold
from -34.09 ps at 472 endpoints (539 hold buffers). Setup stayed positive (+6.97 ps before the
repair). Legalization with every unchanged cell locked moved none of the 101,536 placed cells
(0 moved, 1,047 cells new or resized), and 1,897 nets were marked (848 wires removed); the
incremental global route rerouted 1,867 nets with no overflow.

The route session removed every signal wire and routed the block on its guides, clean after six
iterations in 44 minutes::

   [INFO DRT-0199]   Number of violations = 35787.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 4680.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 2950.
   [INFO DRT-0199]   Number of violations = 50.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.        (iteration 6)

The finish stage and the GDS followed. The own move check against final-4's DEF::

   standard cells  108670 in the base (fill left out), 1047 added, 367 removed, 0 of another master
   moved           0 (0.000%, at most 1%)
   macros          8, 0 moved or changed
   eco_moves: PASS, 0 standard cells moved and no macro

A partial sign-off, ``signoff run signoff/handloom_eco.toml --only
frozen,equiv,goals,placement,structure`` (so no sign-off), gave SIGNOFF FAIL with structure,
placement and frozen passed (ports, clock tree, pins, pin order and outline unchanged; 0 cells
moved, 53,765 nets rerouted) and two failures:

- ``equiv``: ports, all 181 outputs, clocks, resets and all 824 macro inputs proved equal to the
  ECO netlist, but **353 of 27,799 registers' next states differ** from it (among them
  ``gen_lane[0].u_lane.credit_refund`` and ``gen_lane[0].u_lane.record_context[768]``, endpoints
  that the patch's simulation listed as changed and then as mended). The stage's check on 16
  random words per source is weaker than the proof: the substitutions and reused nets that agreed
  on those words are not equal everywhere. The patch is therefore wrong on this layout, and the
  stage's own evidence is not enough; it needs a proof (or far more words) before it accepts a
  substitution or a reused net. Not fixed at this landing.
- ``goals``: cells added net of those removed 680 against at most 360 (above), and
  ``bench_header_bytes_per_cycle`` not measured, since the bench was left out of this partial
  run.

The remaining checks (bench, gate-level simulation, timing, routing, DRC, LVS, power, IR) were
not run on the ECO revision.

The cells added net of those removed are 112 for the patch, and 680 with the repair's buffers,
against the size goal of 360 in ``signoff/handloom_eco.toml``: most of the hold buffers mend
final-4's own scan_in and two-corner hold differences, which the ECO cannot tell apart.
