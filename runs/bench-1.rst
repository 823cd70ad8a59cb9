Run bench-1: mutant survivors and the reach of write-back forwarding
====================================================================

After the dispatcher change of commit ``a37abcf`` (registered pool write selects), the mutant check
was run again with ``signoff run signoff/handloom.toml --only mutants`` on the bench as it stood. It
caught 24 of the 30 mutants drawn over all modules, one fewer than before, because the changed
dispatcher moved the draw, which now holds a surviving mutant of ``pool_free_next``::

   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   note: survivor 0 (all): rtl/hl_context.sv:129: u_context.queue_head[2] inverted
   note: survivor 12 (all): rtl/hl_reset_sync.sv:12: u_core_reset.stage_1_n stuck at 1
   note: survivor 14 (all): rtl/hl_dispatch.sv:306: u_dispatch.current_index[13] stuck at 0 ...
   note: survivor 19 (all): rtl/hl_dispatch.sv:759: '!swap_valid[lane]' stuck at 1 ...
   note: survivor 26 (all): u_dispatch.pool_free[15] stuck at 0 in 'and', in the logic of u_dispatch.pool_free_next
   note: survivor 28 (all): rtl/hl_loader.sv:414: gen_lane[0].u_lane.rst inverted in 'broadcast || rst' ...

Mutant 12 releases the core reset one ``clk`` edge early, so the clear walk ends one cycle early.
Nothing at the ports could show this, since ``run_enable`` resets to 0 and ``ingress_tready`` stays
low after a core reset until a ring write sets it, and the specification gave no latency for a ring
access. We measured both from the RTL and wrote them into the specification (section Minimum reset
lengths): the walk's last edge is edge 258 after ``rst_n`` rises, and the loader decides on a read
at the third ``clk`` edge after the node raises its request, one ``ring_clk`` edge after the header.
The bench now places the release of ``rst_n`` so that a read is decided exactly on edge 258
(answered BUSY) or on edge 259 (performed), with the ``clk`` edge after the request at least 100 ps
away from it. ``test=core_reset`` does this at power-on (258) and after a core reset alone (259),
and ``test=reset_min`` after two minimum core resets (258 and 259). The reset-quiet check on
``ingress_tready`` and ``egress_tvalid`` now also runs to edge 258 instead of 256.

Mutant 26 marks pool entry 15 as used at every pop while it is free, which leaks it at the first
beat after a reset, so the pool holds 31 beats. ``test=backpressure`` now starts with the new set
``pool_fill`` (24 flows, one for each slot, a FIELD token every nine bytes) with egress held. Every
lane runs out of credits inside its first beats, and the engine must then have taken exactly 58
beats (32 pool entries, 24 active beats, 2 skid entries) when no beat has been taken for 400 cycles.
It does this twice, with a full drain in between, so that an entry that is not freed again shows in
the second fill. Both checks were first seen to fail on the sign-off's mutated netlist, in a bench
build of our own::

   minimum core reset: read decided at clk edge 258 after rst_n rose answered OK 484c0103, expected BUSY
   57 beats taken with egress held, the buffers hold 58

The bench passed 40 seeds of each of ``test=core_reset``, ``test=reset_min`` and
``test=backpressure`` before the sign-off runs.

==============================  ======================  ======================
mutant check                    before (a37abcf bench)  after (this bench)
==============================  ======================  ======================
all modules, 26 needed          24 of 30                26 of 30
control logic, 14 needed        20 of 20                20 of 20
survivors                       0, 12, 14, 19, 26, 28   0, 14, 19, 28
bench, 12 runs under ``make``   8.6 s                   11.1 to 12.9 s
==============================  ======================  ======================

The bench times are the sums of the twelve runs under ``make bench`` on a shared machine. The
unchanged runs (``test=tables``, ``test=race``) also slowed by up to half between the two
measurements after the change. The three changed runs (``core_reset``, ``reset_min`` and
``backpressure``) went from 1.23 s to 1.98 s together in the first measurement after it.

The final runs were ``--only mutants --out build/bench_h1/mut`` (``PASS mutants 2 of 2 items passed,
325 s``; 12 was caught by ``test=core_reset``, 26 by ``test=backpressure,seed=3``) and ``--only
bench,coverage --out build/bench_h1/cov`` (``PASS bench 16 of 16 items``, coverage 98.1% of lines
and 97.7% of branches). ``--only design`` also passed. The mutants check passes, so its row in
``signoff/pending`` was removed.

Four mutants survive, and we found no behaviour in the specification that a port could check to
catch them. Mutant 0 makes lane 2's queue head toggle in every cycle without a pop, so the arbiter
sees an entry only in every other cycle and two entries may be written in reverse order. A newer
write-back of a flow retires the older one, and a prefetch of a flow that is still queued forwards
from the queue, so every context stays right and only the bank's timing changes. Mutant 14 holds an
append to the incoming flow of slot 13 while that slot asks for its swap, so the beat is placed one
retry later. Mutant 19 lets a lane send swaps in consecutive cycles, so its queue can hold two
entries. The room check before every later swap and the round robin, which serves each lane within
three cycles, still leave free the entry that each push needs, so by our reasoning no write-back is
lost and some swaps are only sent a round earlier. The bench's token checks found no lost context
with it either. Mutant 28 loads the table broadcast registers in every cycle outside reset and drops
their reset. The lanes use them only with ``table_valid``, which has its own reset, apart from the
SRAM data pins while no write is made and a readback register that the loader takes only with
``table_read_valid``, so we take it to be equivalent at the ports. The sign-off's proof did not
decide it within its time.

We also looked for a way to reach write-back forwarding and a full write-back queue from the ports
(design review, DR-2). The bench cannot assert them by reference to internal signals, because
sign-off's bench rules forbid reaching inside ``dut`` and the gate-level runs have no such names. A
probe build outside the repository (the bench with read-only monitors on ``u_context`` and
``u_dispatch``) counted over all twelve runs: no forward, no cycle with both entries of a queue
valid, ``writeback_room`` never low and no refused write-back. Of 37,171 write-backs, 36,783 were
written in the first cycle after their push, 381 in the second and 7 in the third (4 in
``test=tables``, 3 in ``test=race``). The earliest prefetch of a flow was served 5 cycles after that
flow's write-back was pushed (``test=workload``, ``backpressure``, ``tables`` and ``race``). Both
limits follow from the RTL. A lane's swaps are at least three cycles apart and each bank's round
robin serves every lane within three cycles, so a queue never holds two entries. The leaving entry
is released two cycles after stage 6 and a new bind needs a compare and a decision cycle, the
prefetch register and the queue head after that. Forwarding and the room gate are therefore
exercised only by the context and dispatcher unit benches and the models. No directed top-level case
was added for DR-2, since ``test=race`` already reaches both limits and the tokens of every flow are
checked there. ``make -f tests/unit/Makefile.lane context`` passed with 245 and 10 forwards in its
two runs.

Not run: gatesim, on either netlist, with the new checks. The timed walk checks rest on the
synchronizer and request latencies stated in the specification, and a design that changes them will
fail these checks, as it should. The specification's gap list in section Verification still says
that the bench "never reached" forwarding, which is true but does not say that it cannot.
