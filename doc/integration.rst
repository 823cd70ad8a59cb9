==========================
handloom integration notes
==========================

handloom is one HTTP/1.x parsing engine of the SmartNIC, delivered as a flat ASAP7 block with three lanes and eight SRAM macros. The chip places twelve of them along one clock spine. Payload comes in on the west edge from the reassembly unit that abuts the block, tokens leave on the east edge for the classifier across a channel, and the clocks, the resets and the register ring enter on the south edge at the southwest corner. With three lanes the engine parses 3 bytes per cycle, 25.4 Gb/s at 1.06 GHz, and the bench run ``test=workload`` measures 3.0000 bytes per cycle. Twelve engines carry about 305 Gb/s of inspected traffic.

Ports, registers and ring frames are specified in the handloom interface. These notes give what the chip needs to place, clock, power and connect the block. The floorplan was redesigned after run final-2, and the layout of the new floorplan has been routed and run through sign-off (last run final-6, not signed off: one hold path and the clock insertion are open). Figures of the final layout are in the table of targets and results in the README, under the final run.

Outline
=======

All coordinates are in block coordinates, with the lower left corner of the die at (0, 0). The core was sized at RTL freeze from the synthesized area at 52% utilization and keeps that outline. Its row count moves in steps of 8 rows so that the flipped SRAMs keep their M4 pins on track, and the die is held at 3:2 and no larger than the die of the sized core. The die adds a margin of 8 rows (2.16 um) on every side of the core.

.. list-table:: Outline (run place-4)
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 257.580 x 171.720 um (44,231 um2), long side east to west, aspect 1.500
   * - Core
     - 253.260 x 167.400 um, from (2.160, 2.160) to (255.420, 169.560)
   * - Utilization of the core
     - 52.59%: 12,196.3 um2 of synthesized cells, 2,025.5 um2 of scan-flop growth and 8,075.8 um2 of macros
   * - Macros
     - One row along the north edge, flush with the east edge, from x = 81.810 um to the core's east edge. The handloom floorplan notes give their places

Pins
====

The pin sides and spans are set by the floorplan script, and the pin placer then orders the pins inside them by the cells that each pin serves. A bus is therefore not in bit order along its edge, and the LEF view is the reference for every pin. Horizontal pins (west and east edges) are on M4 and vertical pins (south edge) on M5, at least 0.096 um apart. There are no signal pins on the north edge, where the macros stand. The table lists the groups in their order along each edge, from south to north on the west and east edges and from west to east on the south edge, as placed in run place-4. No later stage moves a pin, and the ECO revision moves none.

.. list-table:: Pin groups (run place-4, centres in um)
   :header-rows: 1

   * - Edge
     - Ports
     - From
     - To
     - Notes
   * - West
     - ``ingress_tdata[255:0]``
     - y 3.084
     - y 80.268
     - ``ingress_tuser`` at y 10.668 among them
   * - West
     - ``ingress_tid[8:0]``
     - y 67.500
     - y 90.156
     - Among the northern ``ingress_tdata`` pins and the ``ingress_tkeep`` pins
   * - West
     - ``ingress_tready``, ``ingress_tvalid``
     - y 76.140
     - y 76.428
     -
   * - West
     - ``ingress_tkeep[31:0]``
     - y 84.972
     - y 93.132
     -
   * - West
     - ``ingress_tlast``
     - y 170.892
     -
     - At the north end of the edge. The port is accepted and ignored (handloom interface, section Ports), so the placer had no cell to pull it towards
   * - South
     - ``clk``
     - x 3.180
     -
     - At the southwest corner
   * - South
     - ``ring_in_*``, ``rst_n``, ``ring_rst_n``, ``ring_out_*``, ``ring_clk``
     - x 36.396
     - x 43.116
     - ``rst_n`` at 36.492, ``ring_rst_n`` at 36.588, ``ring_out_*`` from 36.684 to 39.852, ``ring_clk`` at 41.580 between ``ring_in_data`` bits
   * - South
     - ``scan_en``, ``scan_in[31:0]``
     - x 43.212
     - x 46.284
     -
   * - South
     - ``scan_out[31:0]``
     - x 83.532
     - x 86.508
     -
   * - East
     - ``egress_tdata[127:0]``, ``egress_tkeep[15:0]``, ``egress_tvalid``, ``egress_tready``, ``egress_tlast``
     - y 24.588
     - y 38.604
     - Below the macros of lane 2, which stand flush with the east edge from y 41.640 up

