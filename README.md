# handloom

handloom is an HTTP/1.x parsing engine for a DPI SmartNIC. It takes reassembled TCP payload as
256-bit AXI4-Stream beats tagged with a flow ID, walks every flow's bytes through a table-driven DFA
in three interleaved eight-slot lanes, and sends method, target, field and message-boundary tokens to
the classifier on a 128-bit AXI4-Stream. Flow contexts for 512 flows live in two SRAM banks, and the
tables are loaded over a 200 MHz register ring. The block is flat in ASAP7 at 1.06 GHz, with eight
SRAM macros.

## Targets and results

Status: not signed off. The last complete sign-off is run final-2 (RTL `b3e83eb`, SIGNOFF FAIL
with 22 checks passed, among them DRC, LVS, routing, equivalence, the netlist benches and
crossings). Since then the pool's clock-gate enables come from registers (RTL `a37abcf`), the
floorplan is 3:2 with the dispatcher beside the ingress pins, the tree balances gated and free
branches, and the grid and the IR feed points changed. That layout (runs place-4, cts-5, route-4)
is routed globally with no overflow and +1.9 ps of setup slack at SS. Its detailed route ended
with 54 Rect Only markers on the wide clock-trunk wires, and the finish stage stopped because
the flow offers no SLVT fillers for the 9 cells swapped to SLVT (run final-3), so it has no GDS
and no sign-off figures yet. Every miss stands in
`signoff/pending` with its figure and cause, and the run records in `runs/` give the tool's
lines. The layout picture `runs/layout.png` is still that of final-2.

| target (the specification's) | last sign-off (final-2) | new layout, global route (route-4) |
|---|---|---|
| core clock 1.06 GHz (943 ps), setup at SS | -180.6 ps, 1,503 endpoints (func) | +1.9 ps (func) |
| hold, 8 ps uncertainty | -53.6 ps FF (func), -71.3 ps SS (shift) | -0.03 ps FF (func), -15.4 ps FF (shift) |
| clock insertion at most 350 ps | 539.4 ps SS, 371.3 ps FF (own check) | 414.6 ps SS, 260.6 ps FF (flow report) |
| clock skew at most 80 ps | 153.5 ps SS, 110.5 ps FF (own check) | 64.1 ps SS, 43.1 ps FF (flow report) |
| routing | 0 overflow, DRC and LVS clean | 0 overflow; 54 Rect Only markers after detailed routing (final-3) |
| clock-pin slew, port skew, signal slew | 125.7 ps on 23 clock pins (limit 60), port skew 62.6 ps (limit 47.15), 1,121 pins over 250 ps | not read |
| static IR drop at most 2% | 3.26% VDD, 2.08% VSS; 1.91% / 1.34% with the corrected macro power and bump pads (ir-1) | not read |
| header rate, 3 bytes per cycle at three lanes | 3.0000 (bench `test=workload`) | same RTL function |
| outline at most 44,723 um2, 3:2 | 257.202 x 173.880 um (1.479) | 257.580 x 171.720 um, 44,231 um2 (1.500) |
| starting utilization 52% | 52.00% | 52.59% (the die held at 3:2) |
| SLVT at most 32% of cells | 0% | 9 cells swapped to SLVT at global route (route-4) |
| scan chains of at most about 1,000 flops | 31 on clk (885), 1 on ring_clk (334) | 32 chains, longest 886 (place-4) |
| bench, coverage, mutants | 12 runs, 98.1% lines, 97.7% branches; mutants 25 of 30 | 12 runs; mutants 26 of 30, 20 of 20 in control (run bench-1) |

The design is flat, so there is no flat-timing script across a hierarchy: the sign-off's own
timing of the whole layout is the only timing.

The functional ECO (the stricter framing rule) is specified in "handloom ECO: stricter framing rule" and lives
as a patch in `eco/` that make applies to a copy under `build/eco/src`. Its bench (12 runs) and
mutants (26 of 30) pass under `signoff/handloom_eco.toml`. The physical ECO stage on the routed
base has not landed, so the ECO revision has no layout, its [frozen] table is not written yet,
and `make handoff` stops at the ECO half. Release 1.0 has not been made.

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

The runs since place-4 were made stage by stage with make at the pinned 6 threads, the tree
stage once in a second build folder. A `make signoff` from an empty build/ has not been run on
this revision. `make signoff` needs the detailed route to converge, which final-3 did not, with
the trunk rule on M4 and M5 that has since been taken off those layers.

| target | what it does |
|---|---|
| `make bench`, `make bench-one TEST=name` | the top-level bench under Verilator |
| `make synth`, `floorplan`, `pdn`, `scan`, `global-place`, `stitch`, `place` | flow stages through placement |
| `make cts`, `global-route`, `detail-route`, `finish`, `gds` | flow stages to GDS (the tree stage runs `flow/clock_gates.tcl`, then `flow/cts.tcl`) |
| `make route-repair` | timing repair on the routed design; not in the chain to `final.odb` |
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
