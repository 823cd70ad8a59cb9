# handloom

handloom is an HTTP/1.x parsing engine for a DPI SmartNIC. It takes reassembled TCP payload as
256-bit AXI4-Stream beats tagged with a flow ID, walks every flow's bytes through a table-driven DFA
in three interleaved eight-slot lanes, and sends method, target, field and message-boundary tokens to
the classifier on a 128-bit AXI4-Stream. Flow contexts for 512 flows live in two SRAM banks, and the
tables are loaded over a 200 MHz register ring. The block is flat in ASAP7 at 1.06 GHz, with eight
SRAM macros.

## Targets and results

![layout of run final-6](runs/layout.png)

Status: **not signed off.** The last sign-off of the base revision is run final-6 (RTL
`a37abcf`, flow scripts at commit `6ac2fb5`, figures in `runs/signoff.csv`), built by make
at the pinned 6 threads: SIGNOFF OPEN with 27 checks passed, among them DRC, LVS, routing,
equivalence, rtl, crossings, the netlist benches, electrical, clocks, power and IR. What is left
is hold on one functional path at FF (-5.3 ps, `gen_lane[1].u_lane.record_context[720]` to
`record_context[816]`, 2 endpoints) and clock insertion in our own check; each stands in
`signoff/pending` with its figure, cause and attempts. Final-6 is not a run from an empty build/:
synthesis through global route were built earlier by make from the same committed scripts (run
route-5), and detailed routing, the post-route stage, finish and GDS by make in runs final-5
and final-6, except the post-route stage's last two sessions in final-6, which ran by hand with
make's settings after a fix to the stage. The ECO revision (run eco-4, on final-5's layout) passes 27 checks,
equivalence and the [frozen] table among them, and fails setup and slew in the patch's cones;
release 1.0 is not made.

| target (the specification's) | final-2 (sign-off) | final-6 (sign-off) |
|---|---|---|
| core clock 1.06 GHz (943 ps), setup at SS | -180.6 ps, 1,503 endpoints | +27.2 ps, met |
| hold, 8 ps uncertainty, SS to FF | -53.6 ps FF (func), -71.3 ps SS (shift) | -5.3 ps FF, 2 endpoints (one path into `record_context[816]`, in both modes); scan_in paths met |
| reset removal (shift) | -23 ps | met |
| clock insertion at most 350 ps (own check) | 539.4 ps SS, 371.3 ps FF | 424.8 ps SS, 280.0 ps FF (open) |
| clock skew at most 80 ps (own check) | 153.5 ps SS, 110.5 ps FF | 77.7 ps SS, 57.5 ps FF |
| clock-pin slew at most 60 ps at TT | 125.7 ps, 23 pins | 43.1 ps worst, met |
| port-register skew at most 47.15 ps | 62.6 ps | 37.5 ps |
| slew, capacitance, fanout | 1,121 pins over 250 ps | none over |
| routing, DRC, LVS | clean | clean (0 markers) |
| static IR drop at most 2% (bump pads) | 3.26% VDD, 2.08% VSS | 0.84% (5.9 mV), worst rail |
| header rate, 3 bytes per cycle at three lanes | 3.0000 | 3.0000 (bench `test=workload`) |
| outline at most 44,723 um2, 3:2 | 257.202 x 173.880 um (1.479) | 257.580 x 171.720 um, 44,231 um2 (1.500) |
| starting utilization 52% (own check) | 52.00% | 52.59% |
| SLVT at most 32% of cells (own check) | 0% | 0.05% |
| scan chains of at most about 1,000 flops | 32 chains | 32 chains, 334 to 886 flops, all flushed (own check) |
| bench, coverage, mutants | 12 runs; mutants 25 of 30 | 12 runs, 98.1% lines, 97.7% branches; mutants 26 of 30 |
| power on the workload | 48.4 mW | 54.2 mW |
| placed cells | 96,619 | 125,517 |

The design is flat, so there is no flat-timing script across a hierarchy: the sign-off's own
timing of the whole layout is the only timing.

The post-route stage (`flow/route_repair.tcl`, `make route-repair`) is now in the chain to
`final.odb`. On the extraction of the routed design it repairs shift hold one corner a session,
with the clock gates timed as sign-off times them (`flow/icg_views.tcl`: the platform's views
leave every register behind a clock gate untimed with scan_en at 1, which is why final-4 and
final-5 missed scan_in hold by 47 ps), then clones clock gates and enlarges tree buffers over
their slew bounds, repairs slew, setup and functional hold at a 20 ps margin, and routes the
whole block again on its guides (0 markers, 50 minutes in final-6), because the incremental
detailed route stopped on DRT-1231 at untouched pins (run repair-1). The hold repair put 18,632
buffers into the scan chains at FF; that is what the missing shift timing had been hiding.

The functional ECO (the stricter framing rule) is specified in "handloom ECO: stricter framing
rule" and lives as a patch in `eco/` that make applies to a copy under `build/eco/src`. Its
bench (12 runs) and mutants (26 of 30) pass under `signoff/handloom_eco.toml`. The physical ECO
stage (`flow/eco.tcl`, `flow/eco_route.tcl`, `make eco-finish`) finds its patch by simulation
and now proves it: every endpoint that the patch reaches is proved against the ECO netlist by
SAT (Yosys `equiv_simple`), and what the proof rejects is copied whole from the ECO netlist
(`flow/eco_proof.tcl`, seen to fail on a bad case in CI). Run eco-4 took final-5's layout:
1,362 cells added and 1,102 removed (net +260, goal at most 360), one cell moved (0.0008%, own
move check PASS), routed clean, [frozen] and equivalence PASS; but setup misses by 908 ps at SS
and 988 pins are over the slew limit in the patch's own cones, because the stage's repair timed
the new nets by wire-load models. The stage now estimates the new nets from placement before its
repair (commit `fc038a4`); that version, tried on final-6 as far as placement (run eco-5), found 47 slew violations and
repaired them with 58 buffers, and ended at +9.4 ps setup and +5.4 ps hold at its parasitics,
but the ECO layout has not been made
again with it. `make handoff` and release 1.0 (`signoff run --release`) have not been run, since
both revisions have open items.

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
by hand with make's settings after a fix to the stage. A `make signoff` from an empty build/ has
not been run on this revision. `make signoff` builds the base to GDS, signs it off with our own
checks, then runs the ECO stage on the routed base (`make eco-signoff`: move check, sign-off of
the ECO revision, our own checks on it).

| target | what it does |
|---|---|
| `make bench`, `make bench-one TEST=name` | the top-level bench under Verilator |
| `make synth`, `floorplan`, `pdn`, `scan`, `global-place`, `stitch`, `place` | flow stages through placement |
| `make cts`, `global-route`, `detail-route`, `finish`, `gds` | flow stages to GDS (the tree stage runs `flow/clock_gates.tcl`, then `flow/cts.tcl`; global route reads the shift-hold stage, `flow/shift_hold.tcl`) |
| `make route-repair` | post-route repair on the routed design and a full new route on the guides; `finish` reads its result |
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