The south pins are held to two spans: the clocks, resets and ring in the 40 um from x = 3.16 um, and scan in the 60 um east of that. The east edge keeps egress below y = 38.64 um, under the lane 2 macros and their halo.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Notes
   * - ``clk``
     - 943 ps (1.06 GHz) in ``func``, 10 ns in ``shift``
     - South edge, x = 3.180 um
     - Setup at SS (0.63 V, 100 C), hold at SS and FF
   * - ``ring_clk``
     - 5 ns (200 MHz) in ``func``, 10 ns in ``shift``
     - South edge, x = 41.580 um
     - Asynchronous to ``clk``. The block crosses between the two with its own synchronizers

Both clock pins are timed with a ``BUFx4_ASAP7_75t_R`` driver. Uncertainty is 28 ps for setup and 8 ps for hold, with 5% derates on cells and nets and 10% on the SRAM macros. In ``shift`` both clocks run at 100 MHz with ``scan_en`` high.

The chip balances the spine against the block's clock insertion, from the ``clk`` pin to the register clock pins. The specification limits it to 350 ps, with a skew of at most 80 ps, at every corner. The final figure is not known yet. The clock-tree stage of run cts-4 on the new floorplan read the following with placement parasitics and the clock wires estimated on M5, over 27,461 ``clk`` sinks including the eight SRAM clock pins:

.. list-table:: Clock insertion of ``clk`` at the tree stage (run cts-4, ``func``)
   :header-rows: 1

   * - Corner
     - Insertion, largest
     - Insertion, mean
     - Skew
   * - SS
     - 442.7 ps
     - 401.0 ps
     - 71.9 ps
   * - FF
     - 281.1 ps
     - 250.4 ps
     - 50.2 ps

The routed layouts of runs final-6 and final-7 (the same tree: the hold stage of final-7 changes no clock cell and no wire) read 424.8 ps of insertion at SS (skew 77.7 ps) and 280.0 ps at FF (skew 57.5 ps) in our own clock-tree check on sign-off's extraction, and sign-off's mean register clock arrival is 347.7 ps at SS; the chip balances its spine against these. The insertion at SS is over the limit. Note that routing adds to the tree stage's figures. On the earlier floorplan the insertion at SS grew from 398.5 ps at the tree stage to 520.5 ps at global routing (run route-2), and final-2 measured 539.4 ps. The figure of the final layout is in the README's table, and the Liberty models carry it as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``.

Port budgets
============

The budgets below are the outside's share of the period: an input arrives that long after the clock edge, and an output must be valid that long before the next one. They count from the mean clock arrival at the block's registers, not from the clock pin, so the chip sees the block's ports one mean insertion after its spine edge at the ``clk`` pin. Sign-off also holds every register on a port path to within 47.15 ps (5% of the period) of that mean. The minimum delay is 0 on every port.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Driver
     - Load
   * - ``ingress_*``
     - ``clk``
     - 380 ps
     - ``BUFx2_ASAP7_75t_R``
     - 2 fF on ``ingress_tready``
   * - ``egress_*``
     - ``clk``
     - 470 ps
     - ``BUFx2_ASAP7_75t_R``
     - 8 fF
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.2 ns
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``rst_n``, ``ring_rst_n``
     - none
     - At most 943 ps from the pin to the reset synchronizer's clear, no hold check
     - ``BUFx2_ASAP7_75t_R``
     -
   * - ``scan_in``
     - none
     - At most 943 ps to the first scan flop, no hold check
     - ``BUFx2_ASAP7_75t_R``
     -
   * - ``scan_out``
     - none
     - Not timed, nothing reads it in ``func``
     -
     - 4 fF
   * - ``scan_en``
     - none
     - Held at 0
     - ``BUFx2_ASAP7_75t_R``
     -

In ``shift`` every port is held to 4 ns in and out of the 10 ns period, with 4 fF on every output. The ring ports, ``ring_rst_n``, ``scan_in[31]`` and ``scan_out[31]`` count from ``ring_clk``, because chain 31 is stitched through the ring domain, and every other port counts from ``clk``.

