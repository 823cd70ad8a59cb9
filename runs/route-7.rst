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

The stages up to detailed routing are saved in the build folder. The post-route stage (with the balance of the taps), the closure and hold
stages, finish, GDS, sign-off, our own checks and the ECO revision have not run yet.
