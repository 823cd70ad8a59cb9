# handloom

handloom is an HTTP/1.x parsing engine for a DPI SmartNIC. It takes reassembled TCP payload as
256-bit AXI4-Stream beats tagged with a flow ID, walks every flow's bytes through a table-driven DFA
in three interleaved eight-slot lanes, and sends method, target, field and message-boundary tokens to
the classifier on a 128-bit AXI4-Stream. Flow contexts for 512 flows live in two SRAM banks, and the
tables are loaded over a 200 MHz register ring. The block is flat in ASAP7 at 1.06 GHz, with eight
SRAM macros.

## Targets and results

![layout of run release-6, the base of the present RTL](runs/layout.png)

Status: **the base of the present RTL is signed off; its ECO revision is not.** Run eco-25
(runs/eco-25.rst) made the pair of the present RTL (RTL of `8b1caa8`) on this machine at the pinned
12 threads in one build folder
that started empty. The base is `make gds` with the flow of commit `00f245f` (the head's
closure-fix, hold, finish and GDS stages, run again from its closure database, wrote the same
DEF byte for byte); it is release-6's layout (runs/release-6.rst), and its sign-off at commit
`ec8772c` gave SIGNOFF PASS with 28 checks, recorded with release-6's figures. The ECO
revision is `make eco-signoff` at commit `ec8772c` on that base, the first made with the last
repair's repeater chains and its check rounds. It is proved equivalent, moves 25 cells (0.019%)
and no macro, keeps every clock net's wires, and passes every check of the signoff command but
one: **setup at SS, -23.6 ps** on lane 0's path from `record_context[652]`, that is
`record_context[5][CTX_SMUGGLE]`, to `token_valid` (2 of 63,680 endpoints, -41.7 ps in all), listed in
`signoff/pending`. The slew limit, which `eco_cell_912/A2` broke in the run of `a89a4bc`
(419 ps at SS), is met at every corner. The last ECO revision that passed sign-off is release
1.1's (run release-3, RTL of `a4643a3`); it lacks the reset repair, the header-rate repair and
the Transfer-Encoding op, which only the present RTL holds. The open targets, each in
`signoff/pending` with its figures, cause and attempts:

- Setup at SS of the ECO revision: -23.6 ps (eco-25). Every slew on the path is now under
  53 ps; what is left is length. The patch places each new cell at the centre of its pins, and
  the cells of this path zigzag over about 520 um of Manhattan travel between a register and an
  endpoint 196 um apart, with the capture clock 47 ps earlier than the launch clock. The last
  repair's check rounds did not converge: each timed its new cells' nets by the placement
  estimate, and each round's route read 29 to 35 ps worse than its estimate (-2.0 ps after the
  second route, -14.5 and -23.6 ps after the two check rounds), and the last round's route is
  handed on unchecked.
- Clock insertion in our own clock-tree check, on the sign-off extraction: 351.0 ps at SS in
  the base, 1.0 ps over the limit of 350 ps and under the 358.2 ps that release 1.1 listed;
  skew 55.5 ps, met; 261.8 ps (skew 50.4 ps) at FF. The two far taps without pads set it
  (clock_trunk_11, latest at `gen_lane[2].u_lane.gen_staging[5].context_register[74]`). The
  ECO revision (eco-25), which keeps every clock net's wires: 353.9 ps at SS, under 358.2 ps;
  skew 56.3 ps; 264.1 ps (skew 52.4 ps) at FF, at the same pin.
- Starting utilization in our own check: 55.93% against 52 +- 1%, because the repairs below added
  7,436 cells after RTL freeze and the outline stays the one fixed at freeze.

Our own clock-tree check read, up to route-10, the flow's extraction (`final.spef`) in place of
the sign-off extraction: it looked for the latter under names that sign-off does not write
(slow.spef and fast.spef for SS.spef and FF.spef) and fell back without saying so; closure-2's
figures are on the flow's extraction. It now
reads the sign-off extraction and prints the file that it reads. On release-6 it reads 351.0 ps
at SS, as a per-tap reading of route-10's layout on the flow's extraction did.

What changed in the RTL since release 1.1:

- Resets. Each reset pin passes two plain flops of its domain's clock, the port registers
  (`ingress_tready`, `egress_tvalid`, every `ring_out_*`) take 0 at the third edge that sees the
  pin low and the logic behind them at the fourth, and `core_in_reset` is a catch flop and two
  plain `ring_clk` flops. So no output changes between clock edges, and no port takes a transfer
  at an edge at which the logic behind it is cleared (handloom interface, section Resets at the
  ports). Two bench checks show the fault of the earlier gates: every output is watched for a
  change between edges of its own clock, and beats are offered through a core reset.
