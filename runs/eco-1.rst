Run eco-1: the physical ECO stage on final-3, patch and placement
=================================================================

``flow/eco.tcl`` ran on the finished database of final-3 (its routed layout with fill and the
renamed nets) and that run's extraction, with the ECO netlist of ``make eco-synth``, at 4 threads.
The base is not signed off (final-3 misses hold and has the trunk rule's markers), so this run
tests the stage; it is not the ECO revision's layout.

Patch, from ``reports/eco.txt`` of the run::

   registers: 27791 paired, 0 new, 0 of the layout left
   endpoints changed: 295
   substitution 1: _049832_ by the words of _050113_, 86 endpoints mended
   substitution 2: _040910_ by the words of _041179_, 82 endpoints mended
   (four more substitutions of one endpoint each)
   endpoints left for cone copies: 123
   cells added: 479, nets of the layout reused: 383
   cells removed: 361
   endpoints still changed after the patch: 0

Every register of the ECO netlist pairs with one of the layout (the smuggling flag takes context
bit 12, which the base already has), so the stage adds no flop and no clock-tree cell. The
patched layout is simulated again on the same 16 random words per source and meets every
endpoint of the ECO netlist. This is the stage's own evidence; equivalence of the ECO netlist
with the layout is the sign-off's ``equiv`` and has not been run on this database.

Repair on the base's extraction then found 234 slew violations (277 buffers, 66 resizes) and
hold misses down to -30.59 ps, which took 2,332 hold buffers: final-3 itself misses hold by
17.8 ps at FF, so most of them mend the base, not the patch. Legalization with every unchanged
cell locked moved 29 of the 98,796 placed cells (0.03%), and 5,905 nets were marked for routing
(2,815 wires removed); the incremental global route rerouted 5,647 nets with no overflow.

Routing: the incremental detailed route stopped on DRT-1231 at the same two untouched pins, in the
same order, as the post-route repair of run repair-1 (``u_event.fifo_entry[550]/SI``, then
``u_dispatch.gen_pool[6].data[139]/SI``), each after a full pin-access pass. The route session is
therefore now its own script (``flow/eco_route.tcl``) that routes every net again on its guides.
That full route was started on this database and stopped after its pin access (32 minutes), to
give the cores to the post-route repair of the base (run final-4); the ECO revision has no routed
layout yet.
