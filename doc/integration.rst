==========================
handloom integration notes
==========================

handloom is one HTTP/1.x parsing engine, delivered as a flat ASAP7 block with ten SRAM macros, and the chip places twelve of them on one clock spine. Payload comes in on the west edge from the reassembly unit that abuts it, tokens go out on the east edge to the classifier across a channel, and the register ring, the clocks and the resets enter at the southwest corner. Ports, registers and ring frames are specified in the Interface specification. This note gives what the chip needs to place and connect the block.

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

The clock ports expect a ``BUFx4_ASAP7_75t_R`` driver. The measured insertion delay and skew of each corner are in ``runs/``.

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
     - The ring node ignores words until the first ``ring_in_start``

The table image survives a core reset, so a core reset needs only a CONTROL write to restart. A ring reset drops the response of an access in progress, and the access may have been performed.

Register ring
=============

The engines are chained ``ring_out`` to ``ring_in`` between a ring master's output and input. A frame is addressed by hop count, so the first engine after the master is hop 0 and no engine needs an ID strap. The ring master must have at most one request outstanding and wait for its response. It should also give up after a time-out, because a ring reset can lose a response. Loading one table image takes 320 four-word write frames per engine.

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
     - South, by the southwest corner
     - ``ring_clk``
     - 2.2 ns
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``scan_*``
     - South, east of the ring
     - Both, in shift
     - 4 ns of 10 ns
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF

Every output comes straight from a flop and every ingress input is registered at the port, so the budgets hold at any abutment that meets them. ``rst_n`` and ``ring_rst_n`` are asynchronous and carry no budget. The timing reports of both revisions are in ``runs/``.

Power
=====

Signals use M1 to M7. M8 and M9 carry the block's power mesh and take supply from the top, from the chip's bumps on a 40 um grid. The static IR drop within the block is at most 2% per rail, with every 256x128 macro at 4 mW and every 256x32 macro at 1.5 mW. The chip's own drop above the block adds to it, so the chip's budget must leave the block its 2%.

The feed points are points on our M9 straps at the crossings nearest the 40 um grid. Their coordinates come from the floorplan and power-grid scripts of the final layout.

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

There are 32 chains, each within one clock domain, on ``scan_in[31:0]`` and ``scan_out[31:0]``. In mode ``shift`` both clocks run at 100 MHz and ``scan_en`` is high. Chain lengths are reported by the scan stitch run in ``runs/``.
