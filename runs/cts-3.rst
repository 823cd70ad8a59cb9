Run cts-3: clock gates cloned into the register tree
======================================================

This run splits every large clock gate before the tree and builds a single tree over flops, gates
and SRAM buffers. ``flow/clock_gates.tcl`` ran on the place.odb of the first build and
``flow/cts_next.tcl`` (now ``flow/cts.tcl``) on its result, both in ``build/flow_cts`` with 6 threads and the settings of
``flow/config.mk`` (root ``BUFx16f``, tree buffers ``BUFx4``, ``BUFx8`` and ``BUFx12f``, clock wires
on M5, hold margin 10 ps). The numbers before repair come from ``cts_tree.odb``, which the tree
stage writes ahead of repair, and the numbers after it from ``cts.odb``. Both were read in one
OpenROAD session per mode and corner with placement parasitics, by a script that counts arrivals
the way ``flow/report_timing.tcl`` does.

Structure
---------

A gate whose load is over 6 fF (flop pins at 0.5 fF plus an estimate of the wire at 0.17 fF/um) is
swapped to ``ICGx4`` and its flops are bisected by location until each group stays under 16 fF. Each
group gets a clone at its centroid, named ``<gate>_clone<N>``, with the gate's own CLK, ENA and SE
nets. The limit comes from sign-off's clock-pin slew of 60 ps at typical, which ``ICGx1`` meets only
up to about 6 fF, or four or five spread-out flops. With ``ICGx1`` kept for every clone the same
bisection gave 5,660 clones, so the stronger master was used::

   clock_gates: 208 gates, 2087 clones        (37 gates kept as they were)
   [INFO RSZ-0038] Inserted 590 buffers in 164 nets.

The second line is the enable and scan_en nets, which now fan out to the clones. Each SRAM clock pin
gets a ``BUFx6f`` at the pin, which the tree stage then moves from its leaf net to the net that
drives the leaf. The tree is built with ``-no_insertion_delay`` and ``-clk_nets {clk_trunk
ring_clk}``, so the gates are plain sinks and get no subtree of their own::

   [INFO CTS-0010]  Clock net "clk_trunk" has 8301 sinks.
   [INFO CTS-0018]     Created 1643 clock buffers.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 7.

No buffer sat on the clk net in place.odb. The two ``BUFx12f`` of cts-1 came from
``-repair_clock_nets`` driving the 200 um from the port to the root, which the builder puts at the
centre of the sinks. A ``BUFx16f`` at the port now drives that wire, with one repeater from the
repair. The root buffer must be FIRM, because the builder moved it to the centre while it was only
PLACED.

Results
-------

Insertion is the latest arrival at a flop or SRAM clock pin from the clk port, and skew is the
latest minus the earliest. Hold counts are endpoints with negative slack in the func mode at the
fast corner (shift in parentheses).

==================================  ====================  ====================  ===================
                                    cts-1                 cts-3, before repair  cts-3, after repair
==================================  ====================  ====================  ===================
insertion slow / fast               not measured          398.5 / 260.6 ps      398.5 / 260.6 ps
skew slow / fast                    not measured          70.0 / 48.9 ps        70.0 / 48.9 ps
gated minus free flops, mean, fast  about -57 ps          +23.6 ps              +23.6 ps
hold-failing endpoints, fast        10,916 (SI, D, SRAM)  2,540 (100)           222 (14)
hold-failing endpoints, slow        not measured          1,025 (8)             38 (6)
hold buffers added                  18,078, stopped       --                    12,792
setup WNS func slow / fast          -220.9 ps / --        -214.2 / +186.6 ps    -9.1 / +203.9 ps
hold WNS func slow / fast           -- / -92.7 ps         -79.1 / -55.3 ps      -24.3 / -28.2 ps
setup WNS shift slow / fast         --                    +727.4 / +828.5 ps    +727.7 / +828.7 ps
hold WNS shift slow / fast          --                    -37.1 / -29.9 ps      -37.1 / -29.9 ps
==================================  ====================  ====================  ===================

