======================
handloom specification
======================

handloom is one HTTP/1.x parsing engine of a DPI SmartNIC, and the chip carries twelve of them. It takes reassembled TCP payload as 256-bit AXI4-Stream beats tagged with a flow ID, runs the bytes of every flow through a table-driven DFA, and sends tokens (method, target, field IDs, message boundaries, errors) to the classifier on a 128-bit AXI4-Stream. The block is flat, in ASAP7, with three lanes and eight SRAM macros. It is built with our own Yosys and OpenROAD scripts.

Ports, registers, ring frames and token words are specified in the handloom interface. The limits quoted here are the specification's, and sign-off checks them.

Function and data flow
======================

Data moves west to east. Ingress beats enter on the west edge and the dispatcher keeps them in a shared beat pool. Each lane is a barrel of eight flow slots and takes one byte per cycle, so every slot advances one byte every eight cycles. The lane walks the DFA out of its own state table and transition table, and its length unit turns the table's action codes into context updates and tokens. The event unit merges the tokens of all lanes onto the egress port on the east edge. A flow's 128-bit context lives in one of two context banks while the flow has no slot, and the context manager moves it in and out of the slots. The register ring enters at the southwest corner, and the loader copies the table image from it into every lane.

.. table:: Units

   ================= ================ =====================================================================
   Unit              Module           Job
   ================= ================ =====================================================================
   Dispatcher        ``hl_dispatch``  Accepts beats, keeps the pool, binds flows to slots, offers bytes
   Lane (x3)         ``hl_lane``      Eight-slot barrel running the DFA, per-slot context staging
   Length unit (x3)  ``hl_length``    Action ops, Content-Length and chunk-size decoding, tokens
   Context manager   ``hl_context``   Two context banks, prefetch, write-back queues, clear walk
   Event unit        ``hl_event``     Token FIFO per lane, order queue, egress
   Loader            ``hl_loader``    Core registers, table writes and reads, core side of the CDC
   Ring node         ``hl_ring``      ``ring_clk`` domain, frame handling, ring side of the CDC
   ================= ================ =====================================================================

SRAMs, clock gates and synchronizers stand behind the wrappers ``hl_sram_256x32``, ``hl_sram_256x128``, ``hl_clock_gate``, ``hl_sync`` and ``hl_reset_sync``.

Main sizes
----------

The lane count was set from the first synthesis (run synth-1). The same RTL gave 90,003 cells at four lanes and 71,804 at three, and the first placement at four lanes held 99,063 cells (run place-1). The rule is to take the count within 3 to 5 that comes nearest 50,000 placed cells, and that is three, so ``LANES`` is 3.

.. table:: Sizes

   ======================== ========= ==========================================================
   Quantity                 Value     Reason
   ======================== ========= ==========================================================
   ``LANES``                3         Legal range 3 to 5, nearest to 50,000 placed cells
   Slots per lane           8         Set by the lane loop below
   Slots                    24        ``LANES`` x 8
   Flows                    512       9-bit flow ID
   Residency entries        48        Current and next residency of every slot
   Pool entries             40        One per slot and 16 more, shared by all slots (see Residency)
   Active beat registers    24        One per slot, so 64 beats are held in all
   Staging registers        24        One per slot
   Prefetch queue           4         Registered head and three entries behind it
   Write-back queue         2         Per lane
   Event FIFO depth         12        Credit loop of a lane, see Event unit
   Order queue depth        36        ``LANES`` x 12
   SRAM macros              8         2 x ``LANES`` + 2 context banks
   ======================== ========= ==========================================================

The peak rate is one byte per lane per cycle, and the header-rate target follows ``LANES``: N lanes give a target of N bytes per cycle, 3.0 with three lanes. At 1.06 GHz that is 3.18 GB/s or 25.4 Gb/s, and twelve engines carry about 305 Gb/s of inspected traffic. The sustained target equals the peak, so the figure is taken only over a steady-state window with a stated ingress interleaving (see Throughput).

The sign-off goal on this figure is 3.0 bytes per cycle.

Dispatcher
==========

Ingress beats pass a two-entry skid FIFO. ``ingress_tready`` is registered, and it is high only when the FIFO has room for the next cycle, ``run_enable`` is set and neither a flush nor the clear walk is under way. A beat with ``ingress_tkeep[0]`` low carries no bytes and is not written into the FIFO. ``ingress_tlast`` needs no action, because slots give up flows at beat boundaries.

Every slot has two residency entries, one current and one next, and a bit that names the current one, so a swap flips one bit. An entry holds a flow ID, a valid and a leaving flag and a linked list of that flow's beats in the pool. Every slot also has an active beat register with a byte pointer, and this is the beat that the slot offers to its lane.

Placement
---------

Placement works on the beat at the head of the FIFO and alternates a compare cycle and a decision cycle, so it takes at most one beat every two cycles. In the compare cycle the head's flow ID is compared with all 48 residency entries and the match is registered. In the decision cycle:

* If the flow matches an entry that is not leaving, the beat is appended to that entry's list. The append is blocked when the entry's slot asks for a swap in that cycle that would swap the entry out (P2).
* If the flow matches a leaving entry, or its append was blocked, the beat waits.
* If the flow matches no entry, it is bound as the next flow of the slot that the bind search offers, and a prefetch of its context is sent to the context manager. The prefetch request is one register, so a bind also waits while the previous request has not been taken.
* If the pool is full or the bind search offers no slot, the beat waits.

A beat that is blocked costs at most a retry two cycles later. Because one placement takes two cycles, the lanes are the limit only while beats average 6 bytes or more (3 bytes per cycle at three lanes). Full beats leave a wide margin.

Binding happens at arrival, not at a segment start, so a segment may be any number of beats long and beats of many flows may interleave beat by beat. A beat with ``ingress_tuser`` set starts a new connection, and its first byte is parsed from the initial context.

The bind search is a three-stage pipeline of registers. The first stage sorts the slots into need classes. A slot can take a new flow only if it has no next residency, no swap pending and an empty staging register (P1). Among those slots, the ones whose current list is empty are ranked by the bytes left in their active beat (at most 2, 5, 10 or 18, then any), and slots that still have a current list come last. The second stage registers the neediest class. The third registers two candidates within it, the first slot above the last bound one and the first slot overall, and the bind picks between them (round-robin). The slot bound in the previous cycle is struck out in both later stages. Binds never come in consecutive cycles, so no other bind can be missing from the search.

Transfer and swap
-----------------

A slot asks for the transfer port when its active register is empty, no transfer for it is under way and no swap is pending. It asks for a swap when its next residency holds a beat, its staging register holds the next flow's context (``staging_ready``) and the engine runs, whether or not its current list still holds beats. Otherwise it asks for a load if its current list holds a beat. A swap is not asked for when the slot's index equals ``phase + 3``, because it could no longer reach stage 6 in this round.

