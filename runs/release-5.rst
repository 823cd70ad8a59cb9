Run release-5: make signoff of the residency policy, stopped at detailed routing
=================================================================================

``make signoff`` on a fresh clone of commit ``4601e31`` (the residency policy with a pool of
40 entries, the four-state check's release order and the post-route estimate of nets not as
routed) in a folder of its own, with build/ empty, at the pinned 12 threads, started at
06:31:18. A CI trial ran beside it at the lowest priority until 07:05. The run was stopped by
hand in its detailed route at 07:47, because its global route had not met timing.

Stage times (from the databases' time stamps): synthesis to placement 14 min, the clock tree
14 min, shift hold 5 min, global route and repair 33 min.

=====================================  ===========================  ===========================
figure                                 release-4 (pool of 32)       release-5 (pool of 40)
=====================================  ===========================  ===========================
cells after synthesis                  68,552                       75,988
hold buffers of the tree stage         6,524                        10,284
hold buffers of the shift-hold stage   515                          6,787
tree stage, func, slow                 n/a                          setup -1.23 ps, hold +7.17
first global route, before repair      -65.58 ps, TNS -4,137 ps     -56.29 ps, TNS -2,036 ps
end of the repair (its own figure)     +3.26 ps                     +0.52 ps
second global route                    +10.89 ps, TNS 0             -69.29 ps, TNS -18,924 ps
overflow, both routings                0                            0
=====================================  ===========================  ===========================

On the second routing 411 endpoints missed setup at SS, every one in the dispatcher:
``pool_link`` (240), ``pool_free`` (40), ``entry_leaving`` (18), ``current_index`` (13) and the
40 pool clock-gate enables. 367 of the worst paths start at the ``run_enable`` register of
CONTROL (the worst: 14 stages to ``pool_link[5][1]``, an INVx4 of 154 ps on the long net to the
dispatcher, and the capture clock 49 ps earlier than the launch). The other worst paths start
at ``active_pointer`` (-43.0 ps, 2 endpoints) and ``fifo_read_pointer`` (-7.3 ps, 38).

Cause: the stage repairs outside the incremental router, so every net that the repair changes
is timed on its old guides, and the estimate reported a missing route at 1,000 pins before its message limit
(EST-0026). The repair read +0.52 ps at its end, and the routing of its result read -69.29 ps.
Release-4 had the same blind spot and came out at +10.89 ps.

A session on this run's global-route database (by hand, not by make) repaired and routed again
twice: -21.42 ps (TNS -55.35 ps, hold -1.31) after one round and +0.92 ps (TNS 0, hold -2.25)
after two. The stage now runs such rounds itself until setup is met on the routing or three
rounds have run (``GR_REPAIR_ROUNDS``, commit ``a46476c``). Its databases up to the shift-hold
stage are those of this run, and the flow went on from them in run route-6.
