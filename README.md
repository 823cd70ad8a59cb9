# handloom

handloom is an HTTP/1.x parsing engine for a DPI SmartNIC. It takes reassembled TCP payload as
256-bit AXI4-Stream beats tagged with a flow ID, walks every flow's bytes through a table-driven DFA
in three interleaved eight-slot lanes, and sends method, target, field and message-boundary tokens to
the classifier on a 128-bit AXI4-Stream. Flow contexts for 512 flows live in two SRAM banks, and the
tables are loaded over a 200 MHz register ring. The block is flat in ASAP7 at 1.06 GHz, with eight
SRAM macros.

## Targets and results

Status: not signed off. The design is placed on its floorplan and meets setup at placement. The
clock tree is built, global routing has no overflow, and detailed routing had not converged when
this revision was committed, so no full sign-off run has judged a routed layout yet. Every known
miss stands in `signoff/pending`. There is no layout picture yet because no GDS has been streamed. RTL freeze is declared at commit `b3e83eb` (see below).

| target (the specification's) | measured | run |
|---|---|---|
| core clock 1.06 GHz (943 ps), setup at SS | +14.1 ps WNS after placement (func), +730.3 ps (shift) | place-3 |
| hold, 8 ps uncertainty | -7.4 ps after placement (shift), +14.2 / +7.0 ps (func slow/fast) after the tree | place-3, cts-3 |
| clock insertion at most 350 ps | 398.5 / 260.6 ps slow/fast after the tree; 520.5 / 357.7 ps with global-route parasitics (not met) | cts-3, route-2 |
| clock skew at most 80 ps | 70.0 / 48.9 ps after the tree; 143.9 / 106.7 ps with global-route parasitics (not met) | cts-3, route-2 |
| routed setup and hold | -256.0 ps setup, -72.0 ps hold with global-route parasitics, before repair | route-2 |
| global-route overflow | 0 | route-1, route-2 |
| header rate, LANES bytes per cycle | 3.0000 bytes per cycle with three lanes (locked limit 4.0 assumes four; pending) | bench `test=workload` |
| SLVT at most 32% of cells | 0% (all LVT) | own check on place-3 |
| starting utilization 52% | 52.00% with the scan flops swapped in (own check); 54.16% after placement | place-3 |
| outline 3:2, long side east-west | core 252.882 x 169.560 um, die 257.202 x 173.880 um | place-3 |
| scan chains of at most about 1,000 flops, one domain each | 31 on clk (longest 885), 1 on ring_clk (334) | place-3 |
| bench, coverage | 12 runs pass; coverage 90% lines and branches met | CI |
| mutants 26 of 30 and 14 of 20 | 24 of 30 (pending), 18 of 20 | CI |
| static IR drop at most 2% | not run yet | |
| DRC, LVS, routed timing at every corner | not run yet | |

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

| target | what it does |
|---|---|
| `make bench`, `make bench-one TEST=name` | the top-level bench under Verilator |
| `make synth`, `floorplan`, `pdn`, `scan`, `global-place`, `stitch`, `place` | flow stages through placement |
| `make cts`, `global-route`, `detail-route`, `finish`, `gds` | flow stages to GDS |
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
