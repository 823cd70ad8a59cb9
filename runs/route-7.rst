Run route-7: the present RTL laid out again, with the clock changes of run cts-7
===============================================================================

The present RTL (with the TRANSFER_OTHER op, commit ``8b1caa8``) is laid out from synthesis by
make in the main checkout, stage by stage, at the pinned 12 threads, with the flow of commit
``7ea041d``: SLVT second-stage clock drivers, eight taps, and the post-route balance of the taps
(runs/cts-7.rst). The ECO stage's last repair has the setup buffers of run eco-23.

Stages so far
-------------

==================  =======================================================================
stage               result
==================  =======================================================================
synthesis           75,974 cells
placement           setup +21.90 ps at SS (placement parasitics, ideal clocks)
clock tree          3,459 second-stage drivers SLVT; eight taps, 12 trunk buffers, 35 pads;
                    taps balanced to 335.9 to 350.1 ps at the tree stage; after the tree's
                    repair setup -12.49 ps, hold +7.94 ps
shift hold          shift hold +22.60 ps
global route        first route -70.28 ps setup, -34.45 ps hold; one repair round (898
                    buffers of the design repair, 1 for setup, 744 for hold) and a second
                    route: setup +1.60 ps, hold -12.14 ps, no overflow
detailed route      41,963, 6,249 and 4,496 violations after iterations 0 to 2, 0 at the end;
                    908,259 um of wire; 1 h 10 min
==================  =======================================================================

The post-route stage started at the end of the session. Its shift sessions read -84.52 ps of
shift hold at SS before repair and +20.05 ps after, -22.57 and +0.86 ps at FF. Its func session
balanced the taps on the routed extraction at SS (after resizing the clock drivers over their
slew bounds), from ``build/flow/reports/clock_balance.txt``::

   latest unpadded tap 356.3 ps at SS (routed extraction), earliest pin floor 286.3 ps
   clock_trunk_0 earliest 331.7 latest 357.0 ps, 9 pads of 16.6 ps, 0 removed
   clock_trunk_2 earliest 311.5 latest 342.8 ps, 6 pads of 16.7 ps, 0 removed
   clock_trunk_3 earliest 305.6 latest 348.1 ps, 5 pads of 16.8 ps, 0 removed
   clock_trunk_5 earliest 340.3 latest 363.5 ps, 7 pads of 16.9 ps, 0 removed
   clock_trunk_7 earliest 326.2 latest 361.4 ps, 4 pads of 16.7 ps, 0 removed
   clock_trunk_8 earliest 330.2 latest 368.8 ps, 3 pads of 16.8 ps, 1 removed
   clock_trunk_10 earliest 318.8 latest 387.0 ps, 1 pads of 22.8 ps, 1 removed
   clock_trunk_11 earliest 311.6 latest 356.3 ps, 0 pads of 0.0 ps, 0 removed

So on the detailed route the far tap reads 356.3 ps, against 345.1 ps at the tree stage, and the
tap of ``clock_trunk_10`` is 30.7 ps over it with a single pad to take off: after the balance it
would stand near 364 ps, and its latest pin, not the trunk, then sets the insertion. On the detailed route's extraction, before
the clock drivers were resized, that pin is ``gen_lane[0].u_lane.gen_staging[4].context_register[11]``
(380.7 ps, behind a clock gate); why it is so late has not been looked at yet. The rest of the post-route stage (timing
repair, the route of the whole block), the closure and hold stages, finish, GDS, sign-off, our
own checks and the ECO revision did not run in the session; the stages up to detailed routing
are saved in the build folder.
