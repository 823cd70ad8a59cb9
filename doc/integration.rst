==========================
handloom integration notes
==========================

handloom is one HTTP/1.x parsing engine, delivered as a flat ASAP7 block with three lanes and eight SRAM macros, and the chip places twelve of them on one clock spine. Payload comes in on the west edge from the reassembly unit that abuts it, tokens go out on the east edge to the classifier across a channel, and the register ring, the clocks and the resets enter at the southwest corner. Ports, registers and ring frames are specified in the handloom interface. This note gives what the chip needs to place and connect the block.

Outline and rate
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Core
     - 250.776 x 169.560 um
     - Run place-2
   * - Die
     - 255.096 x 173.880 um
     - Run place-2 core with the margin of eight rows (2.16 um) on every side
   * - Header rate
     - 3 bytes per cycle, 25.4 Gb/s at 1.06 GHz
     - Target of three lanes. The bench run ``test=workload`` measures 3.0000

Twelve engines carry about 305 Gb/s of inspected traffic at this rate. The outline is fixed at RTL freeze, and the figures of later runs are recorded under ``runs/``.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Entry
     - Notes
   * - ``clk``
     - 1.06 GHz (943 ps)
     - South edge at the southwest corner, from the chip spine
     - Insertion delay inside the block at most 350 ps and skew at most 80 ps, to balance with the sibling engines
   * - ``ring_clk``
     - 200 MHz
     - South edge by the southwest corner
     - Asynchronous to ``clk``. The block crosses between them with its own synchronizers
   * - Both, scan shift
     - 100 MHz
     - As above
     - Mode ``shift``, ``scan_en`` high

The clock ports expect a ``BUFx4_ASAP7_75t_R`` driver. The insertion delay and skew of each corner will be recorded under ``runs/`` once the block has a clock tree.

Resets
======

``rst_n`` and ``ring_rst_n`` are active low and may be asserted asynchronously. Each is synchronized inside the block and may be applied alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - The clear walk takes 256 ``clk`` cycles. ``ingress_tready`` stays low and ring accesses to core registers get BUSY until it ends, then the engine waits stopped for a CONTROL write
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - The ring node takes words from the third ``ring_clk`` edge and ignores them until the first ``ring_in_start``

The table image survives a core reset, so a core reset needs only a CONTROL write to restart. A ring reset drops the response of an access in progress, and the access may have been performed in full or in part. Note that ``ingress_tready`` falls only at the first ``clk`` edge that sees ``rst_n`` low, so the reassembly unit should stop offering beats when it is reset together with the engine.

Register ring
=============

The engines are chained ``ring_out`` to ``ring_in`` between a ring master's output and input. A frame is addressed by hop count, so the first engine after the master is hop 0 and no engine needs an ID strap. The ring master must have at most one request outstanding and wait for its response, because a node drops every word, frames for other engines included, while it handles its own request. It should also give up after a time-out, because a ring reset can lose a response. After a ring reset, the first access to an engine is answered about 15 ring cycles later than usual. Loading one table image takes 320 four-word write frames per engine.

Port budgets
============

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input and output delay (func)
     - Driver
     - Load
   * - ``ingress_*``
     - West
     - ``clk``
     - 380 ps
     - ``BUFx2_ASAP7_75t_R``
     - 2 fF
   * - ``egress_*``
     - East
     - ``clk``
     - 470 ps
     - ``BUFx2_ASAP7_75t_R``
     - 8 fF
   * - ``ring_in_*``, ``ring_out_*``
     - South, in the 40 um span at the southwest corner
     - ``ring_clk``
     - 2.2 ns
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``scan_*``
     - South, in the 60 um east of the ring
     - ``clk``, and ``ring_clk`` for ``scan_in[31]`` and ``scan_out[31]``
     - 4 ns of 10 ns (shift)
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF

Every output comes from a flop through one port buffer, and the ingress inputs meet only the skid FIFO's registers and its write enable, so the budgets hold at any abutment that meets them. ``rst_n`` and ``ring_rst_n`` are asynchronous and carry no budget. With three lanes, ``egress_tdata[127:96]`` and ``egress_tkeep[15:12]`` are always 0. The timing reports of both revisions will be recorded under ``runs/``. The latest placement run is place-2.

Power
=====

Signals use M2 to M7. M8 and M9 carry the block's power mesh together with M7 straps at the same 20 um pitch, and supply comes from the top, from the chip's bumps on a 40 um grid. The static IR drop within the block is at most 2% per rail, with every 256x128 macro at 4 mW and every 256x32 macro at 1.5 mW (24.5 mW for the five large and three small macros). The chip's own drop above the block adds to it, so the chip's budget must leave the block its 2%.

The feed points are points on our M9 straps at the crossings nearest the 40 um grid. The power-source script takes their coordinates from the final layout, which does not exist yet.

.. list-table:: Feed points (block coordinates)
   :header-rows: 1

   * - Net
     - Count
     - Coordinates (um)
   * - VDD
     - see runs/
     - see runs/
   * - VSS
     - see runs/
     - see runs/

Views handed over
=================

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout of the block, base and ECO revisions
   * - LEF
     - Abstract of the block with its pins and blockages
   * - Liberty
     - Timing model of the block
   * - Netlist
     - Verilog netlist with scan stitched
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - Constraints of the modes ``func`` and ``shift``

The top Makefile builds every view from the block's routed database, for both revisions. The ECO revision adds the stricter framing rule and the SMUGGLE token kind, and its ports are the same.

The SRAM macros have only a typical Liberty view, derated by 10% for timing. Every timing and power figure that passes through them, including the block's Liberty model and the IR-drop results, is therefore an estimate.

Scan
====

There are 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]``, each within one clock domain and at most 1,000 flops long. Chains 0 to 30 are on ``clk`` and chain 31 on ``ring_clk``. In mode ``shift`` both clocks run at 100 MHz and ``scan_en`` is high. In run place-2 the ``clk`` chains held 871 flops each, the last of them 842, and the ``ring_clk`` chain held 334. The six flops of the reset synchronizers have an asynchronous clear and are not on any chain.