One request is granted per cycle. The order depends on the phase only: slot index ``phase + 4`` comes first, and within one slot index the lowest lane wins. The order is kept as a registered 8 x 8 matrix.

A granted beat moves in three stages. The grant registers the slot and its list head, the pick stage registers the pool entry (one-hot) and frees it, and the beat is then read into the 263-bit transfer register (256 data bits, a 6-bit byte count and the restart flag), which loads the slot's active register. The popped list's new head is read from the entry's link one cycle later, to keep the link lookup off the transfer path. The slot stays busy until its load, so it cannot ask again in between.

A swap grant flips the slot's current bit, marks the old current flow as leaving and sets ``swap_pending``. The swap is sent to the lane in the cycle before the slot's stage 6, and only if the lane's write-back queue has room and no swap was sent to that lane in the two cycles before (P5). Otherwise it waits a round, and the slot's offers stay off meanwhile. The lane takes the swap at stage 6, sends the old context to its write-back queue and loads the staged one. The leaving entry is released at the slot's next stage 0, two cycles later, when the write-back is already queued. A new prefetch of that flow is therefore always sent after its write-back. If the leaving flow still has beats listed, its entry is parked at that point instead of released (see Residency).

Residency
---------

A flow keeps its slot only while no other flow is staged there. At the end of every beat a staged next flow takes the slot, even when the current flow has more beats listed, and a flow that leaves with beats listed is bound again to the slot that needs a flow most.

The reason is the steady state of shuffled rounds with a few more flows than slots. Take 32 flows at three lanes. A slot parses a full beat in 256 cycles, and at the peak a round of 32 beats lasts 32 x 256 / 24 = 341 cycles, so one flow keeps a slot busy for only three quarters of the time and every slot must take another flow for about one beat in four. If a flow stayed until its own list ran dry, nearly every flow would stay resident while there are no more flows than the 48 residency entries. A slot holding two flows would then get two beats a round and its queue would grow, while a slot holding one flow would run dry for 85 cycles a round with no free flow to bind. Because the staged flow takes over at every beat end, no slot keeps two busy flows, and a flow with beats queued goes to the slot that runs dry first.

A leaving flow with beats listed is parked at its release point: its entry stays valid and leaving, so it takes no append and no pop, and its beats at the FIFO head wait. One parked slot is picked per cycle and its entry is registered, and in the next cycle the flow's list moves to the next entry of the slot that the bind search offers, with a new prefetch. Only the list's head and tail pointers move, and the beats stay where they are in the pool. If the search offers no slot, the flow becomes the next flow of its own slot again and its context is fetched back there, after its write-back. A rebind takes the bind port and the prefetch request ahead of the FIFO head, and no two binds of either kind come in consecutive cycles.

The pool holds one beat per slot and 16 more: 40 entries at three lanes, 48 at four. At the end of a beat a slot needs a beat of its current flow or of its staged next flow, and with the policy above each slot holds about one queued beat; the spare entries take the beats that pile up where a round's flows arrive unevenly. A smaller pool fills with the queued beats of current flows, the FIFO head then waits for a free entry, and the beat that a slot about to run dry is waiting for stays behind it. Over the 30 runs of ``make own-rate``, trials with 8 spare entries missed the target in 13 runs and with 12 in 7, and 16 met it in all 30. Two entries a slot (24 spare at three lanes) lost no turn at all, for 16% more cells, against 11% for 16 spare entries.

Offers
------

The dispatcher registers each lane's offer one cycle ahead, for the slot that reaches stage 0 next (slot index ``phase + 1``). An offer is valid when the active beat has bytes left, or its beat is still in the transfer register and is offered from there, and when no swap is pending for that slot, the engine runs and no flush or clear walk is under way. It carries the byte, the bytes left in the beat and a restart flag on byte 0 of a beat that had ``ingress_tuser``. The lane answers one cycle later with the number of bytes consumed, and the pointer advances before the slot's next turn.

``all_slots_used`` is set once every slot has taken a swap since the last reset or flush. Rules P1, P2 and P5 come from model checking and are given in section Rules from the models.

Throughput
----------

The target of ``LANES`` bytes per cycle is stated for shuffled rounds of 32 or more active flows: every round, each active flow sends one beat, in random order within the round. The figure is the number of bytes parsed divided by the cycles of a window that opens when STATUS shows ``all_slots_used`` and closes when the last beat is accepted, both read from SNAPSHOT. The window must be at least 10,000 cycles long. A count of flows meets the target when the bytes parsed are at least ``LANES`` times the window's cycles, less the bytes of two cycles for the window's ends (6 bytes at three lanes). Because the target is the peak, any lost turn in the window shows.

The bench run ``test=workload`` sends full 32-byte beats of GET headers, each header but the last of a flow ending with ``Content-Length: 0``, first from 32 of its flows (two passes of 32 rounds, so that the window passes 10,000 cycles) and then, after a restart with a flush, from all 64 flows in 32 rounds. It reports both figures, and the sign-off figure is the lower one. ``make own-rate`` repeats the measurement at 32, 36, 40, 48 and 64 flows with three seeds each, at three lanes and at four.

.. table:: Header rate of the bench run ``test=workload`` (three lanes, seed 1, standard image of run bench-2)

   ===== ============================ ===============
   Flows Bytes parsed / window cycles Bytes per cycle
   ===== ============================ ===============
   32    63,642 / 21,214              3.0000
   64    64,341 / 21,447              3.0000
   ===== ============================ ===============

Every run of ``make own-rate`` meets the target. The table gives each run's window and the bytes by which it fell short of ``LANES`` times the window's cycles, against the allowance of 6 bytes at three lanes and 8 at four.

.. table:: Windows of ``make own-rate`` (cycles / bytes short, seeds 1 to 3)

   ===== ================================== ==================================
   Flows Three lanes                        Four lanes
   ===== ================================== ==================================
   32    21,214 / 0  21,209 / 2  21,214 / 3 15,785 / 0  15,785 / 0  15,785 / 0
   36    11,718 / 0  11,718 / 0  11,718 / 0 17,831 / 0  17,831 / 0  17,831 / 0
   40    13,022 / 0  13,017 / 0  13,022 / 0 19,883 / 3  19,878 / 0  19,883 / 0
   48    15,817 / 0  15,833 / 0  15,817 / 0 11,686 / 0  11,707 / 0  11,691 / 0
   64    21,453 / 0  21,453 / 0  21,453 / 0 15,822 / 0  15,827 / 0  15,822 / 0
   ===== ================================== ==================================

Before the RTL, a cycle model of the dispatcher gave the estimates below for four lanes. The model is a quick Python study that is not part of the repository. With three lanes the same model gave exactly 3.0 for shuffled rounds.

