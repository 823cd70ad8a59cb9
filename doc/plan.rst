======================
handloom specification
======================

handloom is one HTTP/1.x parsing engine of a DPI SmartNIC, and the chip carries twelve of them. It takes reassembled TCP payload as 256-bit AXI4-Stream beats tagged with a flow ID, runs the bytes of every flow through a table-driven DFA, and sends tokens (method, target, field IDs, message boundaries, errors) to the classifier on a 128-bit AXI4-Stream. The block is flat, in ASAP7, with four lanes, about 50,000 placed cells and ten SRAM macros. It is built with our own Yosys and OpenROAD scripts.

Ports, registers, ring frames and token words are specified in the handloom interface. The limits quoted here are the specification's, and sign-off checks them.

Function and data flow
======================

Data moves west to east. Ingress beats enter on the west edge and the dispatcher keeps them in a shared beat pool. Each lane is a barrel of eight flow slots and takes one byte per cycle, so every slot advances one byte every eight cycles. The lane walks the DFA out of its own state table and transition table, and its length unit turns the table's action codes into context updates and tokens. The event unit merges the tokens of all lanes onto the egress port on the east edge. A flow's 128-bit context lives in one of two context banks while the flow has no slot, and the context manager moves it in and out of the slots. The register ring enters at the southwest corner, and the loader copies the table image from it into every lane.

.. table:: Units

   ================= ================ =====================================================================
   Unit              Module           Job
   ================= ================ =====================================================================
   Dispatcher        ``hl_dispatch``  Accepts beats, keeps the pool, binds flows to slots, offers bytes
   Lane (x4)         ``hl_lane``      Eight-slot barrel running the DFA, per-slot context staging
   Length unit (x4)  ``hl_length``    Action ops, Content-Length and chunk-size decoding, tokens
   Context manager   ``hl_context``   Two context banks, prefetch, write-back queues, clear walk
   Event unit        ``hl_event``     Token FIFO per lane, order queue, egress
   Loader            ``hl_loader``    Core registers, table writes and reads, core side of the CDC
   Ring node         ``hl_ring``      ``ring_clk`` domain, frame handling, ring side of the CDC
   ================= ================ =====================================================================

SRAMs, clock gates and synchronizers stand behind the wrappers ``hl_sram_256x32``, ``hl_sram_256x128``, ``hl_clock_gate``, ``hl_sync`` and ``hl_reset_sync``.

Main sizes
----------

.. table:: Sizes

   ======================== ========= ==========================================================
   Quantity                 Value     Reason
   ======================== ========= ==========================================================
   ``LANES``                4         Legal range 3 to 5. Four give the 4 bytes per cycle target
   Slots per lane           8         Set by the lane loop below
   Slots                    32        ``LANES`` x 8
   Flows                    512       9-bit flow ID
   Pool entries             32        One ready beat behind every slot's active beat
   Staging registers        32        One per slot
   Event FIFO depth         12        Credit loop of a lane, see Event unit
   Order queue depth        48        ``LANES`` x 12
   SRAM macros              10        2 x ``LANES`` + 2 context banks
   ======================== ========= ==========================================================

The peak rate is one byte per lane per cycle, 4.0 bytes per cycle. At 1.06 GHz that is 4.24 GB/s or 33.9 Gb/s, and twelve engines carry 407 Gb/s of inspected traffic. The sustained target equals the peak, so the figure is taken only over a steady-state window with a stated ingress interleaving (see Throughput).

Dispatcher
==========

Ingress beats pass a two-entry input FIFO at the port and are then written into the pool, one beat per cycle. A beat with ``ingress_tkeep[0]`` low carries no bytes and is dropped at the input. ``ingress_tlast`` needs no action, because slots give up flows at beat boundaries.

Every slot has a current residency, a next residency, an active beat register and a leaving flag. A residency holds a flow ID and the list of that flow's beats in the pool. Placement works on the beat at the head of the input FIFO:

* If its flow is the current or next flow of a slot, the beat is appended to that list.
* If its flow is leaving a slot, the beat waits until the leaving ends. This includes a flow that the transfer port swaps out in the same cycle (P2).
* Otherwise the flow is bound as the next flow of a slot whose next residency is free and whose last swap has reached stage 6 (P1), and a prefetch of its context is sent to the context manager. The choice is round-robin over such slots and prefers slots that have no current flow.
* Otherwise the beat waits.

Binding happens at arrival, not at a segment start, so a segment may be any number of beats long and beats of many flows may interleave beat by beat. A beat with ``ingress_tuser`` set starts a new connection, and its first byte is parsed from the initial context.

One transfer per cycle moves a beat from the pool into an active register. A slot whose active beat is used up takes the head of its current list. If that list is empty, its next flow has a beat, its staging register is ready and its lane has write-back room (queued entries plus leaving slots below the depth of 2, P5), the slot swaps: the next residency becomes current, the old current flow becomes leaving, and the lane is told to swap the slot at its stage 6. The leaving flag clears once the lane has put the old context into the write-back queue.

The dispatcher offers each lane one byte per cycle for the slot that reaches stage 0 next. An offer is valid only when the active beat has bytes left, the engine runs, no flush or clear is in progress, and no swap is pending for that slot. The lane answers with the number of bytes consumed, and the pointer advances before the slot's next turn. Rules P1, P2 and P5 come from model checking and are given in section Rules from the models.

Throughput
----------

The target of 4 bytes per cycle is stated for shuffled rounds of 32 or more active flows: every round, each active flow sends one beat, in random order within the round. The bench run ``test=workload`` uses 64 flows with full 32-byte beats. Its figure is the number of bytes parsed divided by the cycles of a window that opens when every slot has held a flow (``all_slots_used``) and closes when the last offered beat is accepted. The window must be at least 10,000 cycles long. Any lost turn in the window shows, because the target is the peak.

A cycle model of the dispatcher gave these estimates. The model is a quick Python study that is not part of the repository.

.. table:: Dispatcher schemes in a cycle model (bytes per cycle, four lanes)

   ============================================== ========================= ===============
   Scheme                                         Independent random flows  Shuffled rounds
   ============================================== ========================= ===============
   Two beat buffers per slot (the earlier plan)   2.56                      3.96
   Shared pool of 64 beats, binding at arrival    3.75                      4.0
   ============================================== ========================= ===============

The settled design holds 64 beats in all (32 pool entries and the 32 active beat registers). We do not claim the target for independent random flow choice, where the estimate is about 3.75.

Lane pipeline
=============

Slot ``k`` of every lane is at stage 0 in the cycles where the common 3-bit ``phase`` equals ``k``. The slot's record (valid, flow, context) travels through eight stage registers and returns to stage 0 eight cycles later.

.. list-table:: Lane stages
   :header-rows: 1

   * - Stage
     - Work
     - Fixed cost in the stage
   * - 0
     - Turn decision, state-table address and chip enable
     - SRAM setup 50 ps
   * - 1
     - State-table read data (base, default, actions) registered
     - Clock to output 240 ps
   * - 2
     - ``index = base + byte`` (11 bits), transition-table address ``index[10:3]``
     - SRAM setup 50 ps
   * - 3
     - Transition-table read, 8:1 select of 16-bit entries by ``index[2:0]``
     - Clock to output 240 ps
   * - 4
     - ``next = (check == state) ? next : default``, ERROR stays ERROR
     -
   * - 5
     - Length unit, context update, token push, unused credit returned
     -
   * - 6
     - Swap point
     -
   * - 7
     - Transport back to stage 0
     -

A byte's next state must reach the state-table address at most eight cycles after that byte's state-table read. With a 943 ps period and 28 ps of setup uncertainty, each stage has 915 ps. The SRAM views are typical only, so we derate their clock-to-output of 218 ps by 10% to 240 ps, and every figure that rests on them is an estimate.

.. table:: Loop budget per stage

   ===== ========================================= ================================
   Stage Path                                      Left for logic and wire (ps)
   ===== ========================================= ================================
   0     Slot state to state-table address pins    915 - 50 = 865
   1     State-table read data to flops            915 - 240 = 675
   2     Base plus byte to transition-table pins   915 - 50 = 865
   3     Read data, 8:1 select of 16 bits, flops   915 - 240 = 675
   4     8-bit compare and default mux             915
   5-7   Spare (transport, ECO force term)         3 x 915 = 2,745
   ===== ========================================= ================================

The loop work fits in stages 0 to 4, which leaves three stages for the two crossings of the macro channels and for the stricter framing rule's force term, which enters stage 4 beside the transition macros (``stage4_next_state``). Only the selected 16 bits leave the transition macro's pin area.

Turns
-----

In stage 0 the lane decides the slot's turn from the offer:

.. list-table:: Turn kinds
   :header-rows: 1

   * - Turn
     - Condition
     - Bytes used
     - SRAM read
   * - Skip
     - Offer valid, ``body`` set and ``length`` not zero
     - The smaller of ``length`` and the bytes left in the beat
     - No
   * - Parse
     - Offer valid, no skip, a token credit free
     - 1
     - Yes
   * - Idle
     - No offer, or no credit
     - 0
     - No

A skip subtracts the bytes from ``length`` and clears ``body`` when it reaches zero. Both skip and parse add the bytes to ``offset``. If the offer marks byte 0 of a beat with ``ingress_tuser`` set, the context is replaced by the initial context before use. The barrel never stops with reads in flight, since the kit's SRAM model drives X on a read without chip enable. An idle turn simply changes nothing.

Event unit
==========

Each lane pushes at most one token per cycle into its own FIFO of 12 entries. A parse turn takes one credit in stage 0 and gives it back in stage 5 if the byte made no token. Otherwise the credit returns when the token leaves on egress. From stage 0 to the push in stage 5 is five cycles, and the registered egress stage and the credit return add at least two more, so a lane needs about eight credits to parse a byte in every cycle against a ready egress. Twelve leave margin for the registered output stage.

The order queue gets one record, the mask of lanes that pushed, in every cycle in which any lane pushed. Every record holds at least one token and the FIFOs hold at most 48, so 48 records never overflow. An egress beat carries one record, and its word ``L`` is the head of lane ``L``'s FIFO if the mask has bit ``L``. The egress beat has one word per lane, so this format serves up to four lanes. A flow never has tokens in two lanes in the same cycle (model 2 checks this), so the word order inside a beat never reorders a flow's tokens.

Tables
======

The state table has 256 rows of 32 bits, one per DFA state. The transition table has 256 rows of 128 bits, each holding eight 16-bit {check, next} entries, 2,048 in all. The tables use base/check row displacement with one default transition per state.

.. table:: State-table row

   ======= ========= =====================================================
   Bits    Field     Use
   ======= ========= =====================================================
   31:21   base      Start of the state's row in the transition index space
   20:13   default   Next state when the check fails
   12:8    op        Action op, see below
   7:0     arg       Action argument
   ======= ========= =====================================================

.. table:: Transition-table row

   ============== =========== ==========================================
   Bits           Field       Use
   ============== =========== ==========================================
   16e+15:16e+8   check e     State that owns entry e (e = 0 to 7)
   16e+7:16e      next e      Next state for that state and byte
   ============== =========== ==========================================

For a byte ``b`` in state ``s``, ``index = (base[s] + b) mod 2048``, the entry is number ``index[2:0]`` of row ``index[10:3]``, and the next state is that entry's next if its check equals ``s``, else ``default[s]``. Four state codes are fixed because the length unit uses them: START (0), CHUNK_SIZE (1), CHUNK_DATA_END (2) and TRAILER (3). ERROR (255) is absorbing whatever the tables say. The reference model compiles the HTTP grammar into these tables.

Action ops and tokens
=====================

The op of the state in which a byte is parsed decides what the length unit does with it. The byte conditions are in hardware, so the table compiler only assigns ops to states.