- Header rate. A staged next flow takes its slot at the end of every beat, a flow that leaves
  with beats listed is bound again, and the pool holds one entry per slot and 16 more (40).
  `test=workload` gives 3.0000 bytes per cycle at 32 flows and at 64 (seed 1, three lanes), and
  every one of the 30 runs of `make own-rate` (32 to 64 flows, three and four lanes) meets
  `LANES` bytes per cycle within the window's allowance. Mutants: 27 of 30 (the survivors are
  listed in the specification's known gaps). The dispatcher adds 7,436 cells (75,980 after
  synthesis).
- Transfer-Encoding over several field lines. A new action op (12, TRANSFER_OTHER) clears
  `chunked` at the CR of a Transfer-Encoding line whose last coding is another one, so the
  framing follows the final coding of the whole list, as for the same list in one line:
  `chunked` then `gzip` in two lines with Content-Length 3 gives HEADERS_END(1) in both
  revisions (HEADERS_END(2), and SMUGGLE(1) in the ECO revision, before). The `framing` and
  `eco_framing` sets carry both cases of the specification's known-gap entry that this closes.
- The standard table image (run bench-2, then the op above): the grammar reads a Transfer-Encoding list
  over all its field lines, its last coding deciding, takes obs-text in a reason phrase, white
  space before a chunk extension and any method token. It is loaded over the ring, so it needs
  no layout of its own.

