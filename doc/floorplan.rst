========================
handloom floorplan notes
========================

Data in handloom moves west to east, and the floorplan follows it. The eight SRAM macros stand in one row along the north edge, flush with the east edge of the core. The west 80 um of the core, beside the ingress pins, is left to the dispatcher and its beat pool, and the event unit sits against the east edge by the egress pins. The outline and the pins are given in the handloom integration notes.

Macros
======

There are two kinds of macro, and each has all its pins on one long, vertical face, on M4:

* ``fakeram_256x128``, 16.72 x 84 um: the two context banks and the three transition tables. Each has 266 signal pins.
* ``fakeram7_256x32``, 8.36 x 42 um: the three state tables. Each has 74 signal pins.

A macro's logic belongs at its pin face, so the face decides where the logic goes. We stand the macros in columns with their faces turned towards each other in pairs, so that two units share the routing of one channel. ``R180`` turns the face east and ``MX`` keeps it west, and both flip the macro north to south. The flip brings the state table's read data up against the transition table's address, which is the path of stages 1 and 2 of the lane loop. Each state table stands under its transition table, 1.92 um below it and aligned to the same face.

.. list-table:: The macro row from west to east (run place-4, x in um)
   :header-rows: 1

   * - Item
     - From
     - To
     - Width
     - Face
   * - Dispatcher region (core west edge to bank 0)
     - 2.160
     - 81.810
     - 79.650
     -
   * - Bank 0 (``R180``)
     - 81.810
     - 98.530
     - 16.720
     - East
   * - Context channel
     - 98.530
     - 118.530
     - 20.000
     -
   * - Bank 1 (``MX``)
     - 118.530
     - 135.250
     - 16.720
     - West
   * - Pair gap
     - 135.250
     - 147.258
     - 12.008
     -
   * - Transition table 0 (``R180``), state table 0 at 155.618 to 163.978
     - 147.258
     - 163.978
     - 16.720
     - East
   * - Lane channel, lanes 0 and 1
     - 163.978
     - 197.964
     - 33.986
     -
   * - Transition table 1 (``MX``), state table 1 at 197.964 to 206.324
     - 197.964
     - 214.684
     - 16.720
     - West
   * - End channel, lane 2
     - 214.684
     - 238.700
     - 24.016
     -
   * - Transition table 2 (``MX``), state table 2 at 238.700 to 247.060
     - 238.700
     - 255.420
     - 16.720
     - West

Every transition table and bank spans y = 85.560 to 169.560 um, flush with the top of the core, and every state table spans y = 41.640 to 83.640 um. The stack is 127.92 um tall, so a band of 39.48 um runs across the whole core under it. Positions snap to the 0.054 um site grid, which is why the channels read a few nanometres off their settings.

Columns and orientations
========================

The context banks face each other across the context channel, and the context manager's logic is placed in it and west of bank 0. Transition tables 0 and 1 face each other across the lane channel, which lanes 0 and 1 share. Bank 1 and transition table 0 stand back to back at the pair gap, which no pin faces.

With three lanes, lane 2 has no partner. In the earlier floorplan (runs place-3 to final-2) the row started at the west edge of the core, and transition table 2 faced east into open core. Run final-2 found the east third of the core nearly empty in its layout picture, with the dispatcher and its 8,192-bit pool spread around the macro columns at a placement density of 0.62, so the dispatcher's enables crossed most of the die. The row now stands flush with the east edge instead, and transition table 2 turns west into an end channel of its own. Its back is against the core edge, so no core is lost behind it, and the dispatcher gets the west 80 um beside the ingress pins.

The placement of place-4 shows the effect. The dispatcher's named cells have their centre of area at x = 77.5 um, against 104.9 um in the placement of run place-3, and 57% of their area lies west of bank 0, against 45%. In each lane 95 to 100% of the registers that meet the macro pins (the state row, the table read data and the table write staging word) are placed in the lane's own column, while the slot contexts (about 1,400 staging and record flops a lane) lean west towards the context banks.

Channel widths
==============

The row takes 173.6 um of the 253.26 um core width: five 16.72 um macros (83.6 um) and 90 um of channels and gaps. The remaining 79.65 um in the west is the dispatcher's.

.. list-table:: Channels
   :header-rows: 1

   * - Channel
     - Width
     - Pin faces
     - Logic
   * - Context channel
     - 20 um
     - 2 x 266 pins
     - Context manager
   * - Pair gap
     - 12 um
     - none
     - None assigned
   * - Lane channel
     - 34 um
     - 2 x (266 + 74) pins
     - Pin-side logic of lanes 0 and 1, about 17 um each
   * - End channel
     - 24 um
     - 266 + 74 pins
     - Pin-side logic of lane 2

The context channel and the lane channel keep the widths of the earlier floorplan, where global routing had no overflow (run route-2) and detailed routing ended with no violation (run final-2). Lane 2 has the 24 um end channel to itself, against about 17 um for each lane in the shared channel. The west side of the end channel is the back of transition table 1, which has no pins.

The channels are kept open for routing in three ways:

* Every macro carries a 2 um halo, cut out of the rows by the tap step, which keeps cells out and leaves room for the grid straps and the pin access.
* Every channel and the pair gap get a soft placement blockage 6 um deep at their south mouth, between the halos, because that is where global routing overflows when the placer packs logic into the opening.
* The core's top edge sits 4 rows past a multiple of 8 rows. Rows are 0.27 um and M4 tracks 0.048 um, so 8 rows are exactly 45 tracks, and the flipped macros then put their M4 pins on track. The stack gap of 1.92 um is 40 tracks, so the state tables stay on track as well. All 1,552 macro signal pins of place-4 are on the M4 track grid, by a check on its floorplan database.

Placement density
=================

The placement target density is 0.56, down from 0.62. The mean row utilization of final-2 was 0.47 after placement and 0.54 after the clock tree and the hold buffers. A target just above the final figure makes the placer use the whole core instead of packing the cells around the macros.

Congestion
==========

The first global route of the new floorplan (run route-4) ended with no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              834428        310093           37.16%             0 /  0 /  0
   M3             1249276        490310           39.25%             0 /  0 /  0
   M4              959243        259016           27.00%             0 /  0 /  0
   M5             1012503         85104            8.41%             0 /  0 /  0
   M6              720719        143405           19.90%             0 /  0 /  0
   M7              767891          1209            0.16%             0 /  0 /  0
   Total          5544060       1289137           23.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 947992 um

The router needed three extra iterations to get there. The congestion report that it wrote on the way lists eight edges, spread over the core, with a usage of 65,535, the counter value below zero that also stopped run route-2.

.. list-table:: Global routing before and after
   :header-rows: 1

   * - Figure
     - route-2 (earlier floorplan)
     - route-4
   * - Overflow
     - 0
     - 0
   * - Usage of all layers
     - 25.74%
     - 23.25%
   * - Wire length
     - 1,046,916 um
     - 947,992 um
   * - Routed nets
     - 95,650
     - 101,117

Detailed routing of the new floorplan ended with no violation in runs final-4 to final-6 (0 router markers, 0 DRC markers at sign-off), each time with the whole block routed again on its guides after the post-route repair.
