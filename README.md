# handloom

handloom is an HTTP/1.x parsing engine for a DPI SmartNIC. It takes reassembled TCP payload as
256-bit AXI4-Stream beats tagged with a flow ID, walks every flow's bytes through a table-driven DFA
in three interleaved eight-slot lanes, and sends method, target, field and message-boundary tokens to
the classifier on a 128-bit AXI4-Stream. Flow contexts for 512 flows live in two SRAM banks, and the
tables are loaded over a 200 MHz register ring. The block is flat in ASAP7 at 1.06 GHz, with eight
SRAM macros.

![layout](runs/layout.png)

## Targets and results

LAYOUT_TABLE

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
