Run place-1: first placement at four lanes
==========================================

The first run through placement (floorplan, grid, scan swap, global placement, stitching,
detailed placement) used the RTL of commit ``d7f166e`` at LANES = 4, before the lane count was
settled. Timing was read at the slow corner with 5% derates, 28 ps uncertainty and placement
parasitics.

=====  ================  ================  ==============
mode   setup WNS (ps)    setup TNS (ps)    hold WNS (ps)
=====  ================  ================  ==============
func   -168.9            -115,358          -4.2
shift  +773.8            0                 -7.0
=====  ================  ================  ==============

The failing endpoints were grouped by register (worst slack, count)::

   -168.9      5  u_dispatch.bind_target_number <- u_dispatch.current_index
   -132.0     32  u_dispatch.bind_target <- u_dispatch.current_index
   -123.1      8  u_lane.u_length.offset_sum_4 <- u_lane.record_context
   -109.9      8  u_lane.u_length.times_ten_4 <- u_lane.record_context
    -66.3      5  u_loader.refused_count <- u_lane.record_context
    -58.4      4  u_lane.offer_byte <- u_dispatch.late_slot
    -49.0   4691  u_dispatch.active_data <- u_dispatch.grant_slot
    -30.0      1  u_length.decimal_5 <- u_length.digit_value_4

Every group is a path that the RTL must shorten, not a placement problem. The dispatcher's
bind-target search and its same-cycle bypass from the transfer mux to the offer are each one stage
too deep, and the grant select fans out to every active register. The length unit adds the offset
and multiplies the accumulator by ten in the stage that also selects the slot's context. The loader
takes ``lanes_idle`` straight from the lanes' turn logic. These were handed back to the RTL with a
target of +60 ps at placement. The hold misses at the input ports are left to the repair after the
clock tree.