The flow changed too. The finish stage renames apart a net that keeps a port's name without the
port (release-4's `egress_tkeep[8]` fault). The post-route stage estimates every net that is not
as routed after reading the extraction (release-4 signed off five scan-enable pins at 0.253 ns
against 0.25). The global-route stage repairs and routes again, up to three rounds, until setup
is met on the routing (route-6: -69.29, -31.34 and -16.32 ps). A closure stage
(`flow/closure.tcl`, `make closure`) now follows the post-route stage. A clock buffer whose far
sinks are over the clock-pin slew bound gets a clone among them, whose nets the ECO's held route
routes with every other wire kept, and LVT cells on paths short of setup at SS get their SLVT
twins, which need no new wire. On route-6's databases it cloned the ring clock buffer that sat
80 um from its registers (108.72 to 51.12 ps at TT) and made six cells SLVT (-11.69 to +3.37 ps
at SS), in 11 minutes (runs/closure-1.rst). The clock tree takes the SLVT twins of its
second-stage drivers (clock-gate clones and small gates, leaf buffers, SRAM buffers), and the
post-route stage balances the taps once more on the routed extraction: a padded tap that the
routing made later than the latest unpadded tap loses as many pads as bring its latest pin to
that tap or earlier, as far as the skew allows (runs/cts-7.rst; the rounding to the nearest pad
count that route-9 used left two taps late), and then sizes the buffers and clock gates on the
latest clock pin's path below its tap, one size at a time while the latest pin comes earlier
(`flow/clock_tails.tcl`). A closure-fix stage (`make closure-fix`) runs the ECO's last repair
(`flow/eco_fix.tcl`) on the closure database with the scan-enable tree timed: route-9's post-route
route left 21 pins over the 250 ps slew limit that no later stage looked at, and on closure-2 the
stage put the far loads of both nets behind two buffers and made five cells SLVT for setup.

Layouts of the present RTL: run route-8 (`make` from an empty build folder) stopped in detailed
routing when its session ended; run route-9 (`make gds layout-image` from an empty build folder,
2 h 40 min) failed sign-off on slew alone; run closure-2 went on from route-9's closure database
with the closure-fix stage and passed. Run route-10, the head's flow from route-9's detailed route,
reached GDS and wrote its sign-off record, but its verdict was lost with its machine; run
release-6, `make signoff` at the head from an empty build folder, made the same layout and passed.

Layouts of the RTL before the Transfer-Encoding op: run release-5 (`make signoff` on a fresh clone, runs/release-5.rst)
was stopped at detailed routing for its global-route timing; run route-6 (runs/route-6.rst)
went on from its shift-hold database with the new global-route stage to GDS and failed sign-off
on setup and clock slew; run closure-1 added the closure stage and passed. So closure-1 was made
stage by stage across three runs, not by one `make signoff` from a clean checkout, and its
stage digests equal those of the commit that added the closure stage.

| target (the specification's) | present RTL, base (release-6, made again in eco-25) | present RTL, ECO revision (eco-25) | present RTL, base (closure-2) | RTL before the Transfer-Encoding op, base (closure-1) |
|---|---|---|---|---|
| core clock 1.06 GHz (943 ps), setup at SS (estimate) | +9.7 ps, met | -23.6 ps, **missed** (2 endpoints; listed) | +10.0 ps, met | +3.4 ps, met |
| hold, 8 ps uncertainty, SS to FF (estimate) | +5.2 ps FF, +12.8 ps TT, +26.9 ps SS, both modes, met | +6.2 ps FF, +14.4 ps TT, +26.9 ps SS, both modes, met | +5.1 ps FF, +12.2 ps TT, +13.6 ps SS, both modes, met | +7.5 ps FF, +17.7 ps TT, +33.1 ps SS, both modes, met |
| clock insertion at most 350 ps (own check) | 351.0 ps SS, 261.8 ps FF (open; under release 1.1's 358.2 ps) | 353.9 ps SS, 264.1 ps FF (open; under release 1.1's 358.2 ps) | 365.1 ps SS, 264.9 ps FF, flow's extraction (open; over release 1.1's 358.2 ps) | 383.4 ps SS, 269.8 ps FF (open) |
| clock skew at most 80 ps (own check) | 55.5 ps SS, 50.4 ps FF | 56.3 ps SS, 52.4 ps FF | 66.7 ps SS, 53.8 ps FF | 70.1 ps SS, 46.1 ps FF |
| clock-pin slew at most 60 ps at TT | 49.8 ps worst, met | 52.7 ps worst, met | 53.3 ps worst, met | 51.1 ps worst, met |
| port-register skew at most 47.15 ps | 33.9 ps | 33.9 ps | 33.9 ps | 35.5 ps |
| slew, capacitance, fanout | none over | none over | none over | none over |
| routing, DRC, LVS | clean (0 markers) | clean (0 markers) | clean (0 markers) | clean (0 markers) |
| static IR drop at most 2% (bump pads) (estimate) | 1.13% (7.9 mV), worst rail | 1.13% (7.9 mV), worst rail | 1.13% (7.9 mV), worst rail | 0.92% (6.4 mV), worst rail |
| header rate, 3 bytes per cycle at three lanes | 3.0000 at 32 and at 64 flows (bench `test=workload`) | 3.0000 at 32 and at 64 flows (ECO bench) | 3.0000 at 32 and at 64 flows (bench `test=workload`) | 3.0000 at 32 and at 64 flows |
| outline at most 44,723 um2, 3:2 | 257.580 x 171.720 um, 44,231 um2 (1.500) | the base's | 257.580 x 171.720 um, 44,231 um2 (1.500) | the same |
| starting utilization 52% (own check) | 55.93% (open) | the base's | 55.93% (open) | 55.93% (open) |
| SLVT at most 32% of cells (own check) | 3.09% (the tree's second-stage drivers) | 3.24% | 3.09% (the tree's second-stage drivers) | 0.39% |
| scan chains of at most about 1,000 flops | 32 chains, 339 to 964 flops, all flushed (own check) | 32 chains, 339 to 964 flops, all flushed (own check) | 32 chains, 339 to 964 flops, all flushed (own check) | 32 chains, 339 to 964 flops, all flushed (own check) |
| bench, coverage, mutants | 16 bench items, 98.2% lines, 97.8% branches; mutants 27 of 30 | 16 bench items, 98.2% lines, 97.8% branches; mutants 27 of 30 | 16 bench items, 98.2% lines, 97.8% branches; mutants 27 of 30 | 16 bench items, 98.2% lines, 97.8% branches; mutants 27 of 30 |
| ECO disturbance: at most 1% of cells moved, about 120 gates a lane | the ECO revision's column | 25 cells moved (0.020% in sign-off, 0.019% of standard cells in the own check), no macro; 1,485 added, 1,226 removed, 259 net against at most 360; all 3,386 clock nets with the base's wires (own check) | ECO revision not laid out | ECO revision not finished (eco-22) |
| power on the workload (estimate) | 56.5 mW | 56.6 mW | 56.6 mW | 55.7 mW |
| placed cells | 124,796 | 125,055 | 124,782 | 125,731 |

Rows marked estimate rest on the SRAM macros' typical-only Liberty views, which are derated by
10% for timing, so their figures are estimates. The figures of releases 1.0 and 1.1 follow
below.

Release 1.1 is run release-3 (runs/release-3.rst): one `make signoff` on a fresh clone of
commit `a4643a3` with build/ empty, at the pinned 12 threads, with nothing else running on the
machine (15 cores, 47 GB), started at 18:27:26 and ended at 22:29:51, **4 h 02 min** for both
revisions (the base to GDS in 1 h 34 min, the ECO half in 2 h 29 min from the base's GDS, beside
the base's sign-off). Its base gave SIGNOFF PASS with 27 checks, and its ECO revision SIGNOFF
PASS with 29 checks; both were recorded in `runs/signoff.csv`, where closure-1's base figures have since replaced the base's. Our own checks pass on both but
the clock tree at SS (insertion 358.2 and 357.2 ps; skew 63.4 and 61.8 ps, met; at FF 254.1
and 255.4 ps, met), so `make signoff` exited with an error, as it must while an own check
fails. `make handoff` and `signoff run --release` ran on both revisions of that run, in its
clone: see the tables below. The hand-off views come from it.

Release 1.0 was run release-2, `make signoff` on a fresh clone of `aa86406` at 6 threads (4 h
47 min); its ECO figures were those of run eco-17 on final-7 (below). From release 1.0 to 1.1
the base flow changed in its clock distribution and its hold repair, and the RTL did not:

- The clock goes from the port on a designed trunk (doc/plan.rst, section Clocking and modes):
  SLVT buffers every 70 um on a rectilinear Steiner tree to eight taps at the centres of equal
  groups of clock gates and leaf buffers, the tree builder's trees under the taps, the taps
  balanced by trunk buffers at a measured step and outlying clock gates padded. Clock insertion
  went from 424.8 to 358.2 ps at SS, 8.2 ps over the limit, and skew from 77.7 to 63.4 ps. The
  trunk was routed on M4 and M5 at the minimum width; run final-9 held it to M6 and M7, where
  its wires would be three times as wide, but its global route did not converge
  (runs/final-9.rst).
- The scan chains are reordered by clock leaf once the tree is built, and every session that
  reads an extraction names the nets apart from the cells. Hold buffers fell from 43,941 to
  33,338, placed cells from 125,517 to 113,516 and power from 54.2 to 53.4 mW.
- The flow runs at 12 threads, pinned. With those threads and the fewer hold buffers the whole
  `make signoff` of both revisions takes 4 h 02 min, with the ECO stage's two routes of the
  block (release-2 took 4 h 47 min at 6 threads with the earlier ECO stage of one route).

| target (the specification's) | release 1.0, base (release-2; final-7) | release 1.0, ECO revision (eco-17) | release 1.1, base (release-3) | release 1.1, ECO revision (release-3) |
|---|---|---|---|---|
| core clock 1.06 GHz (943 ps), setup at SS (estimate) | +27.2 ps, met | +11.0 ps, met | +5.7 ps, met | +7.8 ps, met |
| hold, 8 ps uncertainty, SS to FF (estimate) | +5.0 ps FF, +12.7 ps TT, +23.1 ps SS, both modes, met | +5.1 ps FF, +12.9 ps TT, +23.0 ps SS, met | +5.4 ps FF, +17.2 ps TT, +26.4 ps SS, both modes, met | +7.0 ps FF, +17.9 ps TT, +31.3 ps SS, met |
| reset removal (shift) | met | met | met | met |
| clock insertion at most 350 ps (own check) | 424.8 ps SS, 280.0 ps FF (open) | 431.6 ps SS, 284.0 ps FF (open) | 358.2 ps SS, 254.1 ps FF (open) | 357.2 ps SS, 255.4 ps FF (open) |
| clock skew at most 80 ps (own check) | 77.7 ps SS, 57.5 ps FF | 80.0 ps SS (at the limit), 59.1 ps FF | 63.4 ps SS, 52.0 ps FF | 61.8 ps SS, 52.9 ps FF |
| clock-pin slew at most 60 ps at TT | 43.1 ps worst, met | 42.8 ps worst, met | 44.5 ps worst, met | 45.5 ps worst, met |
| port-register skew at most 47.15 ps | 37.5 ps | 37.7 ps | 36.4 ps | 36.3 ps |
| slew, capacitance, fanout | none over | none over | none over | none over |
| routing, DRC, LVS | clean (0 markers) | clean (0 markers) | clean (0 markers) | clean (0 markers) |
| static IR drop at most 2% (bump pads) (estimate) | 0.84% (5.9 mV), worst rail | 0.84% (5.9 mV) | 1.06% (7.4 mV), worst rail | 1.09% (7.6 mV) |
| header rate, 3 bytes per cycle at three lanes (release 1.1 measured at 64 flows only; present RTL: 3.0000 at 32 and at 64 flows) | 3.0000 (bench `test=workload`) | 3.0000 | 3.0000 | 3.0000 |
| outline at most 44,723 um2, 3:2 | 257.580 x 171.720 um, 44,231 um2 (1.500) | the base's | 257.580 x 171.720 um, 44,231 um2 (1.500) | the base's |
| starting utilization 52% (own check) | 52.59% | the base's | 52.59% | the base's |
| SLVT at most 32% of cells (own check) | 0.05% | 0.20% | 0.41% | 0.59% |
| scan chains of at most about 1,000 flops | 32 chains, 334 to 886 flops, all flushed (own check) | 32 chains, all flushed (own check) | 32 chains, 334 to 886 flops, reordered by leaf, all flushed (own check) | 32 chains, all flushed (own check) |
| bench, coverage, mutants | 12 runs, 98.1% lines, 97.7% branches; mutants 26 of 30 | ECO bench passes; mutants 26 of 30 | 12 runs, 98.1% lines, 97.7% branches; mutants 26 of 30 | ECO bench passes; mutants 26 of 30 |
| ECO disturbance: at most 1% of cells moved, about 120 gates a lane | ECO revision not yet laid out | 47 cells moved (0.037%); 1,376 added, 1,018 removed, 358 net against at most 360 | | 27 cells moved (0.022%); 1,369 added, 1,065 removed, 304 net against at most 360 |
| power on the workload (estimate) | 54.2 mW | 54.4 mW | 53.4 mW | 53.5 mW |
| placed cells | 125,517 (8 of them RVT, from the hold stage) | 125,875 | 113,516 | 113,820 |

Rows marked estimate rest on the SRAM macros' typical-only Liberty views, which are derated by 10% for timing, so their figures are estimates.

`signoff run --release` (the release bars, under which nothing may be open):

| configuration | layout | verdict |
|---|---|---|
| `signoff/handloom.toml` | release-3, base (in the release clone) | SIGNOFF PASS, 29 checks passed, lock and record compared |
| `signoff/handloom_eco.toml` | release-3, ECO revision (in the release clone) | SIGNOFF PASS, 30 checks passed, lock and record compared |
| `signoff/handloom.toml` | release-2, base (release 1.0) | SIGNOFF PASS, 28 checks passed; lock not applicable in that clone |
| `signoff/handloom_eco.toml` | eco-17 (release 1.0's ECO figures) | SIGNOFF PASS, 30 checks passed |

The hand-off views of closure-1's base: `make handoff-base` after the run, with nothing rebuilt,
wrote GDS, LEF, Liberty at SS and at FF (each corner in a session of its own), netlist, SPEF and
the SDC of both modes under `build/flow/handoff/` (8 minutes). The hand-off views of release 1.1: `make handoff` in the release clone after the run, with nothing
rebuilt, wrote GDS, LEF, Liberty at SS and at FF (each corner in a session of its own), netlist,
SPEF and the SDC of both modes for each revision under `build/flow/handoff/` and
`build/eco/flow/handoff/` (9 minutes).

The design is flat, so there is no flat-timing script across a hierarchy: the sign-off's own
timing of the whole layout is the only timing.

The layout is finished by three stages after detailed routing. The post-route stage
(`flow/route_repair.tcl`, `make route-repair`) repairs shift hold one corner a session, with the
clock gates timed as sign-off times them (`flow/icg_views.tcl`), clones clock gates and enlarges
tree buffers over their slew bounds, repairs slew, setup and functional hold at a 20 ps margin,
and routes the whole block again on its guides, because the incremental detailed route stopped
on DRT-1231 at untouched pins (run repair-1). The closure stage (`flow/closure.tcl`, `make closure`, above) comes next. That new route
moves hold by up to some 25 ps, so the hold stage (`flow/hold_swap.tcl`, `make hold-swap`)
follows: on the extraction of the routed
block it gives LVT cells on paths short of hold at FF their RVT twins, which have the same
footprint and pins, so no wire changes, and takes a swap back if setup through the cell at SS
falls under 10 ps. In final-7 it made 8 cells RVT and took the last miss of final-6 (-5.3 ps)
to +5.0 ps; in release-3 it made one cell RVT (+1.5 to +5.4 ps).

The extraction reader drops the parasitics of every net that has the name of a cell (the tree's
leaf buffers drive nets named as they are), so up to release 1.0 the post-route stage's sessions
timed 2,769 nets, most of them clock nets beside the registers, with no wire. Every session that
reads an extraction now renames those nets apart first (`flow/nets.tcl`), the post-route stage
too, and the trunk's nets are named apart when they are made. The post-route stage still routes
the whole block again, and its hold margin of 20 ps, which that new route calls for (measured in
final-8, runs/final-8.rst), put 17,918 buffers on shift paths in release-3 (17,796 in final-8)
whose hold was already met at a smaller margin. Run repair-2
routed final-8's post-route change incrementally, keeping the wires that the stage kept, with
no DRT-1231 and 0 violations, and 38,498 of the 38,689 kept wires came out unchanged; but the
stage's change set takes the clock net of every flop whose data net changed, so only 270 clock
nets kept their wires. With the clock nets left out of that set, the same route stopped on
DRT-1231 at a kept clock gate's CLK pin: the router chooses a cell's pin access again next to
changed cells and does not keep a point where a kept wire ends. So the tree's wires cannot yet
be kept through this stage or the ECO, and the stage is unchanged. In release-3 the ECO's
tree came out within 1.6 ps of the base's (357.2 against 358.2 ps at SS, 255.4 against 254.1 ps
at FF), but not wire for wire.

The functional ECO (the stricter framing rule) is specified in "handloom ECO: stricter framing
rule" and lives as a patch in `eco/` that make applies to a copy under `build/eco/src`. Its
bench (12 runs) and mutants (26 of 30) pass under `signoff/handloom_eco.toml`. The physical ECO
stage runs these sessions on the routed base. `flow/eco.tcl` finds the patch by simulation and
proves every endpoint that it reaches against the ECO netlist by SAT (Yosys `equiv_simple`,
`flow/eco_proof.tcl`, seen to fail on a bad case in CI). An endpoint that the proof rejects
gives a counterexample (Yosys `sat`), which joins the simulation words before that endpoint is
patched again, and only what is still rejected after four rounds is copied whole.
`flow/eco_place.tcl` places the new cells at the centre of their pins, legalizes and repairs
them on the base extraction with each new net estimated from placement, then routes the whole
block globally and repairs setup and slew on that route, with the base's nets kept, in up to
three rounds, and gives every unchanged net its base guides back and its routed wire; the route
sessions route only the changed nets, with every kept wire held (below; in release 1.1 they
routed every net again); `flow/eco_fix.tcl` extracts the routed block and mends what the route
left by cell size and buffers (stronger drivers, SLVT twins on paths short of setup, then a
buffer beside a cell that drives its wire with a slow edge on a path still short, run eco-23;
at most 16 buffers in all, 3 in release 1.1; in the ECO, a net whose slow loads lie 50 um or more
from its driver, or whose loads' edge is over twice as slow as the driver's, gets repeaters
along its wire instead, since neither a larger driver nor a buffer beside it mends a wire's own
RC), and the route sessions route again; up to two check rounds then extract the routed result
and run the last repair on it again, routing once more what a round changes (`ECO_CHECK_ROUNDS`);
then the hold stage and finish. Run eco-17 on
final-7: the proof rejected 122 of 297 endpoints at first, 2 after one round of
counterexamples and none after two, so no cone was copied; the global route read -229.7,
-39.8 and -14.5 ps after the three rounds; the first route left -0.6 ps at SS and 77 pins over
the slew limit on 13 nets (run eco-15), and the last repair resized 35 cells, added one buffer
and made one cell SLVT; 1,376 cells added and 1,018 removed (358 net), 47 cells moved
(0.037%, own move check PASS), routed with 0 violations. SIGNOFF PASS with 29 checks,
recorded. Our own checks on eco-17: xcheck, SLVT share and the scan flush pass; clock
insertion fails as in the base (431.6 ps at SS), and skew is 80.0 ps at SS, at its limit.
Release-3 ran the same sessions, unchanged, on the new base as part of `make signoff`: the
proof rejected 122 of 297 endpoints at first, 4 after one round and none after two; the global
route read -105.9, -122.2 and +1.0 ps after its three rounds; the first route left -1.8 ps, the
last repair resized 27 cells and added 2 buffers; 1,369 cells added and 1,065 removed (304 net),
27 cells moved (0.022%, own move check PASS), routed with 0 violations; SIGNOFF PASS with 29
checks, recorded (runs/release-3.rst).

After release 1.1 the ECO stage keeps the tree's wires (run eco-18, runs/eco-18.rst, on
release-3's routed base and patch). The placement session legalizes changed cells with a site of
padding on each side, bars the registers' masters from every repair, detaches the signal wires
for its global route of the whole block and gives every clock net its routed wire back; the
route sessions route only the signal nets again; the last repair puts a register's net behind a
buffer instead of resizing the register. `make eco-wires` then compares every clock net's
routing with the base's. Keeping the untouched signal wires as well was tried in eco-18 and
stopped three times on DRT-1231 at kept register pins, so they are routed again. In the finished ECO layout of eco-18, 2,896 of the 3,005 clock nets
have the base's wires (236 in release 1.1's ECO revision); the other 109, mostly clock-gate
outputs in the dispatch unit's pool far from the patch, had pieces rewritten where the router
mended violations of the new signal route beside them, so `eco_clock_wires` failed there. Since run
eco-21 the ECO route holds every kept wire (below), and in run eco-25, made by make, all 3,386
clock nets kept the base's wires. The layout added 1,375 cells and removed 1,065 (310 net) and moved 21 (0.017%).
Its sign-off run was cut off by a shutdown of the machine before its timing checks, so eco-18
has no verdict; the figures above are the flow's own.

The ECO route now holds every kept wire out of the router's reach (run eco-19,
runs/eco-19.rst). The router never routes a special net and reads its wires as fixed shapes, so
the hold session (`flow/eco_hold.tcl`) makes every net with a kept wire a special net whose
special wires are that wire's rectangles and vias and writes the block as DEF; the route session
(`flow/eco_route.tcl`) routes that DEF; `flow/eco_splice.py` and the splice session
(`flow/eco_splice.tcl`) write the routed nets' wires into the database, whose kept wires were
never touched. The placement and last-repair sessions now keep the wire of every net that the
ECO does not change, signal nets too, so only the changed nets are routed. Where violations are
left against held wires, the held signal nets that they name are released and routed in a new
attempt (at most three, of `ECO_HELD_ROUTE_ITERATIONS` = 10 iterations each); after that the
route falls back to holding only the clock nets and routing every signal net again. In eco-19,
on a base that repeats release 1.1's, the first route held 112,594 wires (3,005 of them clock
nets) and routed 2,137 nets: 124 to 267 violations were left against held wires after 10 to 19
iterations, 2 after 115 held signal nets were released and 1 after one more: a short between a
held clock leaf net and a changed net among new cells near the core's west edge. A clock net is
never released, so the route fell back to holding only the clock nets (attempt 4, stopped unfinished when the session's time ran out). The rest of eco-19 (last
repair, second route, finish and the ECO revision's sign-off) did not run in the session.

The route now also releases every held signal net with a wire within 1 um of a violation
(`ECO_RELEASE_RADIUS_UM`), over up to four attempts (`ECO_HELD_ROUTE_ATTEMPTS`). Run eco-20
(runs/eco-20.rst) continued eco-19 by hand from its third attempt: 56 nearby nets were released
and the fourth attempt ended with no violation; the rest of the stage ran to sign-off, every
clock net kept the base's wires, and sign-off failed on routing (171 markers), DRC (M4.S.2 at 7
places) and slew (39 pins). Every routing and DRC marker lay beside a patch of a held net (the
rectangles that the router adds for minimum area and line ends), which the hold session had
left out, since the path iterator of a wire does not list them (187,425 on 69,619 nets of the
base); the hold session now holds them too. The slew misses were on nets that the last repair
had changed, so that the second route routed them again among held wires; the last repair now
gives a net under the limit only a threshold-voltage twin of its driver, which keeps its wire,
and each net one buffer. Run eco-21 (runs/eco-21.rst) then ran the whole ECO stage with make on
the same base: the first route ended after two attempts (133 violations, then 2,950 nets
released and none), the second after two (1, then none); 1,366 cells added and 1,065 removed
(301 net), 18 moved (0.015%); all 3,005 clock nets and 107,024 of 109,637 other nets with the
base's pins kept the base's wires; setup +14.0 ps at SS, hold +5.4 ps at FF, no slew miss; every
check of the `signoff` command passed but `record` (not recorded), and our own checks passed
but the clock tree at SS (358.2 ps, the base's figure). From the patch session to the ECO
revision's GDS it took 2 h 10 min, beside other work.

What limited the ECO before eco-17: the patch's new cells connect pins on both sides of each
lane's transition table, and a global route of the changed nets alone counts no routed wire as
demand, so it gave them guides through regions that the detailed router found full (in eco-8 a
new net on the worst path, its pins 32 um apart, was routed over about 125 um). The attempts on
setup: wire-load timing of the new nets (eco-4, -908 ps), the per-net placement estimate
(eco-6, -296 ps), the refined patch (eco-8, -327 ps on 62 endpoints), new guides for every net
(eco-11, -349 ps, hold lost on the base's nets), new guides for the changed nets alone (eco-13,
-45.2 ps, but 721 cells net added against the goal of 360), the repair on the global route in
three rounds without a slew margin at placement (eco-15, -0.6 ps and 77 slew pins, 357 cells
net), and the last repair by size on the routed database (eco-17, met). `runs/eco-8.rst` has
the figures.

The lane count was set from the first synthesis: 90,003 cells at four lanes and 71,804 at three,
and three lanes come nearest the planned 50,000 placed cells (run synth-1). The macro count is
therefore eight and the header-rate target 3 bytes per cycle.

## RTL freeze

RTL freeze was at commit `b3e83eb`, with the outline of 52% utilization: a core of 252.882 x
169.560 um and a die of 257.202 x 173.880 um (44,722 um2), from 12,195.9 um2 of synthesized
cells, 2,023.2 um2 of expected scan-flop growth and 8,075.8 um2 of macros (run place-3). The RTL
changed once after freeze, in commit `a37abcf`, to register the beat pool's write selects, which
the setup misses of final-2 called for. The die is now held at 3:2 within that area.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, `signoff run signoff/handloom.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement (`make place`), `signoff run --early` on the placed database and
the floorplan and scan rules (`make check-floorplan`). `make signoff` rebuilds everything from a
clean checkout to GDS, runs the full sign-off and our own checks, and `make handoff` writes the
hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) under `build/flow/handoff/` and, for the ECO revision, under `build/eco/flow/handoff/`.
`make model` runs the Murphi models of the context protocol (outside CI).

The flow runs at a pinned 12 threads from run cts-6 on (6 up to release 1.0), since results repeat only at one thread count. The base of the RTL before the Transfer-Encoding op (closure-1) was made stage by stage by make at those threads: release-5 (a fresh clone, `make signoff`) up to the shift-hold stage, route-6 from there to GDS in the main checkout, and closure-1 from route-6's post-route database with the closure stage. Each run's stage digests equal those of the commit that added the closure stage up to the stage where it went on, so `make signoff` on that commit repeats them, but no single `make signoff` from a clean checkout has built it to GDS. The base of the present RTL (closure-2) was made by make at the same threads: run route-9 from an empty build folder to GDS with the flow of `bea9122`, and closure-2 from route-9's closure database with the closure-fix, hold, finish and GDS stages of `dd6cd7a` (runs/closure-2.rst gives the commands that repeat it). Release 1.1 (run release-3) is one `make signoff` from an empty build/ on a fresh clone of `a4643a3`, with the machine to itself. The runs from place-4 to release-2 were made stage by stage with make at the pinned 6 threads; runs final-3,
repair-1, eco-1 and final-4 ran the stage scripts directly on copies of the routed database with
the settings that make exports, and in final-6 the post-route stage's func and route sessions ran
by hand with make's settings after a fix to the stage. Final-7 was made by make, which reused
final-6's stages up to the post-route stage. In eco-6 the ECO's placement and route sessions
ran by hand with make's settings after two fixes to the placement session, and make ran the
rest; eco-7 ran the placement session by hand only. Run clean-1 is the one `make signoff` from
an empty build/: a fresh clone at commit `334b481`, started at 12:57 at 6 threads; the base reached GDS at 15:37 and its
sign-off and own checks ended by 16:20 (SIGNOFF PASS, figures equal to final-7). Two changes
were pulled into that clone while it ran, before the steps that read them: the scan check's
model fix (`e1360c6`, before the own checks) and the ECO placement fixes (`06ac0c4` to
`6d851b0`, before the ECO stage); no file that a base stage reads changed. The run's ECO half
was still routing when it was stopped, so it gave no ECO figures. Runs eco-8 to eco-17 ran the
ECO sessions with make's settings in folders of their own on final-7, and their sign-off with
`-D flow=FOLDER --out FOLDER`; eco-15 and eco-16 ran their placement sessions at 4 threads
(make runs them at 6; eco-14 ran at 6), eco-14 to eco-17 reused eco-13's patch session, and eco-17 ran the last
repair's sessions on eco-15's routed database and eco-15's route session after them. Only
eco-17's sign-off was run with `--record`, after the two pending rows that it no longer needed
were removed, so `runs/signoff.csv` holds eco-17's ECO figures and the base's of final-7. Run
release-1, `make signoff` on a fresh clone at `d0820ff` with build/ empty, was stopped in the
base's post-route stage by the kernel's out-of-memory killer, with trial sessions running
beside it; a release run needs the machine to itself. Run release-2 (release 1.0) is the same
on a fresh clone at `aa86406`; eco-14 to eco-17 ran beside it at the lowest claim on memory
(the kernel's out-of-memory score raised on them), and nothing of it was stopped. `make signoff`
builds the base to GDS, then signs it off with our own checks and, side by side, runs the ECO
stage on the routed base (`make eco-signoff`: move check, sign-off of the ECO revision, our own
checks on it; its output is shown at the end from `build/eco/signoff.log`).

| target | what it does |
|---|---|
| `make bench`, `make bench-one TEST=name` | the top-level bench under Verilator |
| `make synth`, `floorplan`, `pdn`, `scan`, `global-place`, `stitch`, `place` | flow stages through placement |
| `make cts`, `global-route`, `detail-route`, `finish`, `gds` | flow stages to GDS (the tree stage runs `flow/clock_gates.tcl`, then `flow/cts.tcl` with the trunk of `flow/cts_trunk.tcl` and the scan order of `flow/scan_order.tcl`, then `flow/cts_repair.tcl`; global route reads the shift-hold stage, `flow/shift_hold.tcl`) |
| `make route-repair` | post-route repair on the routed design and a full new route on the guides |
| `make closure` | far clock sinks behind a cloned driver (held route of the changed nets) and setup by SLVT twins, on the routed design |
| `make closure-fix` | the ECO's last repair (`flow/eco_fix.tcl`) on the closed design: slew by stronger drivers or a buffer for the far loads, setup by SLVT twins and buffers, held route of the changed nets |
| `make hold-swap` | hold by threshold voltage on the routed design (LVT to RVT, no wire changes); `finish` reads its result |
| `make eco-finish`, `eco-moves`, `eco-signoff` | the physical ECO on the routed base, its move check, its sign-off |
| `make eco-proof-cases` | the ECO patch's proof on a good and a bad case (in CI) |
| `make own-checks` | four-state reset check, SLVT share, utilization, clock tree, scan shift |
| `make own-rate` | header rate at 32, 36, 40, 48 and 64 flows, three seeds, at three and four lanes (outside CI, about 5 minutes) |
| `make model` | Murphi models (needs `rumur`) |
| `make cases` | regenerates the vector sets from the reference model |

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and
`rumur` for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` at run time.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (the reset synchronizer and the core reset's catch share `hl_reset_sync.sv`) |
| `tb/` | the self-checking top-level bench |
| `model/`, `tests/` | reference model and table compiler, vector generator, vector sets, unit benches |
| `formal/` | Murphi models of the flow-context protocol |
| `constraints/`, `flow/` | constraints by mode, one Yosys or OpenROAD script per stage |
| `scripts/own/` | our own checks for the targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture |
