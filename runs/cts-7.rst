Run cts-7: the tree of the present RTL, taps and second-stage drivers
======================================================================

Closure-1's own clock-tree check read 383.4 ps of insertion at SS against the 350 ps limit
(release 1.1: 358.2 ps). Its latest pin, ``u_dispatch.gen_pool[36].data[105]``, hangs from the
tap over the dispatcher: three trunk buffers and five pads (16.6 to 17.0 ps each) to the tap, then
the tap's tree and an ICGx4 clone of 42.7 ps. Read per tap on the sign-off extraction, the eight
taps ended between 360.2 and 383.4 ps, although the tree stage had balanced them to 353.4 to
368.1 ps on placement parasitics:

==============  ==========  ==========================  ===========================
tap driver      pads        tree stage (ps)             sign-off extraction (ps)
==============  ==========  ==========================  ===========================
clock_trunk_0   9           354.7                       360.2
clock_trunk_2   7           366.3                       376.5
clock_trunk_3   6           368.1                       374.7
clock_trunk_5   7           359.5                       372.5
clock_trunk_7   5           360.3                       383.4 (dispatcher)
clock_trunk_8   3           353.4                       372.8 (dispatcher)
clock_trunk_10  1           357.1                       368.0
clock_trunk_11  0 (far)     362.0                       363.6
==============  ==========  ==========================  ===========================

So two things set the figure: the far tap's own tree (363.6 ps), and taps that the routing made
later than their estimate by up to 23 ps, above all those over the dense dispatcher.

Trials at the tree stage
------------------------

Each figure is the latest tap after balancing, as the tree stage reports it
(``build/flow/reports/clock_trunk.txt``: the latest register or macro clock pin under each tap
at SS, placement parasitics, clock wires at the trunk's RC). The first four start from
closure-1's ``clock_gates.odb``, the others from this run's (the present RTL, placed afresh).

==================================================================  ===========  ====================
trial                                                                latest (ps)  note
==================================================================  ===========  ====================
8 taps, LVT second-stage drivers (closure-1's settings)              368.1        reference
16 taps                                                              360.7
8 taps, SLVT second-stage drivers                                    358.4
16 taps, SLVT second-stage drivers                                   351.3
16 taps, SLVT, this run's placement                                  372.2        far tap 368.9
the same, sink clusters 8/20, 12/15, 6/20 or 16/15 um                372.2        no clusters built
the same, a buffer every 25 um of tree wire                          372.2
24 taps, SLVT                                                        390.1        unequal taps
32 taps, SLVT                                                        372.9        far tap 366.0
8 taps, SLVT (taken)                                                 350.1        far tap 345.1
==================================================================  ===========  ====================

Under sixteen taps each tap has 188 drivers, too few for the builder to cluster them, so the
last level of its tree drives the clock-gate clones directly; on this run's placement one such
net under the far tap took 18 clones and 53.8 fF, with 38.2 ps of wire delay, and the far tap
read 368.9 ps. Eight taps keep the leaf clusters. The second-stage drivers (clock-gate clones
and small gates, leaf buffers of ungated flops, SRAM buffers; 3,459 cells) now take their SLVT
twins at the tree stage (``CLOCK_SECOND_STAGE``), which takes the same delay off every clock
path: about 10 ps at the tree stage on closure-1's placement.

Balance on the routing
----------------------

The post-route stage (``flow/route_repair.tcl``, func session) now times every tap by its
latest register clock pin on the routed extraction at SS, after the clock drivers are resized
for slew and before the timing repair, and takes pads off a padded tap that is later than the
latest unpadded tap by more than half a pad's delay, as long as no clock pin under it comes
earlier than ``CLOCK_BALANCE_SKEW_PS`` (70 ps) below that tap. The timing repair then sees the
new arrivals, and the route session routes the merged nets with the rest.

A trial of the balance step alone on closure-1's ``detail_route.odb`` and its extraction (before
the post-route stage had resized the clock drivers, so its figures are not those of sign-off)
found the unpadded far tap at 361.8 ps and the padded taps at 358.8 to 398.7 ps, and took one
pad off six taps; their earliest register clock pins (316.6 to 340.2 ps) stayed above the floor
of 291.8 ps. On that database, before any repair, the worst hold of both corners went from
-12.50 to -12.91 ps.

The figures of the layout made with these settings are in the run record of that layout.