.. table:: Dispatcher schemes in a cycle model (bytes per cycle, four-lane estimates)

   ============================================== ========================= ===============
   Scheme                                         Independent random flows  Shuffled rounds
   ============================================== ========================= ===============
   Two beat buffers per slot (the earlier plan)   2.56                      3.96
   Shared pool of 64 beats, binding at arrival    3.75                      4.0
   ============================================== ========================= ===============

We do not claim the target for independent random flow choice, where the four-lane estimate is about 3.75 of 4.0 bytes per cycle.

Lane pipeline
=============

Slot ``k`` of every lane is at stage 0 in the cycles where the common 3-bit ``phase`` equals ``k``. The slot's record (valid, flow, context) travels through eight stage registers and returns to stage 0 eight cycles later. The turn taken at stage 0 travels beside it.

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
     - ``index = base + byte`` (11 bits), transition-table address ``index[10:3]``. Length unit: offset sum, low half of the remaining count and of the decimal multiply-add
     - SRAM setup 50 ps
   * - 3
     - Transition-table read, 8:1 select of 16-bit entries by ``index[2:0]``. Length unit: high halves and byte classes
     - Clock to output 240 ps
   * - 4
     - ``next = (check == state) ? next : default``, ERROR stays ERROR
     -
   * - 5
     - Length unit: op decode, new context, token and unused credit
     -
   * - 6
     - Swap point, token register, write-back register
     -
   * - 7
     - Transport back to stage 0, reserved context bits cleared
     -

A byte's next state must reach the state-table address at most eight cycles after that byte's state-table read. With a 943 ps period and 28 ps of setup uncertainty, each stage has 915 ps. The SRAM views are typical only, so we derate their clock-to-output of 218 ps by 10% to 240 ps, and every figure that rests on them is an estimate.

.. table:: Loop budget per stage

   ===== ============================================= ================================
   Stage Path                                          Left for logic and wire (ps)
   ===== ============================================= ================================
   0     Slot state to state-table address pins        915 - 50 = 865
   1     State-table read data to flops                915 - 240 = 675
   2     Base plus byte to transition-table pins       915 - 50 = 865
   3     Read data, 8:1 select of 16 bits, flops       915 - 240 = 675
   4     8-bit compare and default mux                 915
   5-7   Op decode and override, swap mux, transport   3 x 915 = 2,745
   ===== ============================================= ================================

The table work fits in stages 0 to 4. The length unit can override the next state at stage 5 (end of the header block, chunk commit, overflow), and stages 6 and 7 carry the record through the swap mux and back across the macro channel. The stricter framing rule's force term enters stage 4 beside the transition macros (``stage4_next_state``). Only the selected 16 bits leave the transition macro's pin area.

The length unit spreads its arithmetic over stages 2 to 4 in pieces of at most 18 bits. This is safe because a slot's context does not change between stages 1 and 5.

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
     - Offer valid, ``body`` set, ``length`` not zero, not a restart byte
     - The smaller of ``length`` and the bytes left in the beat
     - No
   * - Parse
     - Offer valid, no skip, a token credit free
     - 1
     - Yes
   * - Idle
     - No offer, or a parse turn without credit
     - 0
     - No

A skip needs no credit, subtracts the bytes from ``length`` and clears ``body`` when it reaches zero. Both skip and parse add the bytes to ``offset``. If a parse turn takes a restart byte, the context is replaced by the initial context before use. The state row and the transition entry are registered only on parse turns, because the kit's SRAM model drives X on a cycle without chip enable. An idle turn changes nothing.

Event unit
==========

Each lane presents at most one token per cycle, from a register that loads at the end of stage 5. The event unit registers it again on arrival and then writes it into the lane's own FIFO of 12 entries. A parse turn takes one credit in stage 0. If the byte made no token, the credit comes back one cycle after stage 5. Otherwise it comes back when the token leaves on egress, through a registered ``credit_return``. A token reaches ``egress_tvalid`` three cycles after the lane presents it. At full egress rate the loop from a credit being taken to its return is about 9 cycles, so about 9 of the 12 credits are in flight and three are spare.

The order queue gets one record, the mask of lanes that pushed, in every cycle in which any lane pushed. Every record holds at least one token and the FIFOs hold at most 36, so 36 records never overflow. An egress beat carries one record, and its word ``L`` is the head of lane ``L``'s FIFO if the mask has bit ``L`` and zero otherwise. With three lanes, word 3 is always zero and ``egress_tkeep[15:12]`` is always 0. The egress beat has four words, so this format serves at most four lanes. A flow never has tokens in two lanes in the same cycle (model 2 checks this), so the word order inside a beat never reorders a flow's tokens. The egress register reloads in the cycle it is emptied, so a steady ``egress_tready`` takes a beat every cycle.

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

The op of the state in which a byte is parsed decides what the length unit does with it. The byte conditions are in hardware, so the table compiler only assigns ops to states. No op acts on a byte parsed in ERROR.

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
   12  TRANSFER_OTHER     CR clears ``chunked``
   === ================== ============================================================================

Ops 13 to 31 are reserved and do nothing. A byte makes at most one token.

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
   9         chunked       The Transfer-Encoding list of this header block so far ends in chunked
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

The initial context is all zero, which is state START. The fields use 88 of the 128 bits. The offset is 11 bits because tokens carry only those bits. The lane clears the reserved bits at stage 7 on every lap, so the barrel keeps no flops for them. Because ``length`` and ``accumulator`` are 32 bits wide, the largest Content-Length is 4,294,967,295 and the largest chunk size is ``ffffffff``. One more digit on either overflows and gives ERROR. The stricter framing rule needs ``cl_seen``, ``chunked``, ``cl_conflict`` and ``smuggle``, so they are kept per flow in the base revision.

Flow context protocol
=====================

Flow ``f`` lives in bank ``f[0]`` at row ``f[8:1]``. A flow is resident in at most one slot at a time, counting the next residency and the leaving state. Its context is then in one place only: a staging register, a slot record or the write-back queue.

The context moves as follows:

1. Binding sends a prefetch (flow, lane, slot) to the context manager, which queues up to four.
2. The context manager serves the head of the queue when the flow's bank port is not taken by a write-back. If a write-back of the flow is still queued, the context is taken from that entry, the entry is cancelled (P3) and the bank is not read. If a write-back of the flow arrives in the same cycle, the prefetch waits one cycle and forwards from it. The head is refilled in the cycle after a serve, so at most one prefetch is served every other cycle.
3. The fill reaches the slot's staging register two cycles after the serve, and ``staging_ready`` tells the dispatcher.
4. At the slot's stage 6 after the swap is sent, the lane registers the outgoing record for its write-back queue (depth 2) and loads the staged context into the slot.
5. The write-back is written into the bank when the port is free. A newer write-back of the same flow retires an older queued one, and cancelled entries leave the queue without a bank access.

