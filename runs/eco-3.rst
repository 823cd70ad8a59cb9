Run eco-3: the proved ECO patch on final-4 (patch only)
=======================================================

``flow/eco.tcl`` at commit ``24ffd0a`` ran on the finished database of final-4 and its
extraction, with the ECO netlist of ``make eco-synth``, at 4 threads and the settings that make
exports, with ``ECO_PATCH_ONLY=1``: the session stops after the patch, its proof and the final
simulation, and writes the patched database unplaced. This run checks the patch alone; the ECO
revision's layout is made on the new base (run eco-4).

Patch, from ``reports/eco.txt``: all 27,791 registers pair, 0 new; 297 endpoints changed on the
new words (half of them biased); two substitutions were kept (20 and 1 endpoints mended, against
six in eco-2), and 276 endpoints were left to cone copies. The proof then took the 297 endpoints
that the patch reaches, wrote both sides' cones (4,028 and 4,516 lines of Verilog) and proved
them with Yosys in 1.8 s::

   proof: 297 endpoints reached by the patch, 122 not proved
   cone copies: 122 endpoints, cells added now 1306, 471 more removed
   proof after the copies: 297 endpoints, 0 not proved
   endpoints still changed after the patch: 0

The 122 endpoints that simulation had matched but the proof rejected are all in the lanes: 82
``record_context`` bits, 20 ``token`` bits, 16 ``stage4_next_state`` bits, 2 ``token_valid``
and 2 ``credit_refund``. These are the registers that sign-off's equivalence named in eco-2.

Against final-4's netlist the patched netlist has 1,306 cells added and 1,050 removed, net +256
before any repair buffer (eco-2: +112, with a wrong patch).

``signoff run signoff/handloom_eco.toml --only equiv`` on the patched database (as final.odb of a
scratch folder, with the ECO netlist as files.synth)::

   PASS  equiv        6 of 6 items passed, 72 s
   SIGNOFF PARTIAL handloom_eco (not signed off): 1 passed

So the proved patch is equal to the ECO netlist register by register (eco-2: 353 registers
differed). The size goal now leaves 104 cells for the repair after the patch.
