# handloom

handloom is an HTTP/1.x parsing engine for a DPI SmartNIC. It takes reassembled TCP payload as
256-bit AXI4-Stream beats tagged with a flow ID, walks every flow's bytes through a table-driven DFA
in three interleaved eight-slot lanes, and sends method, target, field and message-boundary tokens to
the classifier on a 128-bit AXI4-Stream. Flow contexts for 512 flows live in two SRAM banks, and the
tables are loaded over a 200 MHz register ring. The block is flat in ASAP7 at 1.06 GHz, with eight
SRAM macros.

## Targets and results

![layout of runs final-7 and clean-1](runs/layout.png)

Status: **not signed off.** The base revision's last sign-off is run final-7 (RTL `a37abcf`,
flow scripts at commit `334b481`, figures in `runs/signoff.csv`), built by make at the pinned 6
threads: every check of `signoff run signoff/handloom.toml` passes, setup and hold in every mode
and corner among them. Its first run ended SIGNOFF FAIL only because the pending row for slack
had nothing left to cover; the row is gone. What keeps the design from being signed off is clock
insertion in our own clock-tree check (424.8 ps at SS against 350 ps), which stands in
`signoff/pending` with its figure, cause and attempts. Run clean-1 rebuilt the base from an
empty build/ with `make signoff` on a fresh clone and gave the same figures to the last digit:
SIGNOFF PASS with 27 checks, and every own check but clock insertion passing (see "Building and
testing" for what that run did and did not cover). The ECO revision (run eco-8, on final-7, ECO
scripts at commit `9291b70`) is not signed off: equivalence, the [frozen] table, the move check,
LVS, DRC, routing, IR and the size goal pass (281 cells net added against at most 360), but
setup misses by 326.7 ps at SS on 62 endpoints and 266 pins are over the slew limit, both on the
patch's long nets; the two stand in `signoff/pending`. `signoff run --release` gives SIGNOFF
PASS for the base (29 checks, on final-7) and SIGNOFF FAIL for the ECO revision (on eco-6, 27
checks passed; it has not been run on eco-8). The one `make signoff` from an empty build/ that
was to make release 1.0 (run release-1) was stopped by the kernel's out-of-memory killer in the
base's post-route stage, since trial sessions ran beside it. Release 1.0 is therefore not made.

