Run final-7: the hold stage by threshold voltage, sign-off
==========================================================

The make build of final-6 up to the post-route stage (same scripts, so make kept every stage
through ``route_repair.odb``), then the new hold stage ``flow/hold_swap.tcl`` (commit
``193dab7``), finish, GDS and the layout picture, by ``make gds layout-image`` at 6 threads. The
first finish stopped on DPL-0050 (no filler for the RVT implant); the RVT fillers were added to
``FILL_CELLS`` and make ran finish and GDS again.

Why the stage
-------------

Final-6 missed hold by 5.3 ps at FF on one path, which the post-route stage had repaired to
+20 ps before its full new route. Reading that stage again showed a second cause beside the new
route: its sessions read ``detail_route.spef``, where each net named as a cell (the tree's leaf
and balance buffers drive nets named as the buffers are) was dropped by the reader as
"pin clock_leaf_268:210 not found". 2,769 nets, most of them clock nets next to the registers,
were timed with no wire. The hold stage renames them apart first (``finish.tcl`` did this
already for the netlist), and its session then read the miss at -5.29 ps, as sign-off did.

The post-route stage itself still reads its extraction with those nets dropped; that is a known
weakness of ``flow/route_repair.tcl``, listed in the README, and the hold stage after it is what
makes the final timing match sign-off.

Hold stage, from its logs::

   extract:    2769 nets renamed apart from the cells of the same name
   func, FF:   worst hold -5.29 ps before; 7 endpoints under the 5 ps margin
               _092324_ AOI21x1 L to R                   record_context[816]/D  -2.37 ps
               record_context[720] SDFHx1 L to R        record_context[816]/D  +5.40 ps
               writeback_context[105] SDFHx1 L to R     context_register[48]/SI +5.03 ps
               record_context[826] SDFHx1 L to R        context_register[78]/SI +10.52 ps
               hold29527, hold59333 BUFx2 L to R        data_register[59]/SI    +6.41 ps
               writeback_context[74] SDFHx1 L to R      context_register[52]/SI +12.01 ps
               _090309_ AOI21x1 L to R                   record_context[952]/D   +6.76 ps
               8 cells made RVT, worst hold +5.03 ps after
   shift, FF:  +5.03 ps, 0 endpoints under the margin
   func, SS:   setup through each swapped cell 132.5 to 767.7 ps; 0 taken back; worst
               setup +27.16 ps

``signoff run signoff/handloom.toml --record``::

   SIGNOFF FAIL handloom (not signed off): 27 passed; failed: slack
   fail pending/*: nothing fails under the pending row handloom:slack: remove the row

Every slack item passed; the one failure is the pending row for slack, which had nothing left
to cover and was removed (commit ``334b481``). With it gone the same figures give no failed
check.

====================================  ==================  ==================
figure (sign-off)                     final-6             final-7
====================================  ==================  ==================
setup WNS func SS (ps)                +27.2               +27.2
hold WNS func FF (ps)                 -5.3 (2 endpoints)  +5.0
hold WNS func TT / SS (ps)            +2.4 / +12.6        +12.7 / +23.1
hold WNS shift SS / FF (ps)           +12.6 / -5.3        +23.1 / +5.0
clock-pin slew, worst (ps)            43.1                43.1
port-register skew (ps)               37.5                37.5
clock skew, sign-off figure (ps)      71.1                71.1
IR drop, worst rail                   0.84%               0.84% (5.9 mV)
power (mW, workload)                  54.2                54.2
placed cells                          125,517             125,517
routing markers, DRC, LVS             0, 0, clean         0, 0, clean
====================================  ==================  ==================

Excerpts of sign-off's reports (``build/signoff/handloom``)::

   timing/func/SS/setup.rpt  worst in group clk: egress_tready (input port) to
                             u_event.order_count[5], slack +0.0272 ns
   timing/func/FF/hold.rpt   worst in group clk: gen_lane[1].u_lane.writeback_context[105] to
                             gen_lane[1].u_lane.gen_staging[3].context_register[48]/SI, +0.0050 ns
   ir/VDD.log                Worstcase IR drop: 5.89e-03 V, Percentage drop: 0.84 %
   ir/VSS.log                Worstcase IR drop: 5.30e-03 V, Percentage drop: 0.76 %

LVS and DRC pass with the eight RVT cells and the RVT fillers beside LVT cells.

Own checks (``make own-checks``): four-state reset check PASS, SLVT 0.05% PASS, utilization
PASS, clock tree at SS 424.8 ps of insertion (FAIL, limit 350) and 77.7 ps of skew, at FF 280.0
and 57.5 ps (PASS). The scan shift check first failed: Icarus could not compile the kit's RVT
flop model, because the kit guards its primitives by one macro name for every flavor, so the
RVT copies were skipped after the LVT ones. With each flavor's guard renamed
(``scripts/own/scan_shift.py``) it flushed all 32 chains (27,785 scan flops, 334 to 886 a
chain) over 950 cycles of 10 ns. Only the clock-tree check fails, on insertion, which stands in
``signoff/pending``.

The layout picture ``runs/layout.png`` is this run's GDS; run clean-1 made the same picture from its own GDS (same DEF, byte for byte).

Release run
-----------

``signoff run signoff/handloom.toml --release --out build/signoff/release_handloom`` on the
same database, after the pending row for slack was removed::

   PASS  slack        45 of 45 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS handloom: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off passes at its release bars. The design as a whole is still not signed off, because
our own clock-tree check misses clock insertion (424.8 ps at SS against 350 ps), which the
signoff command does not measure.