Every output comes from a flop through one port buffer, also in reset, since the resets act at clock edges. ``ingress_tvalid and ``ingress_tkeep[0]`` pass a few gates into the skid FIFO's write enable, and the other ingress inputs go straight to its registers, so the budgets hold at any abutment that meets them. With three lanes ``egress_tdata[127:96]`` and ``egress_tkeep[15:12]`` are always 0.

Resets
======

``rst_n`` resets the core domain (``clk``) and ``ring_rst_n`` the ring domain (``ring_clk``). Both are active low, asynchronous to the clocks, and may be applied alone. Each pin passes two plain flops of its domain's clock, and every other register takes a synchronous reset from them, so each reset asserts and releases at clock edges. The port registers take 0 at the third edge that sees the pin low and the rest of the domain at the fourth, and both leave reset at the third edge after the pin rises (handloom interface, section Resets at the ports). The domain's clock must therefore run while its reset is low. At power-on, release ``rst_n`` no earlier than ``ring_rst_n``: until the ring reset has acted, the ring node's request to the core is unknown, and a core that leaves its reset first can take it for a request, which it answers BUSY inside the clear walk.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum low time
     - While low
     - After release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``ingress_tready`` and ``egress_tvalid`` low, ring accesses to core registers answered BUSY, the ring node still forwards frames for other engines. Tokens in the event unit are lost
     - The clear walk writes all 512 flow contexts in 256 ``clk`` cycles. Counting ``clk`` edges after ``rst_n`` rises, edge 259 is the last inside the walk. From edge 260 ring accesses are performed, and the engine waits stopped for a CONTROL write that sets ``run_enable``
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ``ring_out_*`` at 0, the core goes on parsing
     - The ring node takes words from the fourth ``ring_clk`` edge and ignores them until the first ``ring_in_start``. Its first access to the core is answered about 15 ring cycles later than usual

The table image survives a core reset, so a core reset needs only a CONTROL write to restart. A ring reset drops the response of an access in progress, and the access may have been performed in full, in part or not at all. A beat handed over at one of the first three ``clk`` edges that see ``rst_n`` low is accepted before the core is cleared, and the reset then discards it with every other beat in the engine. The reassembly unit should stop offering beats when it is reset together with the engine.

Register ring
=============

The engines are chained ``ring_out`` to ``ring_in`` between a ring master's output and input. A frame is addressed by hop count, so the first engine after the master is hop 0 and no engine needs an ID strap. The ring master must keep at most one request outstanding and wait for its response, because a node drops every word, frames for other engines included, while it handles its own request. It should also give up after a time-out, because a ring reset can lose a response. At the rated clocks a response starts at most 16 ring cycles after the request's last word, and at most 32 for the first access after a ring reset or an abandoned handshake. Loading one table image takes 320 four-word write frames per engine, and the loader writes the same image into every lane.

Power
=====

Signals use M2 to M7. The grid has the M1 and M2 cell rails, M5 and M6 straps at a 5.4 um pitch, and M7, M8 and M9 straps at a 10 um pitch, and the supply comes from the top, from the chip's bumps onto the M9 straps. The static IR drop within the block must stay within 2% per rail. For the IR analysis each 256x128 macro draws the specification's 4 mW and each 256x32 macro its view's own 2.98 mW, which is more than the 1.5 mW that the specification assumes.

The IR figure assumes the following bumps. Each rail's bumps stand on a square grid of 40 um pitch, and the VSS grid is offset by 20 um in x and in y from the VDD grid. A bump is a 16 um square pad on the block's M9 straps. The analysis centres each pad on the M9 strap of its rail nearest the bump and feeds that strap at every micron under the pad.

.. list-table:: Bump grid over the block
   :header-rows: 1

   * - Rail
     - Centres (um)
     - Bumps
   * - VDD
     - x = 12.16 + 40i (i = 0 to 6), y = 12.16 + 40j (j = 0 to 3)
     - 28
   * - VSS
     - x = 32.16 + 40i (i = 0 to 5), y = 32.16 + 40j (j = 0 to 3)
     - 24

The pad matters. Run ir-1 read the final-2 layout twice with the macro power above:

.. list-table:: Static IR drop of final-2 (run ir-1)
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
   * - One point per bump
     - 2.75%
     - 1.76%
   * - 16 um pads on the M9 straps
     - 1.91%
     - 1.34%