| target (the specification's) | final-2 (sign-off) | final-7 and clean-1, base (sign-off) | eco-8, ECO revision (sign-off) |
|---|---|---|---|
| core clock 1.06 GHz (943 ps), setup at SS | -180.6 ps, 1,503 endpoints | +27.2 ps, met | -326.7 ps, 62 endpoints (open); met at TT |
| hold, 8 ps uncertainty, SS to FF | -53.6 ps FF (func), -71.3 ps SS (shift) | +5.0 ps FF, +12.7 ps TT, +23.1 ps SS, both modes, met | +4.3 ps FF, +13.1 ps TT, +24.5 ps SS, met |
| reset removal (shift) | -23 ps | met | met |
| clock insertion at most 350 ps (own check) | 539.4 ps SS, 371.3 ps FF | 424.8 ps SS, 280.0 ps FF (open) | 432.3 ps SS, 285.0 ps FF (open) |
| clock skew at most 80 ps (own check) | 153.5 ps SS, 110.5 ps FF | 77.7 ps SS, 57.5 ps FF | 83.1 ps SS (over, open), 61.9 ps FF |
| clock-pin slew at most 60 ps at TT | 125.7 ps, 23 pins | 43.1 ps worst, met | 42.8 ps worst, met |
| port-register skew at most 47.15 ps | 62.6 ps | 37.5 ps | 37.7 ps |
| slew, capacitance, fanout | 1,121 pins over 250 ps | none over | 266 pins over at SS, worst 428.2 ps (open) |
| routing, DRC, LVS | clean | clean (0 markers) | clean (0 markers) |
| static IR drop at most 2% (bump pads) | 3.26% VDD, 2.08% VSS | 0.84% (5.9 mV), worst rail | 0.84% (5.9 mV) |
| header rate, 3 bytes per cycle at three lanes | 3.0000 | 3.0000 (bench `test=workload`) | 3.0000 |
| outline at most 44,723 um2, 3:2 | 257.202 x 173.880 um (1.479) | 257.580 x 171.720 um, 44,231 um2 (1.500) | the base's |
| starting utilization 52% (own check) | 52.00% | 52.59% | the base's |
| SLVT at most 32% of cells (own check) | 0% | 0.05% | 0.16% |
| scan chains of at most about 1,000 flops | 32 chains | 32 chains, 334 to 886 flops, all flushed (own check) | 32 chains, all flushed (own check) |
| bench, coverage, mutants | 12 runs; mutants 25 of 30 | 12 runs, 98.1% lines, 97.7% branches; mutants 26 of 30 | ECO bench passes; mutants 26 of 30 |
| ECO disturbance: at most 1% of cells moved, about 120 gates a lane | | | 5 cells moved (0.004%); 281 cells net added against at most 360, met |
| power on the workload | 48.4 mW | 54.2 mW | 54.3 mW |
| placed cells | 96,619 | 125,517 (8 of them RVT, from the hold stage) | 125,798 |

The design is flat, so there is no flat-timing script across a hierarchy: the sign-off's own
timing of the whole layout is the only timing.

The layout is finished by two stages after detailed routing. The post-route stage
(`flow/route_repair.tcl`, `make route-repair`) repairs shift hold one corner a session, with the
clock gates timed as sign-off times them (`flow/icg_views.tcl`), clones clock gates and enlarges
tree buffers over their slew bounds, repairs slew, setup and functional hold at a 20 ps margin,
and routes the whole block again on its guides, because the incremental detailed route stopped
on DRT-1231 at untouched pins (run repair-1). That new route moves hold by up to some 25 ps, so
the hold stage (`flow/hold_swap.tcl`, `make hold-swap`) follows: on the extraction of the routed
block it gives LVT cells on paths short of hold at FF their RVT twins, which have the same
footprint and pins, so no wire changes, and takes a swap back if setup through the cell at SS
falls under 10 ps. In final-7 it made 8 cells RVT and took the last miss of final-6 (-5.3 ps)
to +5.0 ps.

Known weakness: the extraction reader drops the parasitics of every net that has the name of a
cell (the tree's leaf and balance buffers drive nets named as they are), so the post-route
stage's sessions time 2,769 nets, most of them clock nets beside the registers, with no wire.
The hold stage and the finish stage rename those nets apart before they extract, and the hold
stage's session read final-6's miss at -5.29 ps, as sign-off did; the post-route stage has not
been changed, since a change there means a new route of the block, and its repair is judged by
the hold stage and sign-off after it.

The functional ECO (the stricter framing rule) is specified in "handloom ECO: stricter framing
rule" and lives as a patch in `eco/` that make applies to a copy under `build/eco/src`. Its
bench (12 runs) and mutants (26 of 30) pass under `signoff/handloom_eco.toml`. The physical ECO
stage runs three sessions on the routed base. `flow/eco.tcl` finds the patch by simulation and
proves every endpoint that it reaches against the ECO netlist by SAT (Yosys `equiv_simple`,
`flow/eco_proof.tcl`, seen to fail on a bad case in CI). An endpoint that the proof rejects
gives a counterexample (Yosys `sat`), which joins the simulation words before that endpoint is
patched again, and only what is still rejected after four rounds is copied whole.
`flow/eco_place.tcl` places, legalizes and repairs the new cells on the base extraction with
each new net estimated from placement, and routes the block globally; `flow/eco_route.tcl`
routes every net again on its guides; then the hold stage and finish. Run eco-8 on final-7: the
proof rejected 122 of 297 endpoints at first, 2 after one round of counterexamples and none
after two, so no cone was copied; 1,299 cells added and 1,018 removed (281 net, the size goal
met), 5 cells moved (0.004%, own move check PASS), routed with 0 violations; sign-off passes
frozen, equivalence, LVS, DRC, routing, power, IR and the goals, and fails setup (-326.7 ps at
SS, 62 endpoints) and slew (266 pins at SS, worst 428.2 ps). SIGNOFF FAIL with 26 checks passed
(goals and record failed only because the size row had nothing left to cover and the run was not
recorded). Our own checks on eco-8 also find the clock skew at SS at 83.1 ps, over its 80 ps
limit (79.8 ps in eco-6).

What limits the ECO: the patch's new cells connect pins on both sides of each lane's transition
table, and the placement session's global route counts no routed wire as demand, so it gives the
changed nets guides through regions that the detailed router finds full (in eco-8 a new net on
the worst path, its pins 32 um apart, was routed over about 125 um). Runs eco-9 to eco-12 placed
the new cells round the macros and routed the whole block globally so that the changed nets saw
the real demand: the base's nets then lost their routes and 33 ps of hold (eco-11), and the
repair on the global route needed more buffers than the size goal leaves (eco-9, eco-12);
`runs/eco-8.rst` has the figures. The attempts on setup: wire-load timing of the new nets
(eco-4, -908 ps), the per-net placement estimate (eco-6, -296 ps), the refined patch (eco-8,
-327 ps on 62 endpoints), new guides for every net (eco-11, -349 ps), new guides for the changed nets alone (eco-13,
-45.2 ps at SS on 39 endpoints and 104 slew pins in the sign-off's slack and electrical groups alone, hold met, but 721 cells net added against the goal of 360, so the
flow keeps eco-8's placement session).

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

The runs since place-4 were made stage by stage with make at the pinned 6 threads; runs final-3,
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
was still routing when it was stopped, so it gave no ECO figures. Runs eco-8 to eco-12 ran the
ECO sessions with make's settings in folders of their own on final-7, and their sign-off with
`-D flow=FOLDER --out FOLDER` and without `--record`, so `runs/signoff.csv` still holds eco-6's
ECO figures. Run release-1, `make signoff` on a fresh clone at `d0820ff` with build/ empty,
was stopped in the base's post-route stage by the kernel's out-of-memory killer, with trial
sessions running beside it; a release run needs the machine to itself. `make signoff`
builds the base to GDS, then signs it off with our own checks and, side by side, runs the ECO
stage on the routed base (`make eco-signoff`: move check, sign-off of the ECO revision, our own
checks on it; its output is shown at the end from `build/eco/signoff.log`).

| target | what it does |
|---|---|
| `make bench`, `make bench-one TEST=name` | the top-level bench under Verilator |
| `make synth`, `floorplan`, `pdn`, `scan`, `global-place`, `stitch`, `place` | flow stages through placement |
| `make cts`, `global-route`, `detail-route`, `finish`, `gds` | flow stages to GDS (the tree stage runs `flow/clock_gates.tcl`, then `flow/cts.tcl`; global route reads the shift-hold stage, `flow/shift_hold.tcl`) |
| `make route-repair` | post-route repair on the routed design and a full new route on the guides |
| `make hold-swap` | hold by threshold voltage on the routed design (LVT to RVT, no wire changes); `finish` reads its result |
| `make eco-finish`, `eco-moves`, `eco-signoff` | the physical ECO on the routed base, its move check, its sign-off |
| `make eco-proof-cases` | the ECO patch's proof on a good and a bad case (in CI) |
| `make own-checks` | four-state reset check, SLVT share, utilization, clock tree, scan shift |
| `make model` | Murphi models (needs `rumur`) |
| `make cases` | regenerates the vector sets from the reference model |

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and
`rumur` for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` at run time.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level bench |
| `model/`, `tests/` | reference model and table compiler, vector generator, vector sets, unit benches |
| `formal/` | Murphi models of the flow-context protocol |
| `constraints/`, `flow/` | constraints by mode, one Yosys or OpenROAD script per stage |
| `scripts/own/` | our own checks for the targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture |
