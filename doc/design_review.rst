======================
handloom design review
======================

The plan was reviewed before any design work by working concrete cases through it (ordinary operation, limits and mode changes, budgets) with small calculations and no flow run. The first twelve findings (DR) were fixed in the plan. The five further cases (R2) were raised against the plan afterwards, and each is fixed by the micro-architecture that the handloom specification now describes. The rules that the Murphi models added later are in the specification, section Rules from the models.

The last column names the test or run that covers each case. The Murphi models have been run and pass, as the specification records. Bench runs are named by their ``+test=`` plusarg, and their results, like those of the flow runs, are recorded under ``runs/`` once made. A case is covered only when its run there passes.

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
     - A slot gives up its flow at any beat boundary. The settled dispatcher binds flows at arrival into a shared pool (R2-1)
     - Model ``context_messages`` (3 flows, 2 slots), ``test=workload``, ``test=backpressure``
   * - DR-2
     - A prefetch reads the bank copy while the flow's write-back is still queued
     - Serious
     - Beats of a resident flow go to its slot, a prefetch is forwarded from the youngest queued write-back, one arbiter per bank port
     - Model ``context_pipeline``, ``test=race``
   * - DR-3
     - A reused flow ID inherits the old connection's context, for example a body count
     - Serious
     - ``ingress_tuser`` marks a connection's first beat, whose first byte starts from the initial context
     - ``test=flows512``, ``test=malformed``
   * - DR-4
     - A beat accepted right after reset prefetches a row before the clear walk reaches it
     - Serious
     - ``ingress_tready`` stays low until the walk ends, the walk counter is reset and SRAM chip enables are low during reset
     - ``test=core_reset``, ``test=reset_min``, four-state reset check, both models (rows hold garbage until the walk)
   * - DR-5
     - No legal window to load tables, since a core reset also cuts the ring off from the core
     - Serious
     - ``run_enable`` resets to stopped, table writes only while stopped and idle (else REFUSED), tables survive a core reset
     - ``test=tables``
   * - DR-6
     - Clock-gated registers miss the synchronous reset and keep stale tokens
     - Serious
     - Every clock gate ORs its domain's reset into its enable, except the CDC response payload (R2-4)
     - ``test=core_reset``, four-state reset check
   * - DR-7
     - A flow's tokens leave out of order when it changes lane under egress backpressure
     - Serious
     - Differs from the plan's fix. Instead of making the flow wait for its previous lane, an order queue sends tokens in production order, and a flow may change lanes at any beat boundary
     - Model ``context_messages``, ``test=backpressure``
   * - DR-8
     - Credits checked when a byte is offered cannot see the tokens of bytes already in flight
     - Serious
     - One credit per parse turn (a byte makes at most one token), returned in stage 5 if unused, FIFOs of 12 entries
     - ``test=backpressure``
   * - DR-9
     - The throughput goal equals the peak, so fill and drain alone miss it
     - Serious
     - The figure is taken over a steady-state window of at least 10,000 cycles with a stated ingress interleaving. The plan's two buffers per slot gave way to the shared pool (R2-1)
     - ``test=workload``
   * - DR-10
     - A hand-built trunk with about 90 clock gates misses the 80 ps skew limit
     - Serious
     - The tool's tree first, with the clock wires' RC and strong root buffers, SRAM clocks on the register tree, gated leaves balanced after it, a trunk only if insertion exceeds 350 ps
     - The flow's clock-tree run and our insertion and skew script at every corner
   * - DR-11
     - The listed context fields need 140 bits
     - Minor
     - Every width is fixed in the specification. ``length`` holds the accepted Content-Length and then the body left, and 112 of 128 bits are used
     - ``test=body`` (largest Content-Length and chunk size, one more digit)
   * - DR-12
     - The southwest region is too small for the beat buffers
     - Minor
     - The region is planned at 65% density and extends under lanes 0 and 1, and the outline grows to about 257 x 171 um
     - Density map of the first placement

The IR-drop budget could not be checked from the plan until the feed-point pitch was set. It is now 40 um on M9, and the flow's IR run checks it.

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
     - With two beat buffers per slot and no pool, a beat for a slot whose buffers are full stops all ingress, the other lanes run dry, and 4.0 bytes per cycle is out of reach (2.56 in a cycle model under random flow choice)
     - Serious
     - Fixed. A shared pool with binding at arrival, and the throughput is stated for shuffled rounds
     - ``test=workload``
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
     - ``test=reset_min``
   * - R2-5
     - One context staging register per lane cannot serve several slots whose beats end together
     - Serious
     - Fixed. One staging register per slot
     - ``test=workload``, ``test=race``
