===================================
handloom ECO: stricter framing rule
===================================

The ECO revision of handloom rejects HTTP messages whose body framing is ambiguous, the pattern that request smuggling between a proxy and a server relies on. A message that carries both ``Transfer-Encoding: chunked`` and ``Content-Length``, or two ``Content-Length`` values that differ, is flagged at the end of its header block. The length unit then selects chunked framing and sends a SMUGGLE token, and the flow's DFA goes to ERROR on its next byte. The base revision still accepts such messages, because some legacy servers send them, so both revisions are delivered.

The change sits in two places of every lane. The length unit decodes the rule at stage 5 and sets the context's ``smuggle`` bit, and the stage 4 next-state select beside the transition macro forces ERROR while that bit is set. Ports, registers, ring frames, tables and every other rule are those of the handloom specification and the handloom interface, and this document gives only what differs from them.

The rule
========

The rule reads three flags that the base revision already keeps per flow for the header block being parsed (handloom specification, section Flow context). ``cl_seen`` is set by a Content-Length commit, ``chunked`` by a Transfer-Encoding field line whose last coding the grammar reads as ``chunked`` (and cleared by a later one whose last coding is another), and ``cl_conflict`` by a Content-Length commit whose value differs from one committed earlier in the same block. Values are compared as 32-bit numbers. These flags are set exactly as in the base revision.

At the LF that ends the header block (op HEADER_END), the block is flagged if ``chunked`` and ``cl_seen`` are both set, or if ``cl_conflict`` is set. For a flagged block the length unit does the following:

1. It selects chunked framing. The next state is CHUNK_SIZE, ``body`` is cleared and ``length`` is set to 0, also when only ``cl_conflict`` caused the flag.
2. The LF makes a SMUGGLE token in place of HEADERS_END.
3. It sets ``smuggle`` (context bit 12) and clears ``cl_seen``, ``chunked``, ``cl_conflict`` and the accumulator, as at the end of every header block.

The next byte of the flow that the lane parses goes to ERROR, whatever the tables and its op would do. No op acts on that byte, so a hex digit does not reach the accumulator and an LF does not commit a chunk. The byte makes the usual ERROR token with the state before it, CHUNK_SIZE (1), as its argument, and that token ends the message on egress. An unflagged header block ends exactly as in the base revision.

Because the flags are read only at the end of the block, the order of the headers does not matter, and neither do beat boundaries or context swaps between them. The flags and ``smuggle`` are part of the saved context, so they move with the flow through a swap, a write-back and a move to another lane. ``smuggle`` is cleared only with the whole context: by a restart byte (``ingress_tuser``), by the clear walk after a core reset and by a flush. Once the flow is in ERROR nothing reads it.

.. list-table:: Header blocks and their outcome (token arguments in parentheses)
   :header-rows: 1

   * - Header block
     - Base revision
     - ECO revision
   * - Transfer-Encoding whose last coding is chunked (``chunked``, ``gzip, chunked``) and Content-Length, in either order
     - HEADERS_END(2), chunked body
     - SMUGGLE(1), then ERROR(1) on the next byte
   * - Two differing Content-Length values (5 and 12, or 7 and 0)
     - HEADERS_END(1) with the last value, HEADERS_END(0) if that is 0
     - SMUGGLE(2), then ERROR(1)
   * - Transfer-Encoding chunked and two differing Content-Length values
     - HEADERS_END(2)
     - SMUGGLE(3), then ERROR(1)
   * - Content-Length 0 and Transfer-Encoding chunked
     - HEADERS_END(2)
     - SMUGGLE(1), then ERROR(1)
   * - Two equal Content-Length values (6 and 6, or 6 and 006)
     - HEADERS_END(1)
     - Unchanged
   * - Content-Length with a Transfer-Encoding whose last coding is not chunked (``gzip``, ``chunked, gzip``, ``chunkedx``, or ``chunked`` in one field line and ``gzip`` in a later one)
     - HEADERS_END(1)
     - Unchanged
   * - Transfer-Encoding chunked twice, or a field named ``Content-Lengths``
     - HEADERS_END(2)
     - Unchanged
   * - Content-Length in one message and Transfer-Encoding in the next message of the connection
     - Each message framed on its own
     - Unchanged
   * - Content-Length as a trailer field of a chunked message
     - Not matched, the trailer is a plain field
     - Unchanged

Two equal Content-Length values are not flagged. The rule names only differing values, and HTTP Semantics (RFC 9110, section 8.6 Content-Length) lets a recipient accept a repeated identical value, which is what the base revision already does. The grammar that the standard tables are compiled from reads the Transfer-Encoding field lines of a header block as one list of codings in their order (any case, white space around the commas, empty elements ignored), as HTTP Semantics combines them (RFC 9110, section 5.3 Field Order): each line whose last coding is chunked sets ``chunked`` at its CR, and each line whose last coding is another one clears it, so the flag holds when the list's final coding is chunked, which is the chunked framing of HTTP/1.1 (RFC 9112, section 6.3 Message Body Length).