Repair ended as follows, in the session of both corners with scan_en left free::

   [INFO RSZ-0046] Found 11535 endpoints with hold violations.
       final |       0 |   12792 |            0 |    +3.8% | -28.571 | -1333.842 | gen_lane[1].u_lane.state_row[19]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Setup repair took the clock gate enables from -214.2 to -18.1 ps in that session. Most of the 11,535
endpoints were within the 10 ps margin rather than failing.

Second hold pass
----------------

The same two scripts were run again in ``build/flow2`` on the same place.odb, with the hold margin
at 10 ps and one change to the repair. After the buffer pass, hold repair runs once more with the
``HB1xp67`` to ``HB4xp67`` delay cells freed from the dont-use list, and they are put back on it
afterwards, so no other repair can pick them. The tree and the first pass came out exactly as
above. The second pass cleared what the first had left::

   [INFO RSZ-0046] Found 1588 endpoints with hold violations.
       final |       0 |    1511 |            0 |    +0.6% |  10.001 |   0.000 | u_dispatch.gen_pool[12].data[119]$_DFF_P_/SI

The stage took 7 minutes 49 seconds on 6 threads. The reports of ``flow/report_timing.tcl`` on that
``cts.odb``, one session per mode and corner with placement parasitics, read as follows (ps).

=====  ======  =========  =========  ========  ========
mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
=====  ======  =========  =========  ========  ========
func   slow    -9.1       -10.3      +14.2     0
func   fast    +203.9     0          +7.0      0
shift  slow    +727.7     0          -37.1     -117.8
shift  fast    +828.7     0          -29.9     -166.9
=====  ======  =========  =========  ========  ========

The shift mode still misses hold. Among the five worst paths per group that the reports list are
the reset removal checks from the ``rst_n`` and ``ring_rst_n`` ports into the first synchronizer
stages (up to 37.1 ps at slow), the ``egress_tready`` and ``scan_in[20]`` ports, and two register
paths, ``u_core_reset_to_ring.stage_1_n`` to ``stage_2_n`` (12.2 ps at slow) and
``node_out_data[17]`` to ``node_out_data[13]`` (13.5 ps at fast). The repair session reads only the
func constraints, with scan_en free, so it does not see the shift mode's own port delays and clock
settings. The full list of shift endpoints was not counted. Routing of this database is recorded in route-2.

What failed and what was not checked
------------------------------------

Insertion at the slow corner is 398.5 ps against the limit of 350 ps. The path is the port, the root
buffer, one repeater, seven tree levels and the clock gate. Skew is within 80 ps at both corners, but
the gated flops still arrive 41 ps (slow) and 24 ps (fast) after the free ones, because the gate
sits where the free flops have their leaf buffer's output.

One trial moved every gate from its leaf net to the net above, and removed the 471 leaf buffers
left without a load. The upper nets were then overloaded. Insertion rose to 429.7 ps and skew to
100.8 ps at the slow corner, and the hold-failing endpoints at the fast corner rose to 4,808. That
step is not in ``flow/cts_next.tcl``.

After the buffer pass alone, 222 SI endpoints still missed hold at the fast corner by up to 28.2
ps. The second pass with delay cells clears them (see above), but setup still misses by 9.1 ps at
the slow corner. In the shift mode OpenSTA passes no edge through a gate whose SE is
held at 1, so only the free flops and the SRAMs are timed there. The clock-pin slew was read at the
slow and fast corners only (53.9 and 29.3 ps), not at typical, where sign-off judges it.
``flow/report_timing.tcl`` stopped on the func reports of this stage (``can't read "clks"`` in
``report_clock_skew``), and its gated group compared escaped and unescaped instance names, so it
found almost no gated flops. Both are fixed for the second pass. The skew report now calls the
tool's underlying command for clk, and the group is looked up by database name. It counts 21,404
gated flops, 6,017 free ones and 8 SRAMs. The swap of the split gates to ``ICGx4`` has not been
through sign-off's equivalence check. The first pass was not routed.
