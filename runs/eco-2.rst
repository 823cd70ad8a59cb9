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

The route session removed every signal wire and routed the block on its guides::

   [INFO DRT-0199]   Number of violations = 35787.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 4680.    (iteration 1)

The cells added net of those removed are 112 for the patch, and 680 with the repair's buffers,
against the size goal of 360 in ``signoff/handloom_eco.toml``: most of the hold buffers mend
final-4's own scan_in and two-corner hold differences, which the ECO cannot tell apart.
