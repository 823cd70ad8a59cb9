Run place-4: the 3:2 floorplan with the dispatcher beside the ingress pins
==========================================================================

Final-2 showed the east third of the core almost empty and the dispatcher with its 8,192-bit
beat pool smeared around the macro columns at a placement density of 0.62. Its setup misses
were 939 of the worst 1,000 endpoints at the pool's clock-gate enables, where the pop decision
and the free-entry decode fanned out to 2,087 cloned gates. Placement read +14.1 ps and global
routing -256.0 ps on the same database, so the placement figure steered nothing.

This run carries four changes:

- The dispatcher decodes each pool entry's write select a cycle ahead and registers it, and the
  skid entries' gates take their enables from registers only (RTL commit ``a37abcf``).
- The die is held at 3:2 at no more than the outline of the 52% sizing: 257.580 x 171.720 um
  (44,231 um2, against 44,722 um2 before). The row count steps by 8 rows for the SRAM pin
  tracks, so the die lost 8 rows and the core is 253.260 x 167.400 um at 52.59%.
- The macro row is flush with the east edge and the last lane faces west into a 24 um channel of
  its own, which leaves the west 80 um of the core, beside the ingress pins, to the dispatcher.
  The egress pins keep to the east edge below the last lane's macros.
- Placement density is 0.56, from the mean row utilization of final-2 (0.47 placed, 0.54 after
  the tree and hold buffers), and the signal wire RC is the routed layer split of final-2
  (2.885e-2 kOhm/um, 0.172 fF/um, against the platform's 3.23e-2 and 0.173).

Detailed placement ends with a trial global route, and setup is read on its parasitics::

   worst slack max -2.79        (trial global route, ideal clocks)
   tns max -18.93
   worst slack max 15.11        (placement parasitics)

=======================  ===========  ===========
figure                   final-2      place-4
=======================  ===========  ===========
die (um)                 257.2x173.9  257.6x171.7
setup WNS, placement     +14.1        +15.1
setup WNS, trial route   n/a          -2.8
setup WNS, routed tree   -256.0       see cts-5
hold WNS, placement      +13.8        +13.8
shift hold, placement    -7.4         +19.2
=======================  ===========  ===========

A repair on the trial route's parasitics stopped on EST-0104 (inconsistent parasitics state) in
the placement session, with and without the incremental router around it, so the trial route
only reports. At -2.8 ps over 13 endpoints there was little for it to do. The floorplan check
passed with the new orientation rules (last lane facing west from the east edge, end channel
24 um)::

   PASS outline: core 253.260 x 167.400 um, aspect 1.513
   PASS macro_places: 8 macros as planned
   PASS scan_chains: 32 chains, 27785 flops, longest 886
