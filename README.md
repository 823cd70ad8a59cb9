# handloom

handloom is an HTTP/1.x parsing engine for a DPI SmartNIC. It takes reassembled TCP payload as
256-bit AXI4-Stream beats tagged with a flow ID, walks every flow's bytes through a table-driven DFA
in three interleaved eight-slot lanes, and sends method, target, field and message-boundary tokens to
the classifier on a 128-bit AXI4-Stream. Flow contexts for 512 flows live in two SRAM banks, and the
tables are loaded over a 200 MHz register ring. The block is flat in ASAP7 at 1.06 GHz, with eight
SRAM macros.

## Targets and results

Status: not signed off. The design is routed and streamed (run final-2, flow of commit `40409f1`
onward, RTL `b3e83eb`), and the full sign-off has run on it in both modes at every corner. DRC,
LVS, equivalence, the netlist benches and crossings pass; setup, hold, clock slew, signal slew and
IR drop do not. Every miss stands in `signoff/pending` with its figure and cause, and the run
records in `runs/` give the tool's lines. The layout picture is `runs/layout.png`.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 1.06 GHz (943 ps), setup at SS | -180.6 ps WNS, 1,503 endpoints missing (func); +686.8 ps (shift) | final-2 |
| hold, 8 ps uncertainty | -53.6 ps at FF (func), -71.3 ps at SS (shift), in sign-off | final-2 |
| clock insertion at most 350 ps | 539.4 ps at SS, 371.3 ps at FF (not met) | final-2 |
| clock skew at most 80 ps | 153.5 ps at SS, 110.5 ps at FF (not met) | final-2 |
| routing | 0 overflow, 0 DRC after detailed routing; DRC and LVS clean in sign-off | final-2 |
| clock-pin slew, port skew, signal slew | 125.7 ps on 23 clock pins (limit 60), port skew 62.6 ps (limit 47.15), 1,121 pins over 250 ps (not met) | final-2 |
| static IR drop at most 2% | 3.26% on VDD, 2.08% on VSS (not met) | final-2 |
| header rate, LANES bytes per cycle | 3.0000 bytes per cycle with three lanes (locked limit 4.0 assumes four; pending) | bench `test=workload` |
| SLVT at most 32% of cells | 0% (all LVT) | own check on final-2 |
| starting utilization 52% | 52.00% with the scan flops swapped in (own check) | place-3 |
| outline 3:2, long side east-west | core 252.882 x 169.560 um, die 257.202 x 173.880 um | place-3 |
| scan chains of at most about 1,000 flops, one domain each | 31 on clk (longest 885), 1 on ring_clk (334) | place-3 |
| bench, coverage | 12 runs pass; 98.1% of lines, 97.7% of branches | sign-off of final-2 |
| mutants 26 of 30 and 14 of 20 | 25 of 30 (pending), 20 of 20 | sign-off of final-2 |

The design is flat, so there is no flat-timing script across a hierarchy: the sign-off's own
timing of the whole layout is the only timing.

The lane count was set from the first synthesis: 90,003 cells at four lanes and 71,804 at three,
and three lanes come nearest the planned 50,000 placed cells (run synth-1). The macro count is
therefore eight and the header-rate target 3 bytes per cycle.

## RTL freeze

RTL freeze is at commit `b3e83eb`. At freeze, 52% utilization gives a core of 252.882 x 169.560 um
(42,879 um2) and a die of 257.202 x 173.880 um (44,722 um2), resting on 12,195.9 um2 of synthesized
cells, 2,023.2 um2 of expected scan-flop growth and 8,075.8 um2 of macros (run place-3).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, `signoff run signoff/handloom.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement (`make place`), `signoff run --early` on the placed database and
the floorplan and scan rules (`make check-floorplan`). `make signoff` rebuilds everything from a
clean checkout to GDS, runs the full sign-off and our own checks, and `make handoff` writes the
hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/flow/handoff/`.
`make model` runs the Murphi models of the context protocol (outside CI).

The run final-2 was made stage by stage with make in one build folder, where synthesis to
placement came from the earlier run place-3 at 8 threads. The thread count has since been pinned
at 6, at which every later stage ran. A `make signoff` from an empty build/ has not been run on this
revision (it takes about four hours), so its figures may differ from final-2 in the placement
stages.

| target | what it does |
|---|---|
| `make bench`, `make bench-one TEST=name` | the top-level bench under Verilator |
| `make synth`, `floorplan`, `pdn`, `scan`, `global-place`, `stitch`, `place` | flow stages through placement |
| `make cts`, `global-route`, `detail-route`, `finish`, `gds` | flow stages to GDS (the tree stage runs `flow/clock_gates.tcl`, then `flow/cts.tcl`) |
| `make route-repair` | timing repair on the routed design; not yet in the chain to `final.odb`, since its incremental route has not converged |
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