.. table:: Action ops

   === ================== ============================================================================
   Op  Name               When a byte is parsed in a state with this op
   === ================== ============================================================================
   0   NOP                Nothing
   1   METHOD             SP gives METHOD(arg)
   2   TARGET             SP gives TARGET(0)
   3   VERSION            CR gives VERSION(arg)
   4   STATUS             SP gives STATUS(arg)
   5   FIELD              ':' gives FIELD(arg)
   6   HEADER_END         LF ends the header block (below)
   7   CONTENT_LENGTH     A digit sets accumulator to accumulator x 10 + digit. CR commits the value
   8   TRANSFER_CHUNKED   CR sets ``chunked``
   9   CHUNK_SIZE         A hex digit sets accumulator to accumulator x 16 + value. LF commits the chunk
   10  CHUNK_EXTENSION    LF commits the chunk
   11  MESSAGE_END        LF gives MESSAGE_END(0)
   === ================== ============================================================================

Ops 12 to 31 are reserved and do nothing. A byte makes at most one token.

A Content-Length commit sets ``cl_conflict`` if a different value was committed before in the same header block, then takes the new value into ``length`` (the last value wins in the base revision), sets ``cl_seen`` and clears the accumulator.

At the end of the header block the lane emits HEADERS_END with the framing as its argument. If ``chunked`` is set, the framing is 2 and the next state is CHUNK_SIZE. Otherwise, if ``cl_seen`` is set and ``length`` is not zero, the framing is 1, ``body`` is set with ``length`` as the bytes remaining, and the next state is START. Otherwise the framing is 0 and the next state is START. In every case ``cl_seen``, ``chunked``, ``cl_conflict`` and the accumulator are cleared, and ``length`` is kept only when ``body`` is set.

A chunk commit with a non-zero accumulator sets ``body`` with that size, emits CHUNK(0) and goes to CHUNK_DATA_END. A zero size emits CHUNK(1) and goes to TRAILER. The accumulator is cleared either way.

An accumulator overflow past 2^32 - 1 forces ERROR. Whenever the next state is ERROR and the old one is not, the lane emits ERROR with the old state as its argument, and this token replaces any other from the same byte. Token words and their kinds are given in the handloom interface, section Tokens and egress.

Flow context
============

A flow's context is 128 bits and is stored as one bank row.

.. table:: Context fields

   ========= ============= ====================================================================
   Bits      Field         Contents
   ========= ============= ====================================================================
   7:0       state         DFA state
   8         cl_seen       A Content-Length value was committed in this header block
   9         chunked       Transfer-Encoding chunked was seen in this header block
   10        cl_conflict   Two different Content-Length values in this header block
   11        body          Counted body bytes are being skipped
   12        smuggle       Reserved for the stricter framing rule, 0 in the base revision
   15:13     reserved      0
   26:16     offset        Bytes of the connection consumed so far, modulo 2,048
   47:27     reserved      0
   79:48     length        Accepted Content-Length in the headers, body bytes left in a body
   111:80    accumulator   Digit accumulator of the line being parsed
   127:112   reserved      0
   ========= ============= ====================================================================

The initial context is all zero, which is state START. The fields use 112 of the 128 bits. Because ``length`` and ``accumulator`` are 32 bits wide, the largest Content-Length is 4,294,967,295 and the largest chunk size is ``ffffffff``. One more digit on either overflows and gives ERROR. The stricter framing rule needs ``cl_seen``, ``chunked``, ``cl_conflict`` and ``smuggle``, so they are kept per flow in the base revision.

Flow context protocol
=====================

Flow ``f`` lives in bank ``f[0]`` at row ``f[8:1]``. A flow is resident in at most one slot at a time, counting the next residency and the leaving state. Its context is then in one place only: a staging register, a slot record or the write-back queue.

The context moves as follows:

1. Binding sends a prefetch (flow, lane, slot) to the context manager, which queues up to four.
2. The context manager serves the prefetch when the flow's bank port is free. If a write-back of the flow is still queued, the context is taken from the youngest such entry, that entry is cancelled (P3 below) and the bank is not read.
3. The fill reaches the slot's staging register two cycles after the bank read, and ``staging_ready`` tells the dispatcher.
4. At the slot's stage 6 after the swap decision, the lane sends the outgoing record to its write-back queue (depth 2) and loads the staged context into the slot.
5. The write-back is written into the bank when the port is free.