SMUGGLE token
=============

The SMUGGLE token (kind 10) is the token of the LF that ends a flagged header block. It takes the place that HEADERS_END holds in the flow's token order, and the next token of the flow is the ERROR of the flow's next parsed byte, unless that byte is a restart byte.

.. list-table:: SMUGGLE token word
   :header-rows: 1

   * - Bits
     - Field
     - Contents
   * - 31:23
     - flow
     - Flow ID
   * - 22:19
     - kind
     - 10
   * - 18:11
     - arg
     - Cause: bit 0 is set for chunked with Content-Length, bit 1 for differing Content-Length values
   * - 10:0
     - offset
     - Offset of the LF that ends the header block

``egress_tlast`` stays low on a beat with a SMUGGLE token, since only HEADERS_END with framing 0, MESSAGE_END and ERROR end a message. The ERROR of the next byte sets it.

As an example, flow 7 opens a connection with ``POST / HTTP/1.1`` CR LF ``Content-Length: 5`` CR LF ``Transfer-Encoding: chunked`` CR LF CR LF ``5`` CR LF ``hello`` CR LF. The first five tokens are the same in both revisions, and the revisions part at offset 65:

.. list-table:: Tokens of flow 7 from offset 65
   :header-rows: 1

   * - Byte
     - Offset
     - Base revision
     - ECO revision
   * - Last LF of the header block
     - 65
     - HEADERS_END(2), ``0x03B0_1041``
     - SMUGGLE(1), ``0x03D0_0841``
   * - ``5``
     - 66
     - none
     - ERROR(1), ``0x03C8_0842``
   * - LF after ``5``
     - 68
     - CHUNK(0), ``0x03B8_0044``
     - none, the flow is in ERROR

With ``Content-Length: 5`` CR LF ``Content-Length: 12`` in place of the two headers, the blank line's LF at offset 57 gives ``0x03D0_1039`` (SMUGGLE(2)) and the next byte ``0x03C8_083A`` (ERROR(1)).

Timing
======

Take the flagged LF's turn at stage 0 in cycle s. The length unit decodes the rule at stage 5 in cycle s+5, and the context with ``smuggle`` set enters the stage 6 record at the end of that cycle. It then travels with the slot record as every context field does, or through the write-back queue and a bank if the flow is swapped out.

Let the flow's next parse turn be at stage 0 in cycle t, at least eight cycles after s in the same slot. In cycle t+4 the record is at stage 4, and the select loads ERROR (255) into ``stage4_next_state`` in place of the checked entry or the default. This is the cycle in which the DFA is forced. At stage 5 in cycle t+5 the length unit sees ``smuggle`` in the record, acts on no op and makes the ERROR token, which enters the token register at the end of that cycle. From there the token takes the base path, so the rule adds no cycle to any turn. A restart byte clears the context at stage 1, so it reaches stage 4 with ``smuggle`` clear and is parsed as a new connection.

Implementation
==============

.. list-table:: Changes per lane
   :header-rows: 1

   * - Place
     - Change
   * - ``hl_length``, stage 5
     - Cause ``{cl_conflict, chunked && cl_seen}`` decoded at HEADER_END. Chunked framing also for ``cl_conflict``. SMUGGLE ahead of HEADERS_END in the token select. ``smuggle`` written into the new context. Every op gated off while ``smuggle`` is set
   * - ``hl_lane``, stage 4
     - ``smuggle`` of the stage 4 record ORed into the ERROR branch of the ``stage4_next_state`` select

The flag needs no new flop. Context bit 12 was reserved for it in the base revision, the stage 7 mask of every lane keeps bits 12:0, and the staging registers, the write-back path, the forwarding path and the banks carry all 128 bits. The base netlist therefore already has a flop for bit 12 in each of the eight stage registers of every lane (``record_context[k][12]``), and the ECO only starts to use them. The budget of one flop per lane is left unused.

The ECO revision is built from a patched copy, because the frozen base sources must keep rebuilding the base database:

.. list-table:: ECO files
   :header-rows: 1

   * - File
     - Contents
   * - ``eco/handloom_eco.patch``
     - The RTL change to ``rtl/hl_length.sv`` and ``rtl/hl_lane.sv``, one include and one run name in ``tb/handloom_tb.sv``, and the new file ``tb/handloom_eco_tests.svh`` with the run ``test=eco_framing``
   * - ``eco/eco.mk``
     - Targets ``eco-src`` (copy of the base RTL and testbench under ``build/eco/src``, patched with ``patch -p1 --fuzz=0``), ``eco-design`` (checks that the ECO design names that copy and the base RTL list), ``eco-bench`` (builds and runs every run of the ECO design) and ``eco-cases``
   * - ``eco/design_eco.json``
     - The ECO design: the patched files, the patched testbench and its twelve runs
   * - ``signoff/handloom_eco.toml``
     - Sign-off of the ECO revision, with the ECO limits and the ECO database under ``build/eco/flow``

