# handloom

handloom is an HTTP/1.x parsing engine for a DPI SmartNIC. It takes reassembled TCP payload as
256-bit AXI4-Stream beats tagged with a flow ID, walks every flow's bytes through a table-driven DFA
in three interleaved eight-slot lanes, and sends method, target, field and message-boundary tokens to
the classifier on a 128-bit AXI4-Stream. Flow contexts for 512 flows live in two SRAM banks, and the
tables are loaded over a 200 MHz register ring. The block is flat in ASAP7 at 1.06 GHz, with eight
SRAM macros.

## Targets and results

![layout of run final-4](runs/layout.png)

Status: **not signed off.** The last sign-off is run final-4 (RTL `a37abcf`, flow scripts at
commit `7bad78c`, figures in `runs/signoff.csv`): SIGNOFF FAIL with 25 checks passed, among
them DRC, LVS, routing, equivalence, rtl, crossings, the netlist benches, power and IR. What is
left is hold at 11 functional endpoints at FF and at 9 to 22 shift-mode scan_in ports, one clock
pin 1.8 ps over its slew limit, and clock insertion in our own check; each stands in
`signoff/pending` with its figure, cause and attempts. (The `electrical` check failed there only
because its pending row had nothing left to cover; the row is removed.) Run final-4 is the
post-route repair stage applied to the routed database of final-3, whose global route came from
the scripts of commit `64da36e`; the current scripts were run by make up to global route (run
route-5), and a `make signoff` from an empty build/ has not been run.

| target (the specification's) | final-2 (sign-off) | final-4 (sign-off) |
|---|---|---|
| core clock 1.06 GHz (943 ps), setup at SS | -180.6 ps, 1,503 endpoints | +7.0 ps, met |
| hold, 8 ps uncertainty, SS to FF | -53.6 ps FF (func), -71.3 ps SS (shift) | -17.8 ps FF, 11 endpoints (func); -46.7 ps SS, 9 endpoints (shift, scan_in to first SI) |
| reset removal (shift) | -23 ps | met |
| clock insertion at most 350 ps (own check) | 539.4 ps SS, 371.3 ps FF | 440.5 ps SS, 294.0 ps FF |
| clock skew at most 80 ps (own check) | 153.5 ps SS, 110.5 ps FF | 79.9 ps SS, 60.0 ps FF |
| clock-pin slew at most 60 ps at TT | 125.7 ps, 23 pins | 61.8 ps, 1 pin |
| port-register skew at most 47.15 ps | 62.6 ps | 20.9 ps |
| slew, capacitance, fanout | 1,121 pins over 250 ps | none over |
| routing, DRC, LVS | clean | clean (0 markers) |
| static IR drop at most 2% (bump pads) | 3.26% VDD, 2.08% VSS | 0.83% VDD (0.75% VSS in final-3) |
| header rate, 3 bytes per cycle at three lanes | 3.0000 | 3.0000 (bench `test=workload`) |
| outline at most 44,723 um2, 3:2 | 257.202 x 173.880 um (1.479) | 257.580 x 171.720 um, 44,231 um2 (1.500) |
| starting utilization 52% (own check) | 52.00% | 52.59% |
| SLVT at most 32% of cells (own check) | 0% | 0.14% (146 cells) |
| scan chains of at most about 1,000 flops | 32 chains | 32 chains, 334 to 886 flops |
| bench, coverage, mutants | 12 runs; mutants 25 of 30 | 12 runs, 98.1% lines, 97.7% branches; mutants 26 of 30 |
| power on the workload | 48.4 mW | 53.9 mW |

The design is flat, so there is no flat-timing script across a hierarchy: the sign-off's own
timing of the whole layout is the only timing.

The post-route repair stage (`make route-repair`) converges as run in final-4: it repairs the
shift mode's hold, slew, setup and functional hold on the routed extraction, then routes the whole
block again on its guides (0 markers after 6 iterations, 43 minutes), because the incremental
detailed route stopped on DRT-1231 at untouched pins (run repair-1). It is not yet in the chain
to `final.odb` (FINISH_INPUT = detail_route), and its full new route moves the tree's arrivals,
which is where final-4's functional hold misses come from.

The functional ECO (the stricter framing rule) is specified in "handloom ECO: stricter framing
rule" and lives as a patch in `eco/` that make applies to a copy under `build/eco/src`. Its
bench (12 runs) and mutants (26 of 30) pass under `signoff/handloom_eco.toml`, which now holds a
[frozen] table (ports, pins, pin order, outline, clock tree) and goals on the moved share and
the added cells. The physical ECO stage (`flow/eco.tcl`, `flow/eco_route.tcl`, `make
eco-finish`) patched final-3 with 479 cells added and 361 removed, every changed endpoint then
matching the ECO netlist, and 29 cells (0.03%) moved (run eco-1); on final-4 it added 479 and
removed 367 cells, moved none (own move check: PASS), routed clean, and kept the frozen ports,
pins, outline and clock tree, but equivalence fails: 353 of 27,799 registers' next states differ
from the ECO netlist, so the patch found by random simulation is wrong, and the 568 repair
buffers put the added cells over the size goal (680 against 360; run eco-2, partial sign-off). The ECO revision has no signed-off layout, `make handoff` has not been run for it, and
release 1.0 has not been made (`signoff run --release` was not run, since both revisions have
open items).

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
the settings that make exports. A `make signoff` from an empty build/ has not been run on this
revision. `make signoff` now builds the base to GDS, signs it off with our own checks, then runs
the ECO stage on the routed base (`make eco-signoff`: move check, sign-off of the ECO revision,
our own checks on it).

| target | what it does |
|---|---|
| `make bench`, `make bench-one TEST=name` | the top-level bench under Verilator |
| `make synth`, `floorplan`, `pdn`, `scan`, `global-place`, `stitch`, `place` | flow stages through placement |
| `make cts`, `global-route`, `detail-route`, `finish`, `gds` | flow stages to GDS (the tree stage runs `flow/clock_gates.tcl`, then `flow/cts.tcl`; global route reads the shift-hold stage, `flow/shift_hold.tcl`) |
| `make route-repair` | post-route repair on the routed design and a full new route on the guides; not in the chain to `final.odb` yet |
| `make eco-finish`, `eco-moves`, `eco-signoff` | the physical ECO on the routed base, its move check, its sign-off |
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