Each bank has one port and one arbiter, and the order is clear walk first, then write-back, then prefetch. The clear walk writes row ``r`` of both banks with the initial context in cycle ``r`` after reset release or flush, 256 cycles in all, and ``ingress_tready`` stays low until it ends.

Tokens leave in production order. The event unit keeps an order queue with one record for every cycle in which any lane pushed a token, and an egress beat carries exactly one record. A flow may therefore move to any lane at any beat boundary, and its tokens still leave in order. The earlier plan made a flow wait for a slot in its previous lane until its last token had left, and the order queue replaces that rule.

Murphi models
-------------

We checked the protocol with two Murphi models before the context manager's RTL was written. ``make model`` builds both with rumur, compiles them with ``gcc -O2 -mcx16`` and runs them on two threads, with deadlock detection on stuck states. Each model carries its rules as constants (for example ``BIND_AFTER_SWAP``). Setting one false brings its counterexample back, which is how each check was seen to fail.

Model 1 (``formal/context_messages.m``) covers the messages between the dispatcher, the slots, the context manager and the event unit, with no timing. Any message that arrives in a state that does not expect it is an error (a swap without a staged context, a fill into a full staging register, a beat for a flow that is not live in the slot, a full queue). It covers placement, binding, the swap, the write-back queues with forwarding, the clear walk after reset, one stop and flush with restart, the token FIFOs and the order queue.

Model 2 (``formal/context_pipeline.m``) covers the swap pipeline cycle by cycle with both banks. Each rule firing is one core cycle, and the inputs choose the arriving flow, the slot that gets the transfer port and the slot that a new flow binds to. It has the phase counter, the stage 0 turn, the stage 5 update, the stage 6 swap, the leaving flag, write-back room gating, the per-bank arbiters, forwarding from the youngest queued write-back and the two-cycle fill pipeline. The transfer port serves a slot whenever one can be served, and the arbiter serves lanes in fixed order.

Both models check the same properties. A flow is resident in at most one slot, and its context is live in at most one slot. Every context that is read or forwarded is the latest one written, using a small version number per flow in place of data. A flow's beats are parsed in arrival order. Model 1 also checks that a flow's tokens leave in production order across lane changes, and model 2 checks that no two lanes produce a token for one flow in the same cycle. Both check that from every state all offered beats can still be parsed (a liveness property), which covers deadlock.

.. table:: Model sizes and results (``make model``, two threads)

   ===================== ======================================================= ========== ======
   Model                 Size                                                    States     Time
   ===================== ======================================================= ========== ======
   context_messages      3 flows, 2 lanes of 1 slot, 2 banks of 2 rows, pool 2,  1,047,182  33 s
                         prefetch queue 1, write-back queue 2, FIFO 1, 5 beats,
                         one flush
   context_pipeline      3 flows, 2 lanes of 1 slot, 8 phases, 2 banks of 2      962,850    48 s
                         rows, pool 2, prefetch queue 2, write-back queue 2,
                         6 one-byte beats
   ===================== ======================================================= ========== ======

The models leave out:

* Bytes within a beat. Every beat is one byte (model 2) or is parsed in one step (model 1), so skip turns, ``body`` and the length unit are absent.
* ``ingress_tuser`` restarts, ERROR and the table contents.
* The other slots of each barrel. Both models keep one slot in each of two lanes. With two slots per lane, model 1 was stopped at five minutes and model 2 took 382 s.
* A fourth flow, so P5 is not reached.
* Token credits in model 2, which has no event unit. Model 1 has a FIFO of one entry per lane and lets the egress stall at will.
* Flush in model 2, and the 16-cycle ``lanes_idle`` timing in model 1, which allows a flush at any point after a stop.
* The register ring, the CDC and the resets other than the clear walk after the first reset.

Rules from the models
---------------------

The models found four cases that the rules above do not settle, and one more came from reasoning about the write-back room. The RTL must follow these rules:

.. list-table:: Protocol rules added by model checking
   :header-rows: 1

   * - Rule
     - Statement
     - Bench case
   * - P1
     - A slot's next residency is free for binding only after its pending swap has been done at stage 6
     - ``race_bind_during_swap`` in ``test=race``
   * - P2
     - When the transfer port swaps a flow out in the same cycle that placement would append a beat of that flow, the swap wins and the beat stays at the input FIFO head as a beat of a leaving flow
     - ``race_place_during_swap`` in ``test=race``
   * - P3
     - A prefetch that is forwarded from a queued write-back cancels that entry, so a flow never has more than one write-back queued
     - ``race_forward_twice`` in ``test=race``
   * - P4
     - Flush also empties the prefetch queue, the write-back queues and the fill pipeline
     - ``flush_with_queued_writeback`` in ``test=tables``
   * - P5
     - A lane's write-back room counts its slots that are leaving, not only its queued entries
     - ``writeback_burst`` in ``test=backpressure``

The cases behind them are:

* P1. Slot 0 decides to swap flow 2 in at phase 7, so its stage 6 comes seven cycles later. In the next cycle flow 1 is bound to the freed next residency. Its prefetch is served one cycle later, and its fill arrives two cycles after that, while flow 2's context is still waiting in the staging register. Model 2 reports "fill into a full staging register", and model 1 finds the same.
* P2. Flow 2 is current in slot 0 with an empty list, and its next beat waits at the input because the pool is full. In the cycle after slot 1 takes a beat out of the pool, the transfer port swaps flow 1 into slot 0 and placement appends flow 2's beat to slot 0's current list, which now belongs to flow 1. Model 2 reports "beat placed for a flow that left its slot in the same cycle". We first blocked the swap while a beat of the current flow waited at the input, and model 2 then deadlocked: that beat waited for a pool entry held by the next flow, and the next flow waited for the swap.
* P3. Flow 0 is written back in lane 1 behind a write-back of flow 1 for the other bank. It is bound in lane 0, its prefetch is forwarded from lane 1's queue, it parses a beat and is swapped out again. Lane 0's queue then holds a newer write-back of flow 0 while lane 1's older one is still queued, and the arbiter may write them in either order. Model 1 reports this as a failed invariant. Model 2 does not reach the case with the rule off, because at its size a write-back is written within a cycle or two of entering the queue, so P3 guards a case that only model 1's free timing shows. We keep it because it costs one valid bit and keeps forwarding simple to reason about.
* P4. A flow is written back while the engine is stopped. The flush starts the clear walk, the queued write-back waits behind it and is written after it, and the flow's next prefetch reads the context from before the table change. Model 1 first reports "second fill for one slot", where a prefetch queued before the flush fills a staging register that the flush has emptied, and with only the write-back queues left full it reports "prefetch returns a stale context". In the RTL the 16 idle cycles and the ring frame between a table write and the restart leave the queues empty in practice, but no rule guarantees it, and emptying them costs a few valid bits.
* P5. Swaps are decided up to seven cycles before their stage 6, and one lane can have several leaving slots at once. With fixed lane priority at a bank, one lane's entry can wait while more of its leaving slots arrive, so room that counts only queued entries can overflow. The models are too small to reach this case (it needs more flows than they have), so P5 rests on this reasoning.

Control, restart and reset
==========================

The engine runs only while ``run_enable`` (CONTROL bit 0) is set, and it resets to stopped. While stopped, ``ingress_tready`` is low and no byte is offered, the bytes in flight finish within eight cycles, and buffered beats stay. ``lanes_idle`` is set after 16 stopped cycles. Table writes and reads are accepted only while stopped with ``lanes_idle`` set, and are refused otherwise. During the clear walk every ring access to the core is answered BUSY.

Any accepted table write sets ``tables_dirty``. A CONTROL write that sets ``run_enable`` while ``tables_dirty`` is set raises ``flush`` for one cycle and clears ``tables_dirty``. Flush discards every buffered beat and residency, every slot record and staging register, and the context manager's queues (P4), and it starts the clear walk. The event FIFOs keep the tokens already made. Without ``tables_dirty``, setting ``run_enable`` resumes where the engine stopped. Flows saved under the old tables therefore never continue under new ones.

Each reset can be applied alone.