A hunk that no longer applies without fuzz stops ``make eco-src``, so the patch must be renewed when a frozen file moves under it. ``make eco-bench ECO_BENCH_DESIGN=design.json`` runs the base run list on the ECO revision.

Verification
============

The reference model takes the revision as an argument (``engine.Flow``, ``engine.Engine`` and ``engine.tokens_for`` with ``revision=engine.ECO``), and the base revision is the default, so the base vectors do not change. ``python3 tests/gen_cases.py --revision eco`` (``make eco-cases``) writes the ECO vector sets into ``tests/cases/eco_*``. The generator also runs every base set through the ECO model. It fails unless ``framing`` is the only one whose tokens change, and it checks the number of SMUGGLE tokens that every stream of its own sets must make.

.. list-table:: ECO vector sets
   :header-rows: 1

   * - Set
     - Contents
   * - ``eco_framing``
     - The beats of the base set ``framing`` with the tokens of the ECO revision
   * - ``eco_triggers``
     - Every row of the outcome table above, each followed by a request. The byte after the flag is a hex digit, a bare LF, a CR or a new request line. A flagged block cut after its last LF, between its CR and LF, inside both header names, and one byte a beat. A restart after a flag and after an open conflict. A flagged message after a clean one on the same connection
   * - ``eco_swap``
     - 72 flows, three for every slot, one beat a segment. Each beat ends after the first framing header or on the last LF of the block, and a flow's next beat mostly comes 40 to 60 beats later, so the flags and the forced byte meet a swap
   * - ``eco_reset_before``
     - 36 flows left with an open flagged block, a flag set and the forced byte still to come, a flow already forced to ERROR, or only one of the two headers seen
   * - ``eco_fill``
     - Full beats of one flagged header block that never ends, sent with egress held, so that the block is in the pool, the skid FIFO and a slot at the core reset. Its tokens are not compared, because the reset drops them
   * - ``eco_reset_after``
     - The 37 flows of ``eco_reset_before`` and ``eco_fill``, without ``ingress_tuser``, each with a message whose tokens would change if a flag had outlived the reset

The ECO run ``test=eco_framing`` loads the standard tables and runs ``eco_framing``, ``eco_triggers`` and ``eco_swap``. It watches egress for the lane word of each header block's first FIELD, its SMUGGLE and the ERROR after it, and fails unless at least one flow's SMUGGLE left in another lane than its first framing header and at least one flow's ERROR left in another lane than its SMUGGLE. It then runs ``eco_reset_before``, holds egress while ``eco_fill`` fills the engine, applies a core reset of 4 to 8 cycles at a random phase, waits out the clear walk, restarts the engine and runs ``eco_reset_after``. Every token is compared by the testbench's own checker, as in the base runs.

The ECO design keeps eleven base runs and replaces ``test=framing`` by ``test=eco_framing``, so the bench stays at twelve runs. The base runs need no ECO vectors, because the rule changes no base set other than ``framing``.

.. list-table:: Base rows whose outcome changes (set ``framing``)
   :header-rows: 1

   * - Request
     - Headers
     - Base revision
     - ECO revision
   * - ``POST /te-cl``
     - Transfer-Encoding chunked, Content-Length 5
     - HEADERS_END(2), chunk and ``GET /1`` parsed
     - SMUGGLE(1), ERROR(1) on the chunk size
   * - ``POST /cl-te``
     - Content-Length 9, Transfer-Encoding ``  CHUNKED``
     - HEADERS_END(2), chunk and ``GET /2`` parsed
     - SMUGGLE(1), ERROR(1)
   * - ``POST /two``
     - Content-Length 5, then 12
     - HEADERS_END(1), 12 bytes skipped, ``GET /3`` parsed
     - SMUGGLE(2), ERROR(1) on the first body byte
   * - ``POST /two``
     - Content-Length 12, then 5
     - HEADERS_END(1), 5 bytes skipped, ``GET /4`` parsed
     - SMUGGLE(2), ERROR(1)
   * - ``POST /zero``
     - Content-Length 7, then 0
     - HEADERS_END(0), ``GET /6`` parsed
     - SMUGGLE(2), ERROR(1) on the G of ``GET /6``
   * - ``HTTP/1.1 200 OK``
     - Content-Length 4, Transfer-Encoding chunked
     - HEADERS_END(2), chunk and the next response parsed
     - SMUGGLE(1), ERROR(1)
   * - ``POST /list-cl``
     - Transfer-Encoding ``gzip, chunked``, Content-Length 3
     - HEADERS_END(2), chunk and ``GET /12`` parsed
     - SMUGGLE(1), ERROR(1)

The other six rows of ``framing`` (``/same``, ``/gzip``, ``/list``, ``/near``, ``/comma``, ``/space``) keep their tokens. Run with the base run list on the ECO revision, ``test=framing`` fails on exactly these seven flows (15 errors: fourteen token mismatches and the wait for the tokens that the forced ERROR removes), and the other eleven base runs pass.