Each bank has one port and one arbiter, and the order is clear walk first, then write-back (round-robin over the lanes), then prefetch. The clear walk writes row ``r`` of both banks with the initial context in cycle ``r`` after reset release or flush, 256 cycles in all, and ``ingress_tready`` stays low until it ends.

Tokens leave in production order. The event unit keeps an order queue with one record for every cycle in which any lane pushed a token, and an egress beat carries one record. A flow may therefore move to any lane at any beat boundary, and its tokens still leave in order.

Murphi models
-------------

We checked the protocol with two Murphi models before the context manager's RTL was written. ``make model`` builds both with rumur, compiles them with ``gcc -O2 -mcx16`` and runs them on two threads, with deadlock detection on stuck states. Each model carries its rules as constants (for example ``BIND_AFTER_SWAP``). Setting one false brings its counterexample back, which is how each check was seen to fail.

Model 1 (``formal/context_messages.m``) covers the messages between the dispatcher, the slots, the context manager and the event unit, with no timing. Any message that arrives in a state that does not expect it is an error (a swap without a staged context, a fill into a full staging register, a beat for a flow that is not live in the slot, a full queue). It covers placement, binding, the swap, the write-back queues with forwarding, the clear walk after reset, one stop and flush with restart, the token FIFOs and the order queue.

Model 2 (``formal/context_pipeline.m``) covers the swap pipeline cycle by cycle with both banks. Each rule firing is one core cycle, and the inputs choose the arriving flow, the slot that gets the transfer port and the slot that a new flow binds to. It has the phase counter, the stage 0 turn, the stage 5 update, the stage 6 swap, the leaving flag, write-back room gating, the per-bank arbiters, forwarding from the youngest queued write-back and the two-cycle fill pipeline. The transfer port serves a slot whenever one can be served, and the arbiter serves lanes in fixed order.

Both models check the same properties. A flow is resident in at most one slot, and its context is live in at most one slot. Every context that is read or forwarded is the latest one written, using a small version number per flow in place of data. A flow's beats are parsed in arrival order. Model 1 also checks that a flow's tokens leave in production order across lane changes, and model 2 checks that no two lanes produce a token for one flow in the same cycle. Both check that from every state all offered beats can still be parsed (a liveness property), which covers deadlock.

.. table:: Model sizes and results (``make model``, two threads)

   ===================== ======================================================= ==========
   Model                 Size                                                    States
   ===================== ======================================================= ==========
   context_messages      3 flows, 2 lanes of 1 slot, 2 banks of 2 rows, pool 2,  1,047,182
                         prefetch queue 1, write-back queue 2, FIFO 1, 5 beats,
                         one flush
   context_pipeline      3 flows, 2 lanes of 1 slot, 8 phases, 2 banks of 2      962,850
                         rows, pool 2, prefetch queue 2, write-back queue 2,
                         6 one-byte beats
   ===================== ======================================================= ==========

Both runs reported no error and took under a minute each. No record of them is kept under ``runs/`` yet.

The models were written before the RTL and have not been changed since, so three rules are checked in a form that differs from the RTL. Model 2 blocks an append when the swap is granted, while the RTL blocks it already on the swap request (P2), which only makes placement wait more often. The models free a slot for binding after its swap (P1), and the RTL also waits for an empty staging register. The models count leaving slots in the write-back room, while the RTL spaces a lane's swaps three cycles apart and checks room at the moment the swap is sent (P5). The models also arbitrate lanes in fixed order, where the RTL uses round-robin.

The residency policy of section Residency is not in the models. They swap only when the current list is empty and release every leaving flow, so a swap with beats still listed, a parked flow and its rebind, with or without a move to another slot, are not model-checked. They rest on the dispatcher unit bench, which checks in every run that a flow is resident in one entry at most, that no beat is appended to a leaving entry, that every prefetch is of a flow that is neither in a slot record nor staged and goes to an empty staging register, and that every byte of every flow is offered once and in order, and on the top-level bench.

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

The models found four cases that the rules above do not settle, and one more came from reasoning about the write-back room. The RTL follows these rules:

.. list-table:: Protocol rules added by model checking
   :header-rows: 1

   * - Rule
     - Statement in the RTL
     - Where it is exercised
   * - P1
     - A slot's next residency is free for binding only after its pending swap has been sent and its staging register is empty
     - Both models, ``race_bind_during_swap`` in ``test=race``, dispatcher unit bench run ``race_bind``
   * - P2
     - A swap request blocks appends to the flow that it would swap out, so the beat stays at the FIFO head and waits as a beat of a leaving flow
     - Model 2, ``race_place_during_swap`` in ``test=race``, dispatcher unit bench run ``race_place``
   * - P3
     - A prefetch that is forwarded from a queued write-back cancels that entry, so a flow never has more than one write-back queued
     - Model 1, context unit bench (P3 case)
   * - P4
     - Flush also empties the prefetch queue, the write-back queues and the fill pipeline
     - Model 1, context unit bench (P4 case), outcome only in ``flush_with_queued_writeback`` of ``test=tables``
   * - P5
     - A swap is sent to a lane only if its write-back queue has room, and swaps in one lane are spaced at least 3 cycles apart
     - Dispatcher unit bench run ``writeback_burst``, and the reasoning below

The cases behind them are:

* P1. Slot 0 decides to swap flow 2 in at phase 7, so its stage 6 comes seven cycles later. In the next cycle flow 1 is bound to the freed next residency. Its prefetch is served one cycle later, and its fill arrives two cycles after that, while flow 2's context is still waiting in the staging register. Model 2 reports "fill into a full staging register", and model 1 finds the same.
* P2. Flow 2 is current in slot 0 with an empty list, and its next beat waits at the input because the pool is full. In the cycle after slot 1 takes a beat out of the pool, the transfer port swaps flow 1 into slot 0 and placement appends flow 2's beat to slot 0's current list, which now belongs to flow 1. Model 2 reports "beat placed for a flow that left its slot in the same cycle". We first blocked the swap while a beat of the current flow waited at the input, and model 2 then deadlocked: that beat waited for a pool entry held by the next flow, and the next flow waited for the swap.
* P3. Flow 0 is written back in lane 1 behind a write-back of flow 1 for the other bank. It is bound in lane 0, its prefetch is forwarded from lane 1's queue, it parses a beat and is swapped out again. Lane 0's queue then holds a newer write-back of flow 0 while lane 1's older one is still queued, and the arbiter may write them in either order. Model 1 reports this as a failed invariant. Model 2 does not reach the case with the rule off, because at its size a write-back is written within a cycle or two of entering the queue. We keep the rule because it costs one valid bit and keeps forwarding simple to reason about.
* P4. A flow is written back while the engine is stopped. The flush starts the clear walk, the queued write-back waits behind it and is written after it, and the flow's next prefetch reads the context from before the table change. Model 1 first reports "second fill for one slot", where a prefetch queued before the flush fills a staging register that the flush has emptied, and with only the write-back queues left full it reports "prefetch returns a stale context". In the RTL the 16 stopped cycles and the ring frames between a table write and the restart leave the queues empty in practice, but no rule guarantees it, and emptying them costs a few valid bits.
* P5. Swaps are decided up to seven cycles before their stage 6, and one lane can have several leaving slots at once, so room checked at the decision can overflow the queue. The RTL checks room when the swap is sent, one cycle before stage 6. A write-back reaches the queue one cycle after stage 6 and shows in the room one cycle later, so with swaps of one lane three cycles apart every check sees the write-back before it. A swap that finds no room waits a round. The models are too small to reach this case (it needs more flows than they have), so P5 rests on this reasoning and on the dispatcher unit bench.

Control, restart and reset
==========================

The engine runs only while ``run_enable`` (CONTROL bit 0) is set, and it resets to stopped. While stopped, ``ingress_tready`` is low and no byte is offered, the bytes in flight finish within eight cycles, and buffered beats stay. The loader registers the lanes' idle signal, and STATUS shows ``lanes_idle`` only after ``run_enable`` has been 0 for 16 cycles, because the lanes can look idle for a moment while running. Table writes and reads are accepted only while stopped with ``lanes_idle`` set, and are refused otherwise. During the clear walk every ring access to the core is answered BUSY.

Any accepted table write sets ``tables_dirty``. A CONTROL write that sets ``run_enable`` on a stopped engine while ``tables_dirty`` is set raises ``flush`` for one cycle and clears ``tables_dirty``. Flush discards the skid FIFO, every buffered beat and residency, the prefetch request, every slot record and staging register, and the context manager's queues and fill pipeline (P4), and it starts the clear walk. The event FIFOs keep the tokens already made. Without ``tables_dirty``, setting ``run_enable`` resumes where the engine stopped. Flows saved under the old tables therefore never continue under new ones.

Each reset can be applied alone.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n``
     - ``run_enable``, skid FIFO, pool, residencies, lanes and credits, context queues, event FIFOs, order queue, ``tables_dirty``, REFUSED, statistics and snapshots, CDC request synchronizer and acknowledge. Clear walk of every context after release
     - Table SRAMs, ring node, ring frames in flight, CDC response payload
   * - ``ring_rst_n``
     - Ring node registers, ``ring_out_*``, a frame in progress, the ring side of the CDC. The handshake guard is set
     - Everything in the core domain, the CDC request payload

While a domain is in reset, and the core also in the clear walk after its reset, its ports accept nothing: ``ingress_tready`` and ``egress_tvalid`` are low, and ring accesses to core registers are answered BUSY. In the clear walk after a flush ``ingress_tready`` is low and ring accesses get BUSY, while the tokens that the event unit kept go on leaving. The ring node keeps forwarding frames for other engines during a core reset.

Each reset pin passes two plain flops of its domain's clock, so a reset asserts and releases only at clock edges and no output changes between them. The synchronizer gives two resets. The port reset clears ``ingress_tready`` and ``egress_tvalid`` (or every ``ring_out_*`` register) at the third edge that sees the pin low, and the domain's reset clears every other register at the fourth. A port therefore takes its last transfer at the third edge, while the logic behind it still runs, and the domain is in reset from the fourth edge. Both resets are released at the third edge after the pin rises.

Minimum reset lengths
---------------------

``rst_n`` must be low for at least 4 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles. The clear walk then takes 256 ``clk`` cycles after the core's reset is released. Counting the ``clk`` edges after ``rst_n`` rises, the synchronizer releases the reset at edge 3 and the walk writes row ``r`` in the cycle after edge ``r`` + 3, so edge 259 is the last edge inside the walk. From edge 260 on the loader performs ring accesses, and ``ingress_tready`` can rise at that edge once ``run_enable`` is set.

With the pin low for 4 cycles, every register of the domain sees 4 edges with its synchronous reset asserted, from the fourth edge that sees the pin low. A gated register with a reset needs two of them, one for its clock gate to latch an enable that includes the reset and one for the register itself, so the rest is margin. The lanes, the pool and the FIFOs clear on the first such edge because their valid bits carry the reset, and SRAM chip enables are low from that edge on. The ring node takes words from the fourth ``ring_clk`` edge after ``ring_rst_n`` rises.

The CDC handshake is covered as follows. During a core reset the ring side sees ``core_in_reset``, a flop with an asynchronous clear that catches ``rst_n`` low, followed by two plain ``ring_clk`` flops, so a core reset shorter than a ring cycle is still seen and ring logic reads only a ``ring_clk`` register. ``core_in_reset`` rises at the second ``ring_clk`` edge after ``rst_n`` falls and falls at the third edge after it rises. A request that has not yet been acknowledged is then abandoned: the node answers BUSY, drops its request and sets its guard. A request that reaches the core after release meets the clear walk, whose 256 cycles (241 ns, about 48 ring cycles) outlast the ring side's reaction by far, so it is answered BUSY and nothing is performed.

The node raises its request at the first ``ring_clk`` edge after the one that takes a read's header (for a write, its last data word) at which its guard has run out and it sees the acknowledge of the previous access low. From the request on, the path has a fixed latency. The request passes two ``clk`` flops, and the loader decides at the third ``clk`` edge after the request rises. It performs word k (from 0) of an n-word frame at the (n + 1 + k)th edge after the decision, so a one-word CONTROL write takes effect at the second. A read decided at edge 259 after ``rst_n`` rises is therefore answered BUSY, and one decided at edge 260 is performed. ``test=core_reset`` and ``test=reset_min`` time a core reset so that a read is decided at one of these two edges, and keep the ``clk`` edge after the request at least 100 ps away from it.

After an abandoned handshake or a ring reset, the node raises no new request until the acknowledge has stayed low for 15 ring cycles with the core out of reset. The core may still answer the old request after its reset ends, and this late acknowledge must not be taken for the next request. When the request falls before its answer, the loader stops at once, because the ring node may soon load a new frame into the request payload. Without this, a ring reset in the middle of a table read could let the core pick up the next frame's payload and perform the read as a table write. The response payload in the core is not reset, so a ring side that saw the acknowledge before a core reset still reads a valid response.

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

``clk`` may run at any period from 943 ps to 8 ns and ``ring_clk`` at any period of 5 ns or more, and ``ring_clk`` may stop while no access to the engine is under way. Each clock must run while its reset is low. The bound on ``clk`` keeps the loader's view of a dropped request ahead of the next frame's payload after a ring reset: the loader sees the request fall within two ``clk`` edges, and the next header can be taken about 25 ns after it falls.

Uncertainty is 28 ps for setup and 8 ps for hold, with 5% derates on cells and nets and 10% on the SRAM macros. The two domains meet only at the CDC handshake and the reset synchronizers. Request, acknowledge and ``core_in_reset`` pass two-flop synchronizers, and the payloads are held stable for the whole handshake, so every crossing path is bounded by a maximum delay of one core period (943 ps) and has no hold check. Every functional register uses a synchronous reset from its domain's synchronizer, because ASAP7 scan flops have no asynchronous reset. The catch flop of ``core_in_reset`` is the only one with an asynchronous clear, and it stays out of the scan chains. Every clock gate in front of a register with a reset ORs its domain's reset into its enable. Payload registers (beat data, contexts, token data) have no reset, and their valid bits are reset instead. The CDC payloads in both directions have no reset term, so they hold their value through a reset of their own domain.

The clock enters at the southwest corner from the chip spine. The tree must meet an insertion delay of at most 350 ps and a skew of at most 80 ps at every corner, measured by our own script on the final layout. Most flops sit east and north of the entry, and the farthest ones are about 400 um of Manhattan path away, so the distribution is designed rather than left to the tree builder. It has four levels:

.. table:: Clock distribution of ``clk``

   ================== ======================================================================================
   Level              Structure
   ================== ======================================================================================
   Root               One ``BUFx16f`` at the port, fixed in place
   Trunk              ``BUFx16f`` buffers every 70 um of path from the port, on a rectilinear Steiner tree to
                      eight taps, routed on M4 to M7 with a rule of three times the minimum width and double
                      spacing where it uses M6 and M7
   Taps               The second-stage drivers are split by repeated halving along the longer side into eight
                      groups of equal count (376 in run route-7). Each tap sits at the centre of its group, and the builder makes
                      the tree under it from ``BUFx8`` to ``BUFx16f`` buffers with leaf clusters of 12
                      within 30 um
   Second stage       Clock gates cloned by location until each drives at most 16 fF, ``BUFx4f`` leaf buffers
                      over the ungated flops grouped the same way, and a ``BUFx6f`` at each SRAM clock pin,
                      all SLVT
   ================== ======================================================================================

Every trunk, tree and second-stage cell is SLVT, about 3,900 cells in all, far inside the 32% that the specification allows; the registers stay LVT. Every clock pin hangs from one second-stage driver, so their SLVT twins take the same delay off every clock path (about 10 ps at SS, run cts-7). The taps are balanced by the trunk. After the builder has made the trees, each tap is timed by its latest clock pin, and a tap that is early against the latest one gets trunk buffers in series ahead of its driver, as many as the measured delay of one such buffer (about 17 ps at SS) goes into its lead. The near taps of the beat pool get up to eight, the two far taps none. The taps are timed with the clock wires at M5's resistance, the layer that the router gives the trunk. After detailed routing the post-route stage times each tap again by its latest clock pin on the routed extraction, since the routing makes some taps later than estimated (the two over the beat pool by 19 and 23 ps in run closure-1), and takes pads off a padded tap that is later than the latest unpadded tap by more than half a pad, as long as no clock pin under it comes more than 70 ps ahead of that tap.

Insertion budget
----------------

The budget is taken along the path to the latest clock pin, which lies under the farthest tap (centre at 196, 108 um, 298 um of trunk path). The figures are late arrivals at SS with the 5% derate, on the tree stage's placement parasitics (clock wires at M5 resistance) of run cts-6.

.. table:: Insertion delay at SS, tree stage

   ============================================== ========= ===========
   Part                                           Delay     Arrival
   ============================================== ========= ===========
   Port and root buffer                           27.7 ps   27.7 ps
   Trunk, four buffers over 298 um                151.9 ps  179.6 ps
   Builder's tree under the tap, three levels     121.5 ps  301.1 ps
   Second-stage driver and its wire to the flop   46.7 ps   347.8 ps
   ============================================== ========= ===========

That leaves 2 ps to the limit at this stage. On the present RTL, with its larger beat pool and the SLVT second stage, the taps read 335.9 to 350.1 ps at the tree stage (run route-7). The old tree, built from one root at the port by the builder over the whole core, read 404 ps on the same placement, and 424.8 ps once routed (runs cts-5 and final-7). Routed, the same tree read 354.5 ps after detailed routing and 358.6 ps on the final layout of run final-8, 8.6 ps over the limit. The router put the trunk on M4 and M5 at the minimum width, where a stage of 70 um costs about 42 ps. On M6 and M7 at three times the width a stage would cost about half as much, but the global route with the trunk held there did not converge (run final-9), so that margin is not yet available. With the taps balanced at M5's resistance and capacitance, release 1.1 (run release-3) read the same 347.8 ps at the tree stage and 358.2 ps at SS on its final layout (357.2 ps in its ECO revision), so routing adds about 10 ps to this budget and the route of the trunk is where the missing 8 ps lie.

Skew comes from inside the taps, since the taps are balanced to within 10 ps of each other at the tree stage (340.2 to 354.5 ps once routed). At the tree stage the flops read 297 to 348 ps at SS. A second-stage driver that the builder hangs a level higher than the rest reads earlier still (274.6 ps routed in final-8, which set the skew at 80.4 ps), so a driver more than two pad steps early against its tap gets pads of its own. In release-3 that driver (277.4 ps against 337.6 ps at its tap at the tree stage) got two pads, and the routed skew at SS was 63.4 ps (294.8 to 358.2 ps).

Floorplan
=========

The outline is a 3:2 rectangle, long side east-west, at 52% starting utilization, fixed at RTL freeze. The floorplan script derives it from the synthesized area: standard cells, the growth of the scan swap and the macros, divided by 0.52. The row count is rounded so that the flipped SRAMs put their M4 pins on track, and the die adds eight rows (2.16 um) on every side of the core. The die is then held at 3:2 within one site, with the most rows whose die is no larger than that of the sized core, which is the locked outline of 44,723 um2. Since RTL freeze the outline stays as it was sized then (620 core rows, ``CORE_ROWS``), whatever the synthesized area. The dispatcher's residency policy and its pool of 40 entries, which came after freeze, raised the cell area with the scan growth from 14,219 to 15,638 um2 and the starting utilization in that outline from 52.59% to 55.93%, above the 52% of the sizing rule; placed, it is 58.18%, within the floorplan rule's 60% (run place-5).

The macro columns, orientations and channel widths of the current floorplan, with the figures that decided them, are given in the handloom floorplan notes.

