Run cts-4: leaf buffers for the ungated flops and second-stage balance
======================================================================

On the placed database of place-4, a tree built the way final-2 built it (stock builder over the
cloned gates, SRAM buffers moved one level up) read 260 to 403 ps at SS with placement
parasitics, 143 ps of skew. A latency map over the core showed two causes. Gated flops arrived
38 ps after the ungated ones on average (377.5 against 339.6 ps), which is the gate's own delay,
and the SRAM clock pins arrived a stage early because their buffers had been moved up a level.

``flow/clock_gates.tcl`` now groups the 6,049 ungated flops like the gates' sinks (16 fF at most)
under 397 BUFx4f leaf buffers, whose delay at that load is the ICGx4's. The SRAM buffers stay where
the builder puts them. ``flow/cts.tcl`` then times every second-stage driver (gate, leaf buffer,
SRAM buffer) on the built tree by the latest clock pin that it drives, and adds one BUFx2 at the
input of each driver for every 17 ps that it is early against the 98th percentile. The buffers
are made in the database, since ``insert_buffer`` estimated the whole leaf net again after each
one and took over ten minutes. The walk that finds the drivers starts at the clk root, so the
ring_clk gates (about 200 ps, their own clock) are left alone. An early version that took every
gate in the design gave them ten buffers each and a -236 ps hold miss.

Trials of the builder's settings on place-4's gates, each with the same estimate (SS, placement
parasitics, clock wires at M5), all gave more skew than the stock settings::

   buffers x4/x8/x12f, stock clusters            260.1 to 403.4 ps   (the stock run)
   x8/x12f/x16f                                  275.8 to 411.6 ps
   clusters of 16 within 30 um                   278.8 to 422.3 ps
   leaf buffers BUFx4f                           290.1 to 396.8 ps   (SRAM pins earliest)
   leaf buffers, SRAM buffers left in place      296.7 to 396.8 ps

With the balance, the latest clock pin of each driver spread from 376 ps (1st percentile) to
441 ps, and the stage's own report gave::

   stage cts mode func corner slow   clock_insertion_max_ps 442.7  clock_skew_ps 71.9
   stage cts mode func corner fast   clock_insertion_max_ps 281.1  clock_skew_ps 50.2

The late path showed where the insertion goes: 140 ps from the port to the first branch, through
the root buffer, a repair buffer and ``clkbuf_0``, and a BUFx8 leaf driving 33 sinks and 75 fF with
a 130 ps slew and 112 ps of delay. The leaf clusters had been set to the builder's own pick at
one corner, 32 sinks within 50 um. They are now 12 within 30 um (run cts-5). The tree stage also
added 16,029 and 2,799 hold buffers, most of them on scan paths between neighbours in a chain.
This run was not routed.
