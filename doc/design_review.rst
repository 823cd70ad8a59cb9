======================
handloom design review
======================

The plan was reviewed before any design work by working concrete cases through it (ordinary operation, limits and mode changes, budgets) with small calculations and no flow run. The first twelve findings (DR) were fixed in the plan. The five further cases (R2) were raised against the plan afterwards, and each is fixed by the micro-architecture that the handloom specification now describes. The faults in section Later findings were found while the RTL, the benches and the flow were built. The rules that the Murphi models added are in the specification, section Rules from the models.

The last column names where each case is exercised. Bench runs are named by their ``+test=`` plusarg in ``design.json``, unit benches by their script and run, and flow runs by their record under ``runs/``. The flow runs have records there, and bench-1 records the bench work on DR-2, DR-4 and R2-1. Other bench, unit-bench and model results are not recorded, so the column says where a case is checked, not that a recorded run passed. Where a run reaches only part of a case, the row says so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A slot held until ``tlast`` deadlocks once more segments are open than there are slots
     - Serious
     - A slot gives up its flow at any beat boundary. The dispatcher binds flows at arrival into a shared pool (R2-1)
     - Model ``context_messages`` (3 flows, 2 slots), ``test=race`` (48 flows for 24 slots), ``test=backpressure``
   * - DR-2
     - A prefetch reads the bank copy while the flow's write-back is still queued
     - Serious
     - Beats of a resident flow go to its slot, a prefetch is forwarded from the queued write-back, one arbiter per bank port
     - Model ``context_pipeline``, context unit bench (counts forwards), dispatcher unit bench run ``writeback_burst`` (fails without a swap held for room). The ports cannot reach a forward or a full write-back queue. Swaps of one lane are at least three cycles apart and the round robin writes every entry within three cycles of its push, so a queue never holds two entries, and a new prefetch of the flow is served five cycles after the push at the earliest. ``test=race`` reaches both limits (run record bench-1), so the forwarding path and the room gate are exercised only by the unit benches
   * - DR-3
     - A reused flow ID inherits the old connection's context, for example a body count
     - Serious
     - ``ingress_tuser`` marks a connection's first beat, whose first byte starts from the initial context
     - ``test=flows512``, ``test=malformed``
   * - DR-4
     - A beat accepted right after reset prefetches a row before the clear walk reaches it
     - Serious
     - ``ingress_tready`` stays low until the walk ends, the walk counter is reset and SRAM chip enables are low during reset
     - ``test=core_reset``, ``test=reset_min`` (a read decided at the walk's last edge is BUSY and one at the next edge is performed, after power-on, a core reset alone and minimum core resets), ``own-xcheck`` on the synthesized netlist, both models (rows hold garbage until the walk)
   * - DR-5
     - No legal window to load tables, since a core reset also cuts the ring off from the core
     - Serious
     - ``run_enable`` resets to stopped, table writes only while stopped and idle (else REFUSED), tables survive a core reset
     - ``test=tables``
   * - DR-6
     - Clock-gated registers miss the synchronous reset and keep stale tokens
     - Serious
     - Every clock gate in front of a register with a reset ORs its domain's reset into its enable. Payload registers have no reset and their valid bits are reset. The CDC payloads have no reset term (R2-4)
     - ``test=core_reset`` (tokens held at egress when the reset comes), ``own-xcheck``
   * - DR-7
     - A flow's tokens leave out of order when it changes lane under egress backpressure
     - Serious
     - Differs from the plan's fix. Instead of making the flow wait for its previous lane, an order queue sends tokens in production order, and a flow may change lanes at any beat boundary
     - Model ``context_messages``, ``test=backpressure`` (fails if no flow changed lanes), event unit bench
   * - DR-8
     - Credits checked when a byte is offered cannot see the tokens of bytes already in flight
     - Serious
     - One credit per parse turn (a byte makes at most one token), returned after stage 5 if unused, FIFOs of 12 entries
     - ``test=backpressure``, lane unit bench
   * - DR-9
     - The throughput goal equals the peak, so fill and drain alone miss it
     - Serious
     - The figure is taken over a steady-state window of at least 10,000 cycles with a stated ingress interleaving. The plan's two buffers per slot gave way to the shared pool (R2-1)
     - ``test=workload`` (fails on any lost turn in the window)
   * - DR-10
     - A hand-built trunk with about 90 clock gates misses the 80 ps skew limit
     - Serious
     - The tool's tree first, with the clock wires' RC and strong root buffers, SRAM clocks moved onto register leaves after it, a trunk only if insertion exceeds 350 ps
     - ``own-clock-tree`` at both corners. Not run yet, because no layout has a clock tree (see runs/)
   * - DR-11
     - The listed context fields need 140 bits
     - Minor
     - Every width is fixed in the specification. ``length`` holds the accepted Content-Length and then the body left, and the offset keeps the 11 bits that tokens carry, so 88 of 128 bits are used
     - ``test=body`` (largest Content-Length and chunk size, one more digit)
   * - DR-12
     - The southwest region is too small for the beat buffers
     - Minor
     - The plan asked for a region at 65% density under lanes 0 and 1. It was not built. The outline comes from the synthesized area at 52%, and placement uses one density of 0.62
     - Open. The density map of run place-2 has not been read

The IR-drop budget could not be checked from the plan until the feed-point pitch was set. It is now 40 um on M9, and sign-off's IR check uses the feed points of the final layout. It has run in every sign-off of a finished layout since; release-3 (release 1.1) read 1.06% (7.4 mV) on the worst rail of the base and 1.09% in the ECO revision, against at most 2%.

Further cases
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R2-1
     - With two beat buffers per slot and no pool, a beat for a slot whose buffers are full stops all ingress, the other lanes run dry, and the peak is out of reach (2.56 of 4.0 bytes per cycle in a four-lane cycle model under random flow choice)
     - Serious
     - Fixed. A shared pool with binding at arrival, and the throughput is stated for shuffled rounds
     - ``test=workload`` (3.0000 bytes per cycle at three lanes), ``test=backpressure`` (exactly 66 beats held with egress stopped), dispatcher unit bench run ``workload``
   * - R2-2
     - Flows saved under an old table image continue under a new one after a restart
     - Serious
     - Fixed. A table write sets ``tables_dirty``, and the next start flushes every flow and runs the clear walk
     - ``test=tables``
   * - R2-3
     - A ring reset in the middle of a frame makes the engines downstream misread the frames that follow
     - Serious
     - Fixed. A start signal on both ring ports, a frame cut by a new start is dropped, and after a ring reset a node ignores words until the first start
     - ``test=ring_reset``, ``test=ring_frames``
   * - R2-4
     - A core reset clears the CDC response while the ring side is about to read it
     - Serious
     - Fixed. The response payload has no reset, only request and acknowledge do, and the ring side gives up with BUSY when it sees the core in reset
     - ``test=reset_min``, ring unit bench
   * - R2-5
     - One context staging register per lane cannot serve several slots whose beats end together
     - Serious
     - Fixed. One staging register per slot
     - ``test=workload``, ``test=race``

Later findings
==============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L-1
     - A table read with CONTROL bits 5:4 naming a lane that the engine does not have waits for an answer that never comes, and the loader hangs with the ring
     - Serious
     - Fixed. Such a read is BAD_ADDRESS at the check, and a table read without an answer within 15 cycles is answered BAD_ADDRESS
     - ``test=tables`` (lane 3 at three lanes), ring unit bench
   * - L-2
     - STATUS shows ``lanes_idle`` while running, because the lanes can look idle for a moment between turns
     - Minor
     - Fixed. The loader registers the lanes' idle signal and sets ``lanes_idle`` only after 16 stopped cycles
     - ``test=tables`` (STATUS bits 3:0 read ``0x1`` while running)
   * - L-3
     - A ring reset in the middle of a table read, followed at once by a write frame, lets the core pick up the new payload and perform the read as a table write
     - Serious
     - Fixed. The loader stops as soon as the request falls, and the node raises no request until the acknowledge has been low for 15 ring cycles
     - Ring unit bench (``test_ring_reset_race``, 100 trials). The top-level ring reset sweep in ``test=reset_min`` uses writes only
   * - L-4
     - The first form of P2 blocked the swap while a beat of the current flow waited at the input, and that beat waited for a pool entry held by the next flow, which waited for the swap (deadlock)
     - Serious
     - Fixed. The swap wins, and a swap request blocks appends to the flow it would swap out
     - Model ``context_pipeline`` (liveness), dispatcher unit bench run ``race_place``, ``race_place_during_swap`` in ``test=race`` (tokens only, the race is counted in the unit bench)
   * - L-5
     - Synthesis maps every constant to one tie cell, and one net drove 123 loads at a slew of 2.9 ns
     - Serious
     - Fixed in the flow. Detailed placement runs ``repair_tie_fanout`` for both tie cells ahead of ``repair_design``
     - Found in run place-2. The next placement run will show the result (see runs/)
   * - L-6
     - The shift constraints timed ``scan_out[31]`` from ``clk`` while the stitcher puts the ``ring_clk`` flops on that chain, which gave a shift miss of 3,182.6 ps
     - Serious
     - Fixed. ``scan_in[31]`` and ``scan_out[31]`` are timed from ``ring_clk`` in mode ``shift``
     - Found in run place-2. The next placement run will show the result (see runs/)
   * - L-7
     - ``ingress_tready`` is registered with a synchronous reset, so at the first ``clk`` edge after ``rst_n`` falls it still holds its old value, and a beat handed over at that edge is accepted and lost
     - Minor
     - Fixed. Each reset pin passes two plain flops, and the port registers take 0 one edge before the logic behind them (the third and the fourth edge that see the pin low), so the last transfer, at the third edge, is taken before that logic is cleared. The earlier repair, gates from the asynchronously asserted reset on every output, let the outputs change between clock edges and is gone
     - ``test=core_reset`` offers beats as ``rst_n`` falls and fails on a beat accepted from the fourth edge on; ``test=core_reset`` and ``test=ring_reset`` let each reset pin fall between edges and fail on any output that changes between edges of its clock
   * - L-8
     - The models check P1, P2 and P5 in the form they were written in, which differs from the RTL (P5 counts leaving slots in the model, the RTL spaces swaps three cycles apart)
     - Minor
     - None yet. The RTL forms rest on the dispatcher unit bench and on the reasoning in the specification
     - Open
   * - L-9
     - No bench sends ring words while the node is busy with its own request, so the rule that drops them is untested
     - Minor
     - None yet
     - Open

The top-level bench cannot reach write-back forwarding or a full write-back queue (DR-2), so P3 and the room check of P5 are covered by the Murphi models and the dispatcher and context unit benches, not by the top-level bench. The state that P4 guards cannot be reached from the ports, because the ring frames between a stop, a table write and the restart take far longer than the queues need to drain, so ``test=tables`` checks only the outcome and the context unit bench checks the state itself.