.. table:: What each reset does

   ================ ==================================================================== ==============================================
   Reset            Cleared                                                              Kept
   ================ ==================================================================== ==============================================
   ``rst_n``        ``run_enable``, pool, residencies, lanes, event FIFOs, order queue,  Table SRAMs, ring node, ring frames in flight,
                    ``tables_dirty``, REFUSED, statistics and snapshots, CDC request and  CDC response payload
                    acknowledge. Clear walk of every context after release
   ``ring_rst_n``   Ring node registers, ``ring_out_*``, a frame in progress, the ring    Everything in the core domain, including a
                    side of the CDC                                                       core access already under way
   ================ ==================================================================== ==============================================

While a domain is in reset or clearing, its ports accept nothing: ``ingress_tready`` and ``egress_tvalid`` are low, and ring accesses to core registers are answered BUSY. The ring node keeps forwarding frames for other engines during a core reset.

Minimum reset lengths
---------------------

``rst_n`` must be low for at least 4 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles. The clear walk then takes 256 ``clk`` cycles after ``rst_n`` is released.

Each reset synchronizer asserts its reset as soon as the pin falls and releases it on the second clock edge after the pin rises. With the pin low for 4 cycles, every register of the domain sees at least 5 edges with its synchronous reset asserted. A gated register needs two of them, one for its clock gate to latch an enable that includes the reset and one for the register itself, so the rest is margin. The lanes, the pool and the FIFOs clear on the first such edge because their valid bits carry the reset, and SRAM chip enables are low throughout.

The CDC handshake is covered as follows. During a core reset the ring side sees ``core_in_reset`` because its synchronizer also asserts at once and holds for two ring edges after release. It then reports BUSY, drops its request and waits for the acknowledge to fall. A request that reaches the core after release meets the clear walk, whose 256 cycles (241 ns, about 48 ring cycles) outlast the ring side's reaction by far, so it is answered BUSY and nothing is performed. During a ring reset the request stays low for at least 4 ring cycles (20 ns). The core needs three ``clk`` cycles to see the request fall and drop its acknowledge, so the acknowledge is low before the ring side leaves reset. The response payload in the core is not reset, so a ring side that saw the acknowledge before a core reset still reads a valid response.

Clocking and modes
==================

.. table:: Clocks

   ============ ============ ============================================================
   Clock        Period       Notes
   ============ ============ ============================================================
   ``clk``      943 ps       1.06 GHz at SS, 0.63 V, 100 C. Hold also at FF
   ``ring_clk`` 5 ns         Asynchronous to ``clk``
   Shift        10 ns        Both clocks in mode ``shift``, ``scan_en`` at 1
   ============ ============ ============================================================

Uncertainty is 28 ps for setup and 8 ps for hold. The two domains meet only at the CDC handshake and the reset synchronizers. Request, acknowledge and ``core_in_reset`` pass two-flop synchronizers, and the payloads are held stable for the whole handshake, so every crossing path is bounded by a maximum delay of one core period (943 ps) and has no hold check. Every functional register uses a synchronous reset from its domain's synchronizer, because ASAP7 scan flops have no asynchronous reset. Every clock gate ORs its domain's reset into its enable, except the gate of the CDC response payload.

The clock enters at the southwest corner from the chip spine. The tree must meet an insertion delay of at most 350 ps and a skew of at most 80 ps at every corner, measured by our own script on the final layout. We build the tool's tree first with the clock wires' RC set to the layers that carry them, strong root buffers and the SRAM clock pins on the register tree, and balance the gated leaves after it. A hand trunk from the corner is added only if insertion exceeds 350 ps.

Floorplan
=========

The outline is a 3:2 rectangle, long side east-west, at 52% starting utilization, fixed at RTL freeze. The plan's estimate is 13,000 um2 of cells and 9,830 um2 of macros (four 8.36 x 42 um state tables and six 16.72 x 84 um transition tables and context banks). At 52% that is 43,900 um2, or about 257 x 171 um. The floorplan script computes the outline from the synthesized area.

.. table:: Floorplan figures (filled in from the first synthesis and placement)

   ============================ ================ ==============
   Figure                       Estimate         Measured
   ============================ ================ ==============
   Cell area (um2)              13,000           see runs/
   Core outline (um)            257 x 171        see runs/
   Utilization                  52%              see runs/
   Dispatcher region density    65%              see runs/
   Pair channel width (um)      not estimated    see runs/
   ============================ ================ ==============

The transition tables and the context banks line the north edge in face-to-face pairs, so two lanes share one channel and each lane's logic sits at its own macro's pins. Each state table stands under its lane's transition table with its pins on the same face, oriented so that the state table's read data and the transition table's address are next to each other. The stack is 126 um tall, which leaves a band of about 45 um in the south. The dispatcher and its pool sit in the southwest by the ingress pins, because the 256-bit ingress bus is the widest in the block and only one byte per lane travels east. That region is planned at 65% density and extends under lanes 0 and 1. The event unit and its FIFOs sit against the east edge. Macros are flush with the core edge where they meet it and carry a halo for the grid and pin access, and the channel mouths get soft placement blockages. The pair channel width is checked first on the congestion map.

Each lane keeps placement whitespace beside its stage 4 next-state logic and its length unit for the stricter framing rule, which must land as about 120 gates and one flop per lane.

Pins are placed as follows: ingress on the west edge, egress on the east edge, and clocks, resets and the ring on the south edge by the southwest corner, with scan east of the ring.

Power grid
==========

Signals use M1 to M7. The grid uses the cell rails, intermediate straps to reach them and the macros' M4 pins, and a mesh on M8 and M9 fed from the top. The static IR drop must stay within 2% per rail. For the analysis every 256x128 macro draws 4 mW and every 256x32 macro 1.5 mW, 30 mW for the ten macros. The cell power comes from the activity of ``test=workload``.

The feed points stand for the chip's power bumps. They are points on our M9 straps at the crossings nearest a 40 um grid, and feeding every strap end instead would hide the drop. Their coordinates come from the floorplan script and are listed in the handloom integration notes, section Power.

Scan and Vt
===========

Every flop is a scan flop, and every register bank with a common enable sits behind an ICG whose SE pin is driven by ``scan_en``. Flops are swapped to scan flops by script after synthesis and stitched into 32 chains after global placement. A chain stays within one clock domain and holds at most about 1,000 flops. The scan ports are in the RTL with ``scan_out`` tied low until the chains are stitched.

LVT is the base flavor. SLVT may be used for at most 32% of cells, and our own script counts it.

Verification
============

The Python reference model in ``model/`` compiles the grammar into the table image and turns each flow's bytes into the expected tokens, and ``tests/gen_cases.py`` writes the test vectors into ``tests/cases/``. The self-checking testbench loads the tables over the ring, drives the ingress, and compares the tokens of each flow in order, leaving the order between flows free. Its runs are:

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - What it must show
   * - ``test=workload``
     - 64 flows in shuffled rounds, the throughput figure of section Throughput, and the activity for power
   * - ``test=core_reset``
     - A core reset in mid-traffic, then a beat and a ring access in the first cycle after it ends
   * - ``test=ring_reset``
     - A ring reset in mid-frame while traffic runs, then a ring access in the first cycle after it ends
   * - ``test=reset_min``
     - Both resets at their minimum lengths, alone and together, from a random state and in every cycle of a CDC transfer
   * - ``test=backpressure``
     - Egress stalls with flows moving between slots and lanes, a token on every byte, and ``writeback_burst``
   * - ``test=tables``
     - Loading, a write refused while running, a second image with restart and flush, and ``flush_with_queued_writeback``
   * - ``test=flows512``
     - Every flow ID, and ID reuse with ``ingress_tuser`` in a body and after an error
   * - ``test=body``
     - Bodies that span beats, the largest Content-Length and chunk size, and the overflow to ERROR
   * - ``test=malformed``
     - Bad requests, each followed by a restart with a good one
   * - ``test=framing``
     - Content-Length with chunked, and two equal or different Content-Length values
   * - ``test=race``
     - More flows than slots with one-beat segments, and the cases ``race_bind_during_swap``, ``race_place_during_swap`` and ``race_forward_twice``
   * - ``test=ring_frames``
     - Frames for other engines, cut frames, bad counts and addresses, and words sent during a response
