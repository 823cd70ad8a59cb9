Run cts-2: capped hold repair, so that the clock tree stage completes
====================================================================

The tree is the one ``flow/cts.tcl`` built in cts-1, on the placement of commit ``b3e83eb``. Only
the repair changed. Setup is repaired first, as before, and hold repair then runs with a margin
of 0 ps (``HOLD_MARGIN_PS``) and a cap of 40% buffers (``HOLD_BUFFER_PERCENT``). A stop at the cap
(RSZ-0060) is caught, the buffers already placed are kept, and the stage goes on to legalize and
write ``cts.odb``. We take the remaining misses as they are, so that the layout can be routed and
judged once in full.

The tree came out close to cts-1::

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 6600
   [INFO CTS-0100]  Leaf buffers 680
   [INFO CTS-0102]  Path depth 5 - 6
   [INFO CTS-0036]  inserted 42 delay buffers

Setup repair took the clock gate enables from -194.1 to -4.2 ps. Hold repair did not reach the
cap. It gave up by itself after 12,039 buffers (+3.5% area)::

   [INFO RSZ-0046] Found 10594 endpoints with hold violations.
       final |       0 |   12039 |            0 |    +3.5% | -60.097 | -46762.043 | u_context.u_bank_0.u_ram/wd_in[86]
   [WARNING RSZ-0066] Unable to repair all hold violations.

With a 10 ps margin, cts-1 had stopped at 18,078 buffers on the cap. The stage, with the first
report session, took 7 minutes 42 seconds on 6 threads and left 96,471 cells to the legalizer.

The timing below was read after the stage, one session for each mode and corner, with placement
parasitics and the built tree. Slack is in ps.

=====  ======  =========  =========  ========  ==========
mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
=====  ======  =========  =========  ========  ==========
func   slow    -34.9      -58.3      -51.8     -13,718.2
func   fast    +188.5     0          -60.4     -45,933.6
shift  slow    +722.7     0          -42.4     -242.5
shift  fast    +826.1     0          -31.1     -190.6
=====  ======  =========  =========  ========  ==========

Clock arrival at the sinks of clk (func mode) was as follows.

======  ==================  ===========  ==========  =========
corner  insertion max (ps)  mean (ps)    skew (ps)   SRAM clock pins (ps)
======  ==================  ===========  ==========  =========
slow    539.1               463.7        120.1       478.7 to 539.1
fast    336.8               286.1        77.4        291.1 to 336.8
======  ==================  ===========  ==========  =========

The worst hold misses are at the context bank's data inputs. The bank's clock pin is hung on a
leaf 21.2 um away and arrives 336.8 ps after the root at the fast corner, against about 230 ps at
the flops that feed it, and the SRAM wants 50 ps of hold on top. The transition tables' inputs
miss by about 56 ps for the same reason, and some ring_clk paths (``ring_data`` to
``ring_address``) by 56 ps. Buffers on those paths can't mend a skew of this size, which is why
the repair gave up. The cure lies in the tree, not in the repair.

Open points:

- The stage's report target stopped at ``report_clock_skew -clocks clk`` with ``can't read
  "clks"``, a fault in the tool's own Tcl for that option, and its gated count named only 5 of the
  gated flops. The report script has since been changed for both. The figures above were made
  before that change, by a copy of the script without ``-clocks``, so the skew report there
  covers both clocks, and the split into free and gated flops is not given. The partial report
  that the failed target left was deleted, so that make does not take it as done.
- Hold is not met at any corner in either mode, and setup misses by 34.9 ps at the slow corner.