With pads the block uses 95% of the VDD budget and 67% of the VSS budget. The chip's own drop down to the bumps adds to the block's, so the chip's share of the limit is what the block leaves. Final-2 had its M7 to M9 straps at a 20 um pitch. The grid has been built at 10 um since run ir-1. On it, runs final-6 and final-7 read 5.9 mV, 0.84% of VDD on the worse rail, so the block uses under half of its 2% budget. The final figure is in the README's table. Every power and IR figure rests on the typical-only SRAM views and is an estimate.

Scan
====

There are 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]``, each within one clock domain and at most 1,000 flops long. Chains 0 to 30 are on ``clk`` and chain 31 on ``ring_clk``. In run place-4, 27,785 flops were stitched as 30 chains of 886 and one of 871 on ``clk`` and one of 334 on ``ring_clk``. The catch flop of the core reset in the ring domain has an asynchronous clear and is on no chain. The reset synchronizers' plain flops are on the chains.

Lane count
==========

``LANES`` is a parameter of the top module, and the ID register reports it in bits 7:0. The block is delivered with three lanes. The table states only what has been run at each count.

.. list-table:: Lane counts
   :header-rows: 1

   * - ``LANES``
     - What was run
   * - 3
     - The delivered configuration: synthesis, placement, routing and GDS (runs synth-1 to final-2, and place-4 onward on the new floorplan), the full sign-off (SIGNOFF PASS at the release bars on run final-7, with clock insertion open in our own check), and every bench run
   * - 4
     - Synthesis (90,003 cells) and placement on the RTL of commit ``d7f166e`` (runs synth-1 and place-1). The current RTL elaborates at four lanes in Yosys. Nothing else was run
   * - 5
     - The current RTL elaborates at five lanes in Yosys without an error, but the egress beat has four token words, so the fifth lane's tokens have no word on egress. Nothing else was run, and five lanes is not a working configuration

Views handed over
=================

``make handoff`` writes the views of both revisions, those of the base under ``build/flow/handoff/`` and those of the ECO revision under ``build/eco/flow/handoff/``. The ECO revision adds the stricter framing rule and the SMUGGLE token kind (handloom ECO: stricter framing rule). It is a change to the routed base database without macro or pin moves, so its ports, pins and outline are those of the base.

.. list-table:: Views of each revision
   :header-rows: 1

   * - File
     - Contents
   * - ``final.gds``
     - Layout of the block
   * - ``handloom.lef``
     - Abstract with pins and obstructions
   * - ``handloom_slow.lib``, ``handloom_fast.lib``
     - Timing model of mode ``func`` at SS and at FF
   * - ``final.v``
     - Verilog netlist with the scan chains stitched, without fill and tap cells
   * - ``final.spef``
     - Extracted parasitics of the routed block
   * - ``handloom_func.sdc``, ``handloom_shift.sdc``
     - Constraints of the two modes as sign-off reads them, written out by the timer so that they need none of our scripts. The port budgets name the register nearest the mean clock arrival as their reference pin

Each timing model is written in a session of its own, because with several corners loaded the fast model took the slow clock-to-output. The models are written from the functional constraints without their port drivers, because the model writer counts the clock pin's driving cell into every arc. The SDC files keep the drivers of the table above. The SRAM macros have only a typical Liberty view, derated by 10% for timing, so every timing figure through them, the models included, is an estimate.

``make handoff-base`` ran on the layout of run final-7 and wrote every view above under ``build/flow/handoff/``. Its timing models give the clock pin ``clk`` a clock-tree path of 302.7 to 394.0 ps at SS and 197.9 to 261.7 ps at FF, and ``ring_clk`` 110.0 to 170.3 ps at SS and 77.9 to 116.6 ps at FF (``min_clock_tree_path`` and ``max_clock_tree_path``). The ECO revision's views were written by the same sessions (``flow/handoff.tcl``, one a view, as ``make handoff-eco`` runs them) from the layout of run eco-17, which passes sign-off, in that run's own folder (``clk`` 307.3 to 400.5 ps at SS and 200.4 to 265.6 ps at FF, ``ring_clk`` 101.5 to 162.3 ps at SS and 70.7 to 110.1 ps at FF). ``make handoff-eco`` writes them under ``build/eco/flow/handoff/`` from the ECO stage that make runs.