The plan's four-lane estimate was 13,000 um2 of cells and 9,830 um2 of macros, 257 x 171 um at 52%. The macros are 8.36 x 42 um (state tables) and 16.72 x 84 um (transition tables and context banks), so three lanes carry 8,075.8 um2 of macros.

.. table:: Floorplan figures

   ============================ ================ ===================================
   Figure                       Estimate         Measured (run place-4)
   ============================ ================ ===================================
   Cell area (um2)              13,000           12,196.3 plus 2,025.5 of scan growth
   Macro area (um2)             9,830            8,075.8
   Core outline (um)            257 x 171        253.260 x 167.400
   Die outline (um)             not estimated    257.580 x 171.720 (3:2, 44,231 um2)
   Utilization                  52%              52.59% (the die held at 3:2)
   Pair channel width (um)      not estimated    34 (setting), no overflow in route-4
   ============================ ================ ===================================

The transition tables and the context banks line the north edge from west to east: bank 0 and bank 1 facing each other across a 20 um channel, then lane 0 and lane 1 facing each other across a 34 um channel, then lane 2, which faces west across a 24 um channel from the east edge. Bank 1 and lane 0 are 12 um apart. Each lane's logic sits at its own macro's pins. Each state table stands under its lane's transition table, 1.92 um below it, with its pins on the channel side, and every macro is flipped north to south so that the state table's read data and the transition table's address are next to each other. The stack is 127.9 um tall, which leaves a band of about 41.6 um in the south. Macros carry a 2 um halo for the grid and pin access, and every channel mouth gets a soft placement blockage 6 um deep, because that is where global routing overflows.

The macro row is flush with the east edge, and the last lane of an odd count faces west into a 24 um channel of its own, which leaves the west 80 um of the core beside the ingress pins to the dispatcher and its pool. Placement uses one target density of 0.56, from the row utilization of the earlier layout (0.47 placed, 0.54 after the tree and hold buffers). The dispatcher is placed there by the timing-driven global placement, without a fence.

Each lane keeps placement whitespace beside its stage 4 next-state logic and its length unit for the stricter framing rule, which must land as about 120 gates and one flop per lane.

Pins are placed as follows: ingress on the west edge, egress on the east edge, and clocks, resets and the ring on the south edge in a 40 um span that starts 1 um east of the core's southwest corner, with scan in the next 60 um east of the ring. Horizontal pins use M4 and vertical pins M5.

Power grid
==========

Signals use M2 to M7. The grid has the M1 and M2 cell rails, M5 and M6 straps at a 5.4 um pitch, and M7, M8 and M9 straps at a 10 um pitch (20 um up to run final-2), fed from M9 at the top. The SRAMs get M5 straps of their own placed from the macro's edge, joined to their M4 pins, and the core straps stop at the halo. A core strap across a macro's edge would meet the M4 pins too narrowly for a via (PDN-0110 in run place-2). The static IR drop must stay within 2% per rail. For the analysis every 256x128 macro draws 4 mW and every 256x32 macro 1.5 mW, 24.5 mW for the eight macros. The sign-off takes each macro's own view (2.98 mW at 1.06 GHz) and adds 1.02 mW to each 256x128 macro, so those draw the specification's 4 mW and the 256x32 macros draw 2.98 mW, above the specification's 1.5 mW. This holds only while every macro's clock toggles in each cycle of the workload. The cell power comes from the activity of ``test=workload``.

The feed points stand for the chip's power bumps. Each rail's bumps stand on a 40 um grid, the VSS grid offset by 20 um in both axes, and each bump is a 16 um pad on the nearest M9 strap of its net, fed at a point every micron along the strap under the pad. Feeding every strap end instead would hide the drop. The power-source script takes them from the final layout, and they are listed in the handloom integration notes, section Power.

Scan and Vt
===========

Every flop except the six reset-synchronizer flops is a scan flop, and every register bank with a common enable sits behind an ICG whose SE pin is driven by ``scan_en``. Flops are swapped to scan flops by script after synthesis and stitched into 32 chains after global placement, by location. A chain stays within one clock domain and holds at most 1,000 flops. The ring domain takes the last chain (``scan_in[31]`` and ``scan_out[31]``). Each chain ends on its flop nearest its ``scan_out`` pin, and a synchronizer's first stage never ends a chain. Once the clock tree is built, each chain is reordered inside itself by clock leaf: its flops are grouped by the net on their clock pin, the groups are visited nearest first from the ``scan_in`` end, and the last flop stays last. Neighbours in a chain then mostly share a leaf, so a shift path between them sees no skew. On the tree of run cts-6 this cut the leaf changes along the chains from 20,776 to 6,381. In run place-2, 27,306 flops were stitched as 31 chains of 871 (the last 842) on ``clk`` and one of 334 on ``ring_clk``. The scan ports are in the RTL with ``scan_out`` tied low until the chains are stitched.

LVT is the base flavor. SLVT may be used for at most 32% of cells, and our own script counts it.

Verification
============

The Python reference model in ``model/`` compiles the grammar into the table image and turns each flow's bytes into the expected tokens, and ``tests/gen_cases.py`` writes the vector sets and both table images into ``tests/cases/``. The self-checking testbench reads the lane count from the ID register, loads the tables over the ring, drives the ingress, and compares the tokens of each flow in order, leaving the order between flows free. It also checks that egress beats hold until taken, that ``egress_tkeep`` marks whole words of existing lanes only, that ``egress_tlast`` matches the tokens, that ``ingress_tready`` and ``egress_tvalid`` are low during a core reset and the clear walk and ``ring_out_*`` is 0 during a ring reset, from the edge that clears them, and that no output changes except at an edge of its own clock. Its runs are the bench plusargs of ``design.json``:

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=workload``
     - The throughput figures of section Throughput at 32 and at 64 flows of full header beats in shuffled rounds, with a restart and flush between them, and PARSED_BYTES against the bytes sent
   * - ``test=core_reset``
     - A power-on release timed so that a read is decided at the walk's last edge (BUSY), a core reset in mid-traffic with tokens held at egress and a STATUS read in its handshake, forwarding and BUSY during the reset, a beat offered from the first cycle after release, BUSY through the clear walk, zero counters and a stopped engine, then a core reset alone with a read decided at the first edge after the walk (OK). Last come eight core resets whose ``rst_n`` falls 300 ps, 0.06, 0.55 or 0.93 of a period before a ``clk`` edge, each with a token held at egress, ``ingress_tready`` high, a forwarded frame on the ring and a beat offered in every cycle (all with bytes, or every second one empty so that the skid FIFO never fills). A beat taken from the fourth edge fails, and so does ``egress_tvalid`` falling before the third
   * - ``test=ring_reset``
     - A ring reset inside a frame, words without a start ignored after it, a ring reset during a read handshake and one while idle, each followed by an access at once, while traffic runs. Then three ring resets fall 0.4, 2.6 and 4.6 ns after the ``ring_clk`` edge that puts the response header ``0x0204_0000`` of a four-word read of ID on ``ring_out``
   * - ``test=reset_min``
     - Both resets at their minimum lengths from the random start, then the core reset, the ring reset and both together at every ring cycle of a transfer, a core reset between the header and the data word of a frame, and two minimum core resets with a read decided at the walk's last edge and at the edge after it
   * - ``test=backpressure +seed=3``
     - ``pool_fill`` twice with egress held, where the engine must take exactly 66 beats (40 pool entries, 24 active beats, 2 skid entries) before ``ingress_tready`` stays low, then egress stalls in a changing pattern with short beats, gaps and reordered ingress, at least one flow moving between lanes, and ``writeback_burst``
   * - ``test=tables``
     - Register values after reset, loading and full readback of every lane, refused table accesses while running (REFUSED, STATUS), a stop in mid-traffic, a second image with readback, restart with flush and BUSY during the walk, ``flush_with_queued_writeback``, a restart while new flows are still being bound (``stop_binds``), and readback of a lane that does not exist
   * - ``test=flows512``
     - Every flow ID, and ID reuse with ``ingress_tuser`` in a body and after an error
   * - ``test=body``
     - Bodies that span beats, the largest Content-Length and chunk size, and the overflow to ERROR
   * - ``test=malformed``
     - Bad requests and responses, each followed by a restart with a good one, then the set ``valid_forms`` (Transfer-Encoding lists ending in chunked, obs-text in reason phrases, white space before chunk extensions, extension methods)
   * - ``test=framing``
     - Content-Length with chunked, two equal or different Content-Length values, other transfer codings, coding lists over two field lines
   * - ``test=race``
     - More flows than slots with one-beat segments, the sets ``race_bind_during_swap``, ``race_place_during_swap`` and ``race_forward_twice``, and ``race_return_bank`` and ``race_return_mixed`` four times each (flows on one bank, or both, returning right after they leave their slot)
   * - ``test=ring_frames``
     - Multi-word reads, frames for other engines, responses and reserved ops passed on, BAD_ADDRESS and BAD_FRAME, cut frames and a frame with idle cycles between its words

The unit benches under ``tests/unit/`` reach states that the ports cannot force. ``sh tests/unit/dispatch.sh`` runs the dispatcher bench (runs ``workload``, ``random``, ``flush``, ``race_bind``, ``race_place`` and ``writeback_burst``). Run ``workload`` sends 32 flows in shuffled rounds and fails on any turn without an offer in its steady window, and the runs ``race_bind``, ``race_place`` and ``writeback_burst`` each fail unless they met their case at least once (a bind within 8 cycles of its slot's swap, an append held for a swap request, a swap held for write-back room). ``make -f tests/unit/Makefile.lane`` runs the lane, context, event and ring benches. The context bench has cases for P3 and P4, and the ring bench covers the loader and the ring node, including a ring reset during a slow request (``test_ring_reset_race``). The Murphi models run with ``make model``, outside CI.

Our own checks (``make own-checks``) cover the targets that sign-off does not measure. Each one fails on its own bad input under ``tests/cases/own_bad`` (``make own-bad``), and the floorplan and scan rules do the same with ``tests/cases/floorplan_bad``.

.. table:: Own checks

   ===================== ===========================================================================
   Target                Check
   ===================== ===========================================================================
   ``own-xcheck``        Four-state reset check in Icarus. It runs on the synthesized netlist with
                         the kit's cell models, because Icarus cannot elaborate some of the RTL's
                         packed-array selects. No control output may be unknown after both resets
   ``own-slvt``          SLVT share of the final layout, at most 32% of cells
   ``own-utilization``   Utilization and shape of the floorplan (52%, 3:2). Placement is only reported
   ``own-clock-tree``    Insertion delay, skew and clock-path slew at both corners and in both modes
   ``own-scan``          Traces every chain of the stitched netlist and shifts a pattern through it
   ===================== ===========================================================================

Bench, unit-bench and model results are not yet recorded under ``runs/``. The known gaps are:

* The top-level bench never reached write-back forwarding or a full write-back queue, so P3 and P5 rest on the models and the unit benches.
* The state that P4 guards cannot be reached from the ports (the ring frames between a stop, a table write and the restart take far longer than the queues need to drain), so ``test=tables`` checks only the outcome.
* No bench sends ring words while the node is busy with its own request, so the rule that drops them is not tested.
* The models check P1, P2 and P5 in a form that differs from the RTL, and they do not cover the residency policy (section Murphi models).
* ``LANES`` = 5 does not fit the four-word egress beat, so only three and four lanes can be built, although the legal range is 3 to 5.
* A beat accepted at one of the first three ``clk`` edges of a core reset is cleared with the engine at the fourth, as any beat held in the engine is, so the source sees it accepted and no token comes of it.
* The check that no output changes between edges of its clock compares exact simulation times, so it serves the zero-delay runs only and cannot see a change that lands on an edge. A split of ``core_in_reset`` among the ring node's flops cannot show in a zero-delay simulation and rests on the structure (one ``ring_clk`` register read by every ring flop).
* The ring resets of ``test=ring_reset`` count the response words seen before the outputs fall but do not compare them.
* Three of the sign-off's 30 drawn mutants survive the bench (sign-off run of ``lock,design,bench,coverage,mutants`` on the pool of 40 entries), and by a reading of the RTL (not by a proof) none changes what the ports carry, so no bench run can catch them within the bench's rules (no reach inside the design). Mutant 0 starts lane 2's write-back queue head at the wrong entry: the first write-back then waits for the second, and a prefetch of its flow meanwhile takes the queued data, so only bank timing changes. Mutant 2 resets the first flop of the loader's request synchronizer to 1: the loader answers a request that no node made with BUSY inside the clear walk, while the node is not waiting. Mutant 17 lets slot 13 append a beat to its current flow in the cycle in which the slot asks for a swap: the flow then leaves with that beat listed, is parked and bound again, so the beat is parsed in order. An assertion in the RTL would catch each, and none is written yet.
* Since the reset repair the ring node's request to the core has no asynchronous clear, so at power-on it is unknown until the ring reset has acted. The four-state check releases the core with the ring reset, as the integration notes require; a core released earlier is not checked in four states.
* To fit the transition table, the grammar accepts more than HTTP in three places: one odd byte at the start of a message or after a listed method prefix starts an unlisted method (``@GET``), control bytes pass inside a transfer coding other than chunked, and ``chunked chunked`` without a comma reads as chunked. A comma inside a quoted transfer parameter is taken as a list separator.
