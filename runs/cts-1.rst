Run cts-1: the tool's tree, and hold repair that ran out of buffers
===================================================================

The first clock tree was built by ``flow/cts.tcl`` on the database of run place-3 (first build).
The SRAM clock pins were disconnected, ``clock_tree_synthesis`` ran with ``BUFx16f`` at the root,
``BUFx4``, ``BUFx8`` and ``BUFx12f`` as tree buffers and the clock wires on M5, and each SRAM was
then hung on the nearest register leaf. The constraints were read again with the tree built, and
timing was repaired with both corners in one session (hold at the fast corner, 10 ps margin).

The builder split the clock as follows::

   [INFO CTS-0011]  Clock net "clk" for macros has 202 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 6017 sinks.
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 6622
   [INFO CTS-0100]  Leaf buffers 697
   [INFO CTS-0102]  Path depth 6 - 7

The 202 "macro" sinks are the clock gates. Their own subtrees add three buffer levels below each
gate, and the builder's latency balancing then put six ``BUFx16f`` delay buffers ahead of the
register tree. The repair stopped::

   [INFO RSZ-0046] Found 18015 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -92.745 | -139601.797 | u_context.u_bank_0.u_ram/wd_in[95]
       final |       1 |   18078 |            0 |    +5.3% | -70.138 | -42875.113 | u_context.u_bank_0.u_ram/wd_in[54]
   [ERROR RSZ-0060] Max buffer count reached.

so no cts.odb was written, and insertion and skew were not measured by the report script. What we
have comes from the worst hold paths at the fast corner and from a count of the failing endpoints in
a session of the tree alone.

==========================  ===================  ==============================
                            tool tree (cts-1)    trial: ``-no_insertion_delay``
==========================  ===================  ==============================
setup WNS before repair     -220.9 ps            -98.4 ps
hold WNS before repair      -92.7 ps             -168.3 ps
failing SI pins             9,578                7,671
failing D pins              748                  1,092
failing SRAM inputs         590                  16
gated flop clock (fast)     239.4 ps             315.8 ps
free flop clock (fast)      about 296 ps         182.3 ps
==========================  ===================  ==============================

In the trial the SRAMs were hung one level above the nearest leaf. The setup misses are all at clock
gate enables (``u_dispatch.gen_pool[16].u_gate.u_icg/ENA``). Setup repair took them from -220.9 to
-37.8 ps.

The cause is the depth of the gated branches. A clock gate sits where a register leaf would, and its
own subtree then adds about 130 ps at the fast corner. The builder either leaves the gated flops that
much late (trial) or delays the whole register tree past them by about 57 ps (cts-1). Either way
the scan shift paths, which join neighbouring flops with no logic, miss hold by the skew. Two smaller
faults add to it. The nearest leaf for a context bank was 42.8 um from its clock pin, which cost
51.3 ps of wire, against a library hold time of 50 ps at the SRAM inputs. Two ``BUFx12f`` that
placement's repair had put on the clk net near the port (``wire15291``, ``wire15292``) add 45 ps
to every sink.

Planned next, in this order: take the placement buffers off the clk net before the tree, clock
the gates from an upper level of the register tree so that the gated flops land with the free ones,
balance the remaining gated leaf nets by ``insert_buffer``, and give each SRAM a clock buffer of its
own at its pin. Hold repair will still need several thousand buffers on the chains, so its buffer
limit will have to be raised. The clock tree step took 16 minutes including placement, and the
trial 4 minutes.