Each check that the ECO adds was seen to fail on a bad input. The ECO testbench on the base RTL fails ``test=eco_framing`` on the first SMUGGLE. With the write-back register clearing bit 12, ``eco_framing`` and ``eco_triggers`` still pass and ``eco_swap`` fails on the flows whose forced byte came after a swap. With ``eco_triggers`` sent in place of ``eco_swap``, the lane watch fails because no ERROR left in another lane than its SMUGGLE. ``make eco-design`` fails on a design that lacks one RTL file or names a missing testbench, and the generator fails when ``framing`` is left out of its list of changed sets or a stream makes another number of SMUGGLE tokens than it states.

Results
=======

All twelve runs of the ECO design pass under ``make eco-bench`` but ``test=workload``, which fails at 32 flows as the base's does (handloom specification, section Throughput), in 15.6 s of simulation together (with a layout run beside them). The runs that take longest are ``test=race`` (4.3 s) and ``test=tables`` (4.1 s), and ``test=eco_framing`` takes 0.7 s. In ``eco_swap``, 28 of the 54 SMUGGLE tokens left in another lane than their block's first FIELD, and 21 of the 54 ERROR tokens after them left in another lane than their SMUGGLE, so both the flags and the forced byte crossed swaps.

``signoff run signoff/handloom_eco.toml --only bench,coverage,mutants`` gave the figures below on the patched copy.

.. list-table:: Function checks of the ECO revision
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - bench
     - 12 runs, 13.2 s of RTL simulation, header rate 3.0 bytes per cycle
     - Pass
   * - coverage
     - 98.1% of lines, 97.7% of branches
     - Pass
   * - mutants
     - 26 of 30 over all modules (one more proved equivalent and redrawn), 20 of 20 in control logic
     - Pass

The four surviving mutants are in base logic that the ECO does not touch (``hl_context`` queue head of lane 2, the append guard of slot 13 and the swap spacing in ``hl_dispatch``, the reset term of the loader's broadcast gate). No mutant of that draw falls on a line that the ECO changed, so we planted three by hand in a copy of the ECO RTL. Without the stage 4 force, ``test=eco_framing`` fails on the first flagged flow, whose ERROR comes late and from another state. Without the op gate in the length unit, it fails on the flow whose forced byte is a bare LF, which then commits a chunk. With ``cl_conflict`` left out of the chunked framing, it fails on the first flow flagged for differing values. Gate-level simulation, equivalence and every layout check of the ECO revision ran on the layout of run eco-17 and pass (``runs/eco-8.rst``).

.. list-table:: Synthesis with ``flow/synth.tcl`` (ABC at 943 ps, LVT, SS)
   :header-rows: 1

   * - Netlist
     - Base
     - ECO
     - Added
   * - Whole block, cells
     - 68,592
     - 68,708
     - 116
   * - Whole block, flops
     - 27,791
     - 27,791
     - 0
   * - Whole block, area with the macros (um2)
     - 20,107.9
     - 20,111.0
     - 3.0
   * - ``hl_lane`` with its length unit alone, cells
     - 5,376
     - 5,388
     - 12
   * - ``hl_length`` alone, cells
     - 1,174
     - 1,153
     - -21

The whole-block figure is the ECO netlist ``build/eco/flow/synth.v`` against the base netlist ``build/flow/synth.v``. ABC maps the flattened block afresh, and the counts of cell types that the change cannot reach moved too, so the 116 cells (about 39 for each of the three lanes) include ABC's reshuffling and are no exact count of the change. The module figures come from the same commands with the module as the top, run from a scratch copy of the script that is not kept. There ABC gives the standalone length unit 21 cells fewer than before, which is noise of the same kind. Mapped to two-input gates instead, the ECO adds 10 gates to ``hl_length`` and 28 to ``hl_lane`` with its length unit. Every figure is well inside the budget of about 120 gates per lane.

Size of the patch
-----------------

The change itself is small, but the patch on the layout is not. On the routed base of final-7,
run eco-17 added 1,376 cells and removed 1,018, 358 net against the 360 of the size goal, while
synthesis counts 116 cells between the two netlists (table above). The sign-off configuration of
the ECO therefore records both gross counts (``cells_added_gross`` and ``cells_removed_gross``)
beside the net one that carries the bar.

.. table:: Cells of the ECO on final-7 (runs eco-8, eco-15 and eco-17)

   ============================================= ========== ==========
   Part                                          Added      Removed
   ============================================= ========== ==========
   Patch, with its refinement                    1,098      1,018
   Repair at placement                           94         0
   Repair on the global route, three rounds      183        0
   Last repair on the routed database            1          0
   Whole ECO                                     1,376      1,018
   ============================================= ========== ==========

The patch is found by simulation, not by cutting at the change. ``flow/eco.tcl`` pairs the two
netlists' registers and marks every endpoint whose simulated words differ: 297 of them, the
``stage4_next_state`` bits of the three lanes, the token registers and every register that carries
context bit 12 through the staging, write-back and forwarding paths. For each such endpoint it
keeps a layout net where one has the ECO netlist's words and otherwise copies the ECO netlist's
cells. ABC mapped the ECO netlist afresh, so its cones around those endpoints are built from
other cells than the base's, and the stage copies them and sweeps the base cells that lose their
loads, although most of those compute the same functions. The change itself has two cut points
in each lane, the stage 4 next-state select beside the transition macro and the length unit's
decode of the rule, and a patch made at those points would keep every base cell whose function
the change does not alter. Such a patch was tried in run eco-18 (below) and is not in the flow,
so the gross counts stay near 1,400 and 1,000.

On the new base (run release-3, the routed base of release 1.1) the same sessions added 1,369
cells and removed 1,065, 304 net: the patch 1,104 and 1,065 (297 endpoints, 122 rejected by the
proof at first, none after two rounds of counterexamples), repair at placement 106, repair on the
global route 157, the last repair on the routed database 2. Both bases come from the same synthesized
netlist (68,584 cells) and the same ECO netlist, so the patch's counts differ from eco-17's (1,098
and 1,018) only through the routed layout that it is cut from, whose repair buffers and cell sizes
differ; the repairs' counts follow the new cells' slack on each base.

Run eco-18 tried a patch cut at the change points, with a copy of ``flow/eco.tcl`` that is not kept. Its rectification also tried a layout net behind the changed endpoints as the AND or OR of that net with a side signal or its inverse, in one new gate. The side signals were the ECO netlist's new nets and the 60 sources that its changed logic reads and the layout's does not (among them the smuggle bits of stages 4 and 5 and ``cl_conflict``). At the stage 4 select this is the change itself: one AND per lane, with the inverted ``smuggle_4``, in front of an existing net mends all eight ``stage4_next_state`` bits of the lane. In the length units 13 gates took over part of the op gating of two lanes, but the base has no single net for ``active``, since its first net (parse turn and state not ERROR) also feeds the token and credit logic that the change leaves ungated. The token select and the framing bits took no two-input gate. So 216 endpoints still went to cone copies (276 before), the patch added 1,043 cells and removed 968 (1,104 and 1,065 before), 75 net, and the patch session took 42 minutes instead of 22. Placed and repaired, that patch read -158.0 ps of setup on the global route after the third round (lane 0's token register behind a base NAND2 and inverter that now drive 22 and 17 fF), against -6.3 ps for the kept patch, so it was not routed and the flow keeps the earlier patch.

Physical ECO stage
------------------

The ECO revision's layout is made from the routed base database, not by a new run of the flow. ``make eco-finish`` synthesises the patched RTL with the base flow's script (``make eco-synth``) and runs these sessions:

* ``flow/eco.tcl`` reads the base database ``build/flow/final.odb`` and its extraction. No tool computes a functional patch, so the stage simulates both netlists on the same 16 random 64-bit words at every register output, macro output and input port, pairs the ECO netlist's registers with the layout's by name and then by the words at their D pins, and finds the endpoints (register D pins, clock-gate enables, macro inputs) whose words differ. It first tries each earliest new net of the ECO netlist in place of a layout net behind the changed endpoints, keeping a substitution that mends endpoints and breaks none; what is left is copied cell by cell from the ECO netlist, reusing every layout net that has the same words or their inverse. Logic left without loads is swept. Half of the 16 words give each bit even odds; in the other half each source has its own bias (1 about one time in 64, 63 times in 64, or even), so that wide conditions also occur. Simulation only finds the patch. The patch is then proved: every endpoint that the patch can reach (the changed ones and all that a rewired pin reaches through logic) is written for both netlists as a combinational module over the common sources (register outputs under their paired names, macro outputs, input ports; ``flow/eco.tcl`` writes ``eco_proof_gold.v`` and ``eco_proof_gate.v`` under the ECO build), and Yosys proves each pair of outputs by SAT over its whole cone (``equiv_make``, ``equiv_simple`` without ``-short``, ``equiv_status``; ``flow/eco_proof.tcl``). An endpoint that is not proved has reused a net that agrees with the ECO netlist on every random word but differs in some rare condition. For each such endpoint, Yosys's ``sat`` on the miter of the two modules gives one input assignment under which the two differ. These counterexamples go into the words, 63 to a word, with random bits for the other sources, so both netlists are simulated again, and the rejected endpoints are patched again from nets that agree on the new words too. The proof then runs again, for up to ``ECO_REFINE_ROUNDS`` rounds (4). On final-7 the first round took the 122 rejected endpoints to 2 and the second to none. Only an endpoint that is still rejected after the last round gets a copy of its whole cone from the ECO netlist, down to registers, macros and ports only, which is right by construction, and the proof runs again; the stage stops if anything is still unproved, if Yosys stops, or if the count of proved points does not match the endpoints. ``make eco-proof-cases`` (in CI) shows the proof naming the one wrong output of a small bad case in ``tests/cases/eco_proof/``, one that random words at even odds rarely expose, proving the good case, and stopping on a wrong count. The patched layout is then simulated once more and must meet every endpoint, or the stage stops. The session writes the patched, unplaced layout as ``eco_patched.odb`` and the base's cells and nets as lists.
* ``flow/eco_place.tcl`` places and repairs the patch. New cells start at the centre of their pins, which puts them beside each lane's next-state select and in its length unit, and are legalized with every unchanged cell locked, so only new and resized cells move. A cell whose master became its threshold-voltage twin counts as unchanged, since the twin has the same layout. Every changed cell is legalized with a site of padding on each side, so that none abuts a kept cell: the router picks the pin access of cells that abut in a row together, and a new neighbour could move a kept cell's access points away from where its kept clock wire ends (DRT-1231 at a clock gate's CLK pin in run repair-2). The masters of the registers are barred from every repair, so no register changes its cell and the tree's leaves keep their pins. The repair then sees the cells where they stand: the base extraction goes in first and each new or changed net is estimated from placement on its own after it (``est::estimate_parasitic_net``). That order matters: ``read_spef`` drops every estimate made before it, so runs eco-4 and eco-5, which estimated first, timed the patch's nets with no wire at all (eco-5 read +10.8 ps of setup before its repair where eco-4's routed patch missed by 908 ps). With the estimate the legalized patch of eco-6 read -427 ps of setup before repair. Slew and capacitance are repaired to the limits, setup to ``ECO_SETUP_MARGIN_PS`` (20 ps, since a routed net is longer than its estimate), and the cells are legalized and estimated again and repaired a second time, with hold at ``ECO_HOLD_MARGIN_PS``, so that the last repair sees the cells where they are routed (in eco-5 the legalization after the repair had moved the new cells by up to 16 um). A slew margin here cost buffers that the size goal does not leave (198 in eco-8, 510 in eco-13, against 90 without it in eco-15). The global router counts no routed wire as demand, so a global route of the changed nets alone gives them guides through regions that the detailed router finds full (eco-8). The session therefore keeps every net's guides, detaches every signal wire from its net and routes the whole block globally, so that the changed nets see the real demand. Setup and slew are then repaired on the global route's parasitics, with every net that is as in the base kept (dont-touch, and no pin swaps, clones or buffer removal, which would rewire its pins), then legalized and routed globally again, in up to three rounds until setup is met there (eco-15: -229.7, -39.8 and -14.5 ps). Every net that is as in the base then gets its base guides back, since rerouted on new guides the base's nets lost 38 ps of hold at FF (eco-11). Every clock net gets its detached wire back, as routed in the base, and the other wires are deleted. The session writes ``eco_placed.odb``.
* ``flow/eco_hold.tcl``, ``flow/eco_route.tcl``, ``flow/eco_splice.py`` and ``flow/eco_splice.tcl`` route the result (``eco_routed.odb``). The placement session leaves every net that the ECO does not change with its routed wire from the base (every clock net, and every signal net whose pins and cells are the base's) and every other net without a wire, on its guides. Given such a database, the detailed router rips up kept wires where it mends violations beside them, and a wire of type FIXED changes nothing: run eco-18 kept only the clock wires and found 109 of the 3,005 clock nets rewritten in its finished layout, and with the signal wires kept as well its route stopped on DRT-1231 at kept register pins whose wires it had ripped up, three times (each stop a route of about 25 minutes; the pins moved from place to place, as in repair-1). The router never routes a special net, though, and reads a special net's wires as fixed shapes. So the hold session turns every net that has a wire into a special net whose special wires are the exact rectangles and vias of that wire, with the wire's patches (the rectangles that the router adds for minimum area and line ends, DEF ``RECT``), and writes the block as DEF, with the guides of every other net beside it. The route session reads that DEF into a scratch database, gives the other nets their guides back and routes them; the held wires are obstacles that it cannot move. Read from the database instead of the DEF, such a block stopped the router with DRT-0300 when it wrote its access points back (seen on a small block). ``flow/eco_splice.py`` lists the routed nets' wires from the route session's DEF, and stops on anything in a routing statement that it does not handle (``tests/cases/eco_splice/`` holds a good case, whose steps it must give exactly, and a bad one that it must refuse; CI runs both). The splice session writes those wires into the placement session's database, whose held wires were never touched, and fails if a net is left without a wire or a held wire differs. When the route leaves violations, the held signal nets that the violations name, and every held signal net with a wire within ``ECO_RELEASE_RADIUS_UM`` (1 um) of a violation, are released and routed as well in a new attempt, at most ``ECO_HELD_ROUTE_ATTEMPTS`` (4) attempts; after that, or when nothing new is released, the route falls back to holding only the clock nets and routing every signal net again, as eco-18 did but with the clock wires held. A trial on the base's detailed route, with the wires of every fiftieth signal net removed (1,866 nets) and 94,463 held, came to 4 violations after 30 iterations (at 3 threads beside other runs, stopped there), which is the case that the release of named nets is for. Run eco-19 (runs/eco-19.rst) on a base that repeats release 1.1's held 112,594 wires (3,005 of them clock nets) and routed 2,137 nets: its first attempt stayed between 124 and 267 violations from the 10th to the 19th iteration, all against held wires (hence ``ECO_HELD_ROUTE_ITERATIONS`` = 10), the second, with 115 held signal nets released, left 2, and the third, with one more, left 1: a short between a held clock leaf net and a changed net among new cells near the core's west edge, which only a moved clock wire would mend. So the route fell back to holding only the clock nets; that attempt was stopped unfinished, and the remaining stages of eco-19 did not run in its session. Run eco-20 (runs/eco-20.rst) took eco-19's third attempt again with the release of nearby nets: it released 56 held signal nets within 1 um of that short, and the fourth attempt ended with no violation (112,422 held, 2,309 routed). The rest of the stage ran by hand with make's settings: the last repair, a second route of 49 nets with 114,698 held (no violation in its first attempt), finish and sign-off. Every one of the 3,005 clock nets kept the base's wires, and 109,419 of the 109,638 other nets with the base's pins kept theirs; 21 cells moved (0.017%). Sign-off failed on routing (171 markers), DRC (M4.S.2 at 7 places) and slew (39 pins at SS). Each routing and DRC marker lay beside a held net's patch, which the hold session had left out: the path iterator of a wire does not list its patches, and the base has 187,425 of them on 69,619 nets. The hold session now holds them too, read from the wire's encoding; on the base they equal every RECT of its DEF. The slew misses were on two nets that the last repair had changed and the second route had routed again among held wires (the last repair's rules above). Run eco-21 (runs/eco-21.rst) ran the whole stage with make on the same base with both fixes: the first route's first attempt left 133 violations, which named 88 held signal nets and had 2,862 more within 1 um; the second attempt, routing 5,087 nets, ended with none. The last repair resized 13 cells to their twins and added 7 buffers, and the second route ended after one release (114 nets) with none. All 3,005 clock nets and 107,024 of the 109,637 other nets with the base's pins kept the base's wires, 18 cells moved (0.015%), and every check of the signoff command passed on the ECO layout but ``record``, since the run was not recorded. ``make eco-wires`` compares every clock net's routing in the ECO's DEF with the base's and fails if one differs (``tests/cases/eco_wires_bad/`` holds the bad case that CI runs), and reports how many other nets with the base's pins kept their wires.
* ``flow/eco_fix.tcl`` is the last repair, on the extraction of the routed database at SS. The detailed route and the extraction read some changed nets longer than the global route did, and the size goal leaves almost no cells, so the stage works by cell size first and adds cells only where size cannot serve. Slew: a net over 90% of the limit (``ECO_FIX_SLEW_MARGIN_PCT``) but under the limit itself gets only the threshold-voltage twin of its driver, which has the same layout and keeps the net's wire (a larger cell or a buffer changes the net's pins, so the second route routes the net again among held wires). A net over the limit whose slow loads lie at least ``ECO_FIX_REPEATER_UM`` (50 um) from its driving cell, or whose slow loads' edge is more than twice as slow as the driver's, is bound by its wire: a stronger driver, or a buffer beside the driver, drives the same wire and leaves its RC as it was. Such a net gets repeaters (``ECO_FIX_REPEATER_CELL``, BUFx6f SLVT) on the straight line from the driving cell to the centre of its slow loads, one for each 50 um less one and at least one, evenly spaced and moved off any macro that the line crosses; the slow loads and every load nearer to them than to the driver go behind the chain. Any other net over the limit has its driver given a stronger cell of the same function and pins; a driver that two sizes up have not mended, or a register, which keeps its cell so that its clock pin and the tree's leaf stay, has its patch loads or its farther half of loads put behind one buffer (``ECO_FIX_BUFFER_CELL``). A net gets one buffer, since the session times a buffered net on its old extracted wire, and buffers and chains together are at most ``ECO_FIX_MAX_BUFFERS`` (16). Setup: the LVT cells of each path under ``ECO_FIX_SETUP_MARGIN_PS`` (10 ps) of setup are given their SLVT twins from the endpoint back until the path has the margin. On a path still short of it, a net whose load has an edge slower than ``ECO_FIX_SETUP_BUFFER_SLEW_PS`` (60 ps) and lies 50 um or more from its driving cell gets such a chain to that load, and then a cell that drives its wire with a slow edge gets a buffer beside it for the net's loads, slowest edge first. A chain or a buffer that does not raise the endpoint's slack comes out again, and the cells and connections that it replaced are restored as they were. Repeater chains are the ECO's only: the base flow's closure-fix stage, which runs this script on the base's closure database, keeps the other rules. The changed cells are legalized with padding and every other cell locked, the nets of changed cells get new guides from a global route, every other net keeps its guides, every net that no changed cell touches keeps its wire, and the route sessions above route the others into ``eco.odb``. The run records of the ECO (runs/eco-15 onwards in ``runs/runs.rst``) tell which case each rule came from.
* Check rounds (``eco/eco_flow.mk``, ``eco_checked.odb``): the second route routes the repaired nets anew among held wires, so up to ``ECO_CHECK_ROUNDS`` (2) rounds extract its result and run the last repair on it again (``eco_check_N_fixed``). A round that changes no cell's layout (threshold-voltage twins keep their wires) ends them; one that does routes the changed nets (``eco_check_N``), which the next round checks. The route of the last round goes to the hold stage unchecked, and the log says so.

The base flow's hold stage (``flow/hold_swap.tcl``, ``HOLD_SWAP_INPUT = eco_checked``) runs on the routed ECO database as it does on the base: it gives LVT cells on paths short of hold at FF their RVT twins, which changes no wire. The finish stage of the base flow then fills the result and writes its views (``FINISH_INPUT = hold_swap``). ``make eco-moves`` compares every instance's place and orientation in the ECO's DEF with the base's: it fails when more than 1% of the base's standard cells moved or any macro moved, and ``make eco-moves-bad`` shows it failing on the small bad case in ``tests/cases/eco_moves_bad/`` (10% moved and a macro moved), which CI runs. ``signoff/handloom_eco.toml`` keeps the ports, pins, pin order, outline and clock tree of the base under [frozen], and its goals bound the moved share (1%) and the added cells net of those removed (360, the specification's budget of about 120 gates a lane).

No flop is added: the smuggling flag is context bit 12, which the base already carries, so the flop budget of one per lane, the clock leaf it would need and the scan chain change are not used, and the scan chains and their shift simulation are those of the base.

Run eco-1 tried the stage on the routed database of final-3: the patch added 479 cells and removed 361, every endpoint then matched, and legalization moved 29 of 98,796 cells (0.03%). Repair there also added 2,332 hold buffers, mostly for hold that final-3 itself misses, which would break the size goal; on a base that meets hold the repair was small (eco-6 and later). The full route of eco-1 was stopped after its pin access. Run eco-2 ran the stage on final-4: 479 cells added and 367 removed, no cell moved, and 568 repair buffers (539 of them for hold) on top, which puts the net added cells at 680 against the goal of 360. It routed clean and moved no cell, and [frozen] passed, but the sign-off's equivalence check found 353 of 27,799 registers whose next state differs from the ECO netlist: the stage's simulation on 16 random words accepted substitutions and reused nets that are not equal everywhere. The patch was therefore wrong. The stage now proves its patch (above). Run eco-3 ran the proved stage on final-4 as far as the patch: the proof rejected 122 of the 297 endpoints that simulation had matched, all lane registers that sign-off's equivalence had named, copied them whole, and sign-off's equivalence then passed on the patched database (net +256 cells). Run eco-4 ran the whole stage on final-5 and signed the result off: equivalence, [frozen], LVS, DRC, routing and both goals passed (one cell moved, 0.0008%; net +260 cells against 360), but setup missed by 908 ps at SS and 988 pins were over the slew limit, all in the copied cones, because the repair timed the new nets by wire-load models. The stage now gives every net the placement estimate before its repair and reads the base extraction over it; the ECO layout was next made with that in eco-6. Run eco-6 ran the three sessions on final-7, which meets hold: the legalized patch read -427 ps before repair with the per-net estimate, +20.5 ps after two rounds; 1,523 cells added and 1,101 removed (net +422 against 360), 4 cells moved (0.003%), routed with no violation; equivalence, [frozen], LVS, DRC and routing passed, and setup (-296.1 ps at SS), slew (258 pins) and the size goal failed, all in the copied cones, whose routed nets carried 1.64 times their estimated wire capacitance. Run eco-7 scaled the estimate by 2.0 and stopped at placement: the repair added 764 buffers and still read -221 ps. Run eco-8 ran the stage with the refinement by counterexamples on final-7: the 122 rejected endpoints fell to 2 after one round and to none after two, so no cone was copied; 1,299 cells added and 1,018 removed (net +281, the size goal met), 5 cells moved (0.004%), routed with no violation. Setup (-326.7 ps at SS on 62 endpoints) and slew (266 pins) still fail. The worst path runs through new cells on both sides of lane 0's transition table, and one of its nets, with pins 32 um apart, was routed over about 125 um: the placement session's global route counts no routed wire as demand, so it routes the changed nets as if over an empty block, and the detailed router finds their paths full. Runs eco-9 to eco-12 placed the new cells round the macros and routed the whole block globally so that the changed nets saw the real demand. The base's nets then lost their routes and 33 ps of hold at FF (eco-11), and the slew repair after the placement round the macros put 510 buffers on 177 nets, which breaks the size goal. Run eco-13 gave the base guides back to the unchanged nets: -45.2 ps, hold met, but 721 cells net added. Run eco-15 placed the cells at the centre of their pins again, repaired slew at placement without a margin and on the global route in three rounds: 357 cells net added, routed clean, setup -0.6 ps at SS on one endpoint and 77 slew pins on 13 nets. Run eco-17 added the last repair on the routed database to eco-15 (35 cells resized, one buffer, one cell made SLVT) and routed again: 358 cells net added, 47 cells moved (0.037%), setup +11.0 ps at SS, hold +5.1 ps at FF, no pin over the slew limit, and every sign-off check of the ECO revision passes; ``runs/eco-8.rst`` has the figures.
