Runs
====

One row per run of the flow. Slack is at the slow corner with placement parasitics and ideal clocks
up to placement, in ps; hold is the worst of both modes. From place-4 on, the tree stage reads placement
parasitics and global route its own. Each run has a record in this folder.

==========  ===========  =========================  ========  =========  ========  ==========  =====  ==================
run         RTL commit   stage reached              func WNS  func TNS   hold WNS  overflow    DRC    cell area (um2)
==========  ===========  =========================  ========  =========  ========  ==========  =====  ==================
synth-1     d7f166e      synthesis, LANES 4 and 3   n/a       n/a        n/a       n/a         n/a    15,993 / 12,807
place-1     d7f166e      detailed placement (4)     -168.9    -115,358   -7.0      not run     n/a    19,519 placed
place-2     (05:06 RTL)  detailed placement         -1.6      -8.3       +10.8     not run     n/a    12,044 synthesized
place-3     b3e83eb      detailed placement         +14.1     0          -7.4      not run     n/a    see place-3
cts-1       (05:28 RTL)  clock tree, hold failed    -37.8     n/a        -70.1     not run     n/a    +5.3% hold buffers
cts-2       b3e83eb      clock tree, capped hold    -34.9     -58.3      -60.4     not run     n/a    +3.5% hold buffers
cts-3       b3e83eb      cloned gates, tree         -9.1      -10.3      -37.1     not run     n/a    +0.6% second pass
route-1     b3e83eb      global route (of cts-2)    -130.4    -4,036     -141.2    0           n/a    97,627 cells
route-2     b3e83eb      global route (of cts-3)    -256.0    n/a        -72.0     0           n/a    detail route stopped
final-1     b3e83eb      GDS, sign-off (route-1)    -116.0    -4,221     -151.5    0           0      97,627 cells
route-3     b3e83eb      detail route, make         -125.1    -97,653    -53.3     0           0      route repair stopped
final-2     b3e83eb      GDS, sign-off (route-3)    -180.6    -142,030   -71.3     0           0      96,619 cells
place-4     a37abcf      placement, 3:2 floorplan   +15.1     0          +13.8     n/a         n/a    75,007 cells
cts-4       a37abcf      leaf buffers, balance      -10.3     -10.3      -43.6     not run     n/a    +16,029 hold buffers
cts-5       a37abcf      12-sink leaf clusters      +8.8      0          -15.0     not run     n/a    +15,204 hold buffers
route-4     a37abcf      global route (cts-5 tree)  +1.9      0          -15.4     0           n/a    0 overflow
final-3     a37abcf      detail route, sign-off     +7.6      0          -52.9     0           77     54 Rect Only markers
repair-1    a37abcf      post-route, incremental    -4.85     n/a        -17.75    0           n/a    stopped on DRT-1231
eco-1       a37abcf      ECO patch on final-3       +10.7     n/a        -30.6     0           n/a    +479 / -361 cells
route-5     a37abcf      global route, shift stage  -13.3     -39.3      -9.3      0           n/a    +6,614 shift buffers
final-4     a37abcf      post-route, full reroute   +7.0      0          -46.7     0           0      101,904 cells
eco-2       a37abcf      ECO on final-4, routed     +7.0      n/a        -34.1     0           n/a    equiv: 353 registers
eco-3       a37abcf      proved ECO patch, final-4  n/a       n/a        n/a       n/a         n/a    equiv PASS, +256 cells
final-5     a37abcf      make build, post-route     +1.95     0          -47.5     0           0      124,944 cells
eco-4       a37abcf      proved ECO on final-5      -908.3    n/a        -45.4     0           0      +1,362 / -1,102 cells
final-6     a37abcf      gates timed in shift       +27.2     0          -5.3      0           0      125,517 cells
eco-5       a37abcf      ECO on final-6, placement  +9.42     n/a        +5.37     n/a         n/a    not routed
final-7     a37abcf      hold stage, sign-off       +27.2     0          +5.0      0           0      125,517 cells
eco-6       a37abcf      ECO on final-7, sign-off   -296.1    -10,180    +4.3      0           0      +1,523 / -1,101 cells
eco-7       a37abcf      ECO, scaled estimate       -220.9    n/a        +5.03     n/a         n/a    764 buffers, stopped
clean-1     a37abcf      make signoff, empty build  +27.2     0          +5.0      0           0      125,517 cells (= final-7)
eco-8       a37abcf      ECO, refined patch         -326.7    -7,614     +4.3      0           0      +1,299 / -1,018 cells
eco-9       a37abcf      ECO, whole-block route     -298.6    n/a        -38.4     0           n/a    721 buffers, stopped
eco-10      a37abcf      ECO, base nets kept        n/a       n/a        n/a       n/a         n/a    stopped on ODB-0372
eco-11      a37abcf      ECO, new guides, sign-off  -349.1    -61,090    -33.1     0           0      +1,614 / -1,018 cells
eco-12      a37abcf      ECO, repair on the route   -59.9     n/a        -26.6     0           n/a    route killed (memory)
eco-13      a37abcf      ECO, base guides restored  -45.2     -380.4     +3.6      0           0      +1,739 / -1,018 cells
release-1   a37abcf      make signoff, empty build  n/a       n/a        n/a       n/a         n/a    killed (memory)
eco-14      a37abcf      ECO, global-route repair   -229.7    n/a        -21.1     0           n/a    placement only, stopped
eco-15      a37abcf      ECO, three route repairs   -0.6      -0.6       +5.0      0           0      +1,375 / -1,018 cells
eco-16      a37abcf      ECO, round the macros      n/a       n/a        n/a       n/a         n/a    375 buffers, stopped
eco-17      a37abcf      ECO, last repair by size   +11.0     0          +5.1      0           0      +1,376 / -1,018 cells
release-2   a37abcf      make signoff, empty build  +27.2     0          +5.0      0           0      = final-7; ECO = eco-8
cts-6       a37abcf      trunk and taps, tree       -9.4      -138.0     +7.3      not run     n/a    +8,236 hold buffers
final-8     a37abcf      GDS, sign-off, new tree    +10.6     0          +5.7      0           0      113,092 cells
final-9     a37abcf      global route, stopped      -274.1    -10,474    -8.3      iterating   n/a    trunk on M6 and M7
repair-2    a37abcf      incremental routes         n/a       n/a        n/a       n/a         0      no DRT-1231 in either
release-3   a37abcf      make signoff, empty build  +5.7      0          +5.4      0           0      113,516 cells; ECO +7.8 ps
eco-18      a37abcf      ECO keeps the clock wires  +9.2      0          +5.1      0           0      +1,375 / -1,065 cells
eco-19      a37abcf      ECO route, wires held      n/a       n/a        n/a       n/a         1      first route only
eco-20      a37abcf      ECO to sign-off, by hand   +17.8     0          +6.4      0           171    +1,375 / -1,065 cells
eco-21      a37abcf      ECO stage by make          +14.0     0          +5.4      0           0      +1,366 / -1,065 cells
release-4   69de834      make signoff, unfinished   +10.9 GR  n/a        -5.8 GR   0           n/a    68,552 synthesized
place-5     e007ce9      placement, pool of 40      +13.2     0          +8.2      n/a         n/a    75,988 synthesized
release-5   4601e31      global route, stopped      -69.3 GR  -18,924    -17.4 GR  0           n/a    75,988 synthesized
route-6     a46476c      GDS, sign-off failed       -11.7     -512       +7.5      0           0      125,730 placed
closure-1   a46476c      closure stage, sign-off    +3.4      0          +7.5      0           0      125,731 placed
eco-22      a46476c      ECO on closure-1, unended  -55.3     n/a        n/a       0           0      +1,217 patch cells
cts-7       8b1caa8      tree-stage trials          n/a       n/a        n/a       not run     n/a    350.1 ps at the tree stage
eco-23      a46476c      ECO last repair only       +10.3     n/a        n/a       n/a         n/a    3 setup buffers
route-7     8b1caa8      detail route, 0 markers    +1.6 GR   0 GR       -12.1 GR  0           0      75,974 synthesized
route-8     8b1caa8      detail route, stopped      +1.6 GR   0 GR       -12.1 GR  0           n/a    75,974 synthesized
route-9     8b1caa8      GDS, sign-off failed       +4.0      0          +5.1      0           0      slew: 21 pins over
closure-2   8b1caa8      closure fix, sign-off      +10.0     0          +5.1      0           0      124,782 placed
route-10    8b1caa8      GDS, sign-off not read     +9.7      0          +5.2      0           n/a    see route-10
release-6   8b1caa8      make signoff, empty build  +9.7      0          +5.2      0           0      124,796 placed
eco-24      8b1caa8      ECO last repair trials     n/a       n/a        n/a       n/a         n/a    repeater chains
eco-25      8b1caa8      ECO by make, setup missed  -23.6     -41.7      +6.2      0           0      125,055 placed
==========  ===========  =========================  ========  =========  ========  ==========  =====  ==================

Clock tree: tree stage against routed
-------------------------------------

Our own clock-tree check at SS in the func mode (latest register or macro clock pin from the
port, and the spread to the earliest). The tree-stage figure is read on placement parasitics
(cts-5: the tree stage's report; cts-6 and release-3: the latest tap after balancing), the routed
one on the finished layout: from release-6 on on the sign-off extraction (SS.spef); up to
route-10 the check looked for that extraction under names that sign-off does not write and read
the flow's own extraction (final.spef) in its place, without saying so.

==================  ==============  ================  ==============  =============
tree of run         tree stage      routed (run)      routed skew     routed at FF
==================  ==============  ================  ==============  =============
cts-5               406.3 ps        424.8 (final-7)   77.7 ps         280.0 ps
cts-6               347.8 ps        358.6 (final-8)   80.4 ps         258.1 ps
release-3           347.8 ps        358.2 (base)      63.4 ps         254.1 ps
release-3           347.8 ps        357.2 (ECO)       61.8 ps         255.4 ps
release-3           347.8 ps        358.2 (eco-20)    63.3 ps         254.2 ps
release-3           347.8 ps        358.2 (eco-21)    63.1 ps         254.2 ps
closure-1           368.1 ps        383.4 (base)      70.1 ps         269.8 ps
route-7             350.1 ps        not finished      n/a             n/a
route-9             350.1 ps        365.1 closure-2   66.7 ps         264.9 ps
release-6           350.1 ps        351.0 (base)      55.5 ps         261.8 ps
release-6           350.1 ps        353.9 (eco-25)    56.3 ps         264.1 ps
==================  ==============  ================  ==============  =============

final-7's tree is cts-5's settings with eight slow leaves enlarged (final-6), so its tree-stage
figure is cts-5's. Release-3's ECO revision has the base's tree cells, routed again by the ECO's
route sessions on the base's guides.
