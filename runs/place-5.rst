Run place-5: placement of the residency policy with a pool of 40 entries
=========================================================================

``make place``, ``make check-floorplan`` and ``signoff run signoff/handloom.toml --early`` on the
RTL of commit ``e007ce9`` (the residency policy and a pool of one entry per slot and 16 more) in
a build folder of its own, at the pinned 12 threads, beside benches on the machine. The aim was
to see, before a full layout, whether the larger dispatcher fits the outline fixed at RTL freeze
and keeps placement timing.

===================================  ==========================  ==========================
figure                               release-4 (pool of 32)      place-5 (pool of 40)
===================================  ==========================  ==========================
cells after synthesis                68,552                      75,988
cell area with the scan growth       14,219 um2                  15,638 um2
starting utilization in the outline  52.59%                      55.93%
placed utilization                   n/a                         58.18% (rule 51 to 60%)
longest scan chain                   n/a                         964 flops (rule 1,000)
setup, func, slow, placement         n/a                         +13.2 ps, TNS 0
setup on the trial global route      n/a                         -23.45 ps (ideal clocks)
hold, func / shift, slow             n/a                         +13.8 / +8.2 ps
===================================  ==========================  ==========================

The outline is 257.580 x 171.720 um in both (``CORE_ROWS`` 620). ``make check-floorplan``
passed 9 of 9 rules, and the early sign-off run passed lock, placement, exceptions, constrained
and sdc (``SIGNOFF PARTIAL`` as an early run gives). The pool of two entries a slot had given
58.30% starting, 60.34% placed and chains of 1,034 flops in the same outline, which broke both
rules. Its layout is run release-5.
