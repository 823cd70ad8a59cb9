#!/usr/bin/env python3
"""Scan shift simulation: trace every chain in a flat netlist, then flush a pattern through it in Icarus."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavor>SL|L|R|SRAM)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)\w*x")
INVERTER = re.compile(r"^(INV|CKINV)\w*x")
LATCH = re.compile(r"^D[HL]Lx")
EXTRA_CYCLES = 64


def fail(message, code=1):
    print(f"scan: FAIL, {message}")
    sys.exit(code)


class Nets:
    """Union of the names that assign statements join."""

    def __init__(self):
        self.parent = {}

    def find(self, name):
        self.parent.setdefault(name, name)
        while self.parent[name] != name:
            self.parent[name] = self.parent[self.parent[name]]
            name = self.parent[name]
        return name

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def base_name(master):
    match = CELL.match(master)
    return match.group("base") if match else None


def trace_chains(top, chains, out):
    nets = Nets()
    for left, right in top.assigns:
        nets.join(left, right)

    loads = {}
    scan_flops = []
    for instance in top.instances:
        base = base_name(instance.master)
        if base is None:
            continue
        for pin, bits in instance.connections.items():
            if len(bits) == 1:
                loads.setdefault(nets.find(bits[0]), []).append((instance, pin))
        if SCAN_FLOP.match(base):
            scan_flops.append(instance)

    ports = {}
    for port in top.ports:
        if top.directions.get(port) != "output" or not port.startswith("scan_out"):
            continue
        for bit in netlist.Parser([], top).bits(port):
            ports.setdefault(nets.find(bit), []).append(bit)

    def output_net(instance):
        for pin, inverting in (("QN", 1), ("Q", 0)):
            bits = instance.connections.get(pin)
            if bits:
                return nets.find(bits[0]), inverting
        return None, 0

    def successors(net, parity):
        found = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            current, inversion = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for bit in ports.get(current, []):
                found.append(("port", bit, inversion))
            for instance, pin in loads.get(current, []):
                base = base_name(instance.master)
                if SCAN_FLOP.match(base) and pin == "SI":
                    found.append(("flop", instance, inversion))
                    continue
                passing = ((BUFFER.match(base) and pin == "A", 0),
                           (INVERTER.match(base) and pin == "A", 1),
                           (LATCH.match(base) and pin == "D", 0))
                for through, flip in passing:
                    if through:
                        output = instance.connections.get("Y") or instance.connections.get("Q")
                        if output:
                            pending.append((nets.find(output[0]), inversion ^ flip))
        return found

    results = []
    on_chain = set()
    for index in range(chains):
        start = f"scan_in[{index}]"
        if "scan_in" not in top.directions:
            fail(f"the netlist has no port {start}", 2)
        net, parity = nets.find(start), 0
        length = 0
        last = start
        while True:
            found = successors(net, parity)
            if len(found) != 1:
                what = "nothing" if not found else ", ".join(
                    item[1] if item[0] == "port" else item[1].name + "/SI" for item in found)
                fail(f"chain {index} breaks after {last}: it reaches {what}")
            kind, target, parity = found[0]
            if kind == "port":
                if target != f"scan_out[{index}]":
                    fail(f"chain {index} ends on {target}")
                break
            if target.name in on_chain:
                fail(f"chain {index} reaches {target.name} a second time")
            on_chain.add(target.name)
            length += 1
            last = target.name
            net, inversion = output_net(target)
            if net is None:
                fail(f"chain {index} breaks at {target.name}: its output is open")
            parity ^= inversion
        results.append((index, length, parity))

    loose = [flop.name for flop in scan_flops if flop.name not in on_chain]
    with open(os.path.join(out, "chains.txt"), "w") as handle:
        for index, length, parity in results:
            handle.write(f"chain {index} length {length} inverting {parity}\n")
        for name in loose:
            handle.write(f"off-chain {name}\n")
    if loose:
        fail(f"{len(loose)} scan flops are on no chain, first {loose[0]}")
    return results, len(scan_flops)


def cell_models(masters, out):
    """Kit models renamed to the flavors that the netlist uses; flop outputs get 50 ps."""
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(kit, "empty.v")]
    if len(sources) < 6 or not all(os.path.isfile(path) for path in sources):
        fail(f"the kit cell models are missing under {kit}", 2)
    flavors = {CELL.match(master).group("flavor") for master in masters if CELL.match(master)}
    if "SRAM" in flavors:
        fail("the netlist uses SRAM-flavor cells, which have no model", 2)
    files = []
    for flavor in sorted(flavors):
        for source in sources:
            text = open(source).read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            text = re.sub(r"\baltos_", f"altos_{flavor}_", text)
            # The primitives sit behind include guards (`_udp_def_altos_dff_`),
            # which would keep a second flavor's copies out.
            text = re.sub(r"\b_udp_def_altos_", f"_udp_def_altos_{flavor}_", text)
            # The clock tree has no delay in this simulation, so a flop behind
            # more buffers would take its neighbour's new value. A flop and latch
            # output delay keeps every capture on the old value.
            text = re.sub(r"\bbuf \((QN?),", r"buf #0.05 (\1,", text)
            target = os.path.join(out, f"{flavor}_{os.path.basename(source)}")
            with open(target, "w") as handle:
                handle.write(text)
            files.append(target)
    return files


def macro_models(out):
    models = os.path.join(out, "models")
    if subprocess.run(["sh", "scripts/sim_models.sh", models]).returncode != 0:
        fail("scripts/sim_models.sh failed", 2)
    files = sorted(glob.glob(os.path.join(models, "fakeram*.v")))
    for path in files:
        text = re.sub(r"^\s*specify.*?^\s*endspecify", "", open(path).read(), flags=re.S | re.M)
        with open(path, "w") as handle:
            handle.write(text)
    return files


def testbench(top, results, clocks, period, out):
    rng = random.Random(7)
    cycles = max(length for _, length, _ in results) + EXTRA_CYCLES
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    connections = []
    for port in top.ports:
        width = top.widths.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if top.directions.get(port) == "input":
            value = "1'b1" if port in ("scan_en", "rst_n", "ring_rst_n") else "'0"
            lines.append(f"  reg {declared}{port} = {value};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f".{port}({port})")
    for clock in clocks:
        if clock not in top.directions:
            fail(f"the netlist has no clock port {clock}", 2)
        lines.append(f"  always #{period / 2:g} {clock} = ~{clock};")
    lines.append(f"  {top.name} dut ({', '.join(connections)});")
    lines.append("  integer cycle, errors;")
    for index, length, parity in results:
        bits = "".join(rng.choice("01") for _ in range(cycles))
        lines.append(f"  reg [{cycles - 1}:0] pattern_{index} = {cycles}'b{bits};")
    lines.append("  initial begin")
    lines.append("    errors = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      #{period / 4:g};")
    for index, _, _ in results:
        lines.append(f"      scan_in[{index}] = pattern_{index}[cycle];")
    lines.append(f"      @(posedge {clocks[0]});")
    lines.append(f"      #{period / 4:g};")
    for index, length, parity in results:
        expected = f"pattern_{index}[cycle - {length - 1}]" + (" ^ 1'b1" if parity else "")
        lines.append(f"      if (cycle >= {length - 1} && scan_out[{index}] !== ({expected})) begin")
        lines.append(f"        if (errors < 20) $display(\"scan: chain {index} cycle %0d got %b\", "
                     f"cycle, scan_out[{index}]);")
        lines.append("        errors = errors + 1;")
        lines.append("      end")
    lines.append("    end")
    lines.append(f"    $display(\"scan: done, %0d mismatches in {cycles} cycles\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(out, "scan_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, cycles


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("netlist")
    arguments.add_argument("--top")
    arguments.add_argument("--chains", type=int, required=True)
    arguments.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    arguments.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    arguments.add_argument("--out", default="build/own/scan")
    options = arguments.parse_args()

    os.makedirs(options.out, exist_ok=True)
    if not os.path.isfile(options.netlist):
        fail(f"{options.netlist} does not exist", 2)
    try:
        modules = netlist.parse(options.netlist)
        top = netlist.find_top(modules, options.top)
    except netlist.NetlistError as error:
        fail(f"cannot read the netlist: {error}", 2)
    nested = sorted({instance.master for instance in top.instances if instance.master in modules})
    if nested:
        fail(f"the netlist is hierarchical ({', '.join(nested[:3])}); the trace needs a flat one", 2)

    results, flops = trace_chains(top, options.chains, options.out)
    lengths = [length for _, length, _ in results]
    print(f"netlist      {options.netlist}")
    print(f"chains       {len(results)}, {flops} scan flops, lengths {min(lengths)} to {max(lengths)}")
    if min(lengths) == 0:
        fail(f"chain {lengths.index(0)} holds no flop")

    masters = {instance.master for instance in top.instances}
    unknown = sorted(master for master in masters if not CELL.match(master) and not master.startswith("fakeram"))
    if unknown:
        fail(f"no model for {', '.join(unknown[:5])}", 2)
    cells = cell_models(masters, options.out)
    macros = macro_models(options.out) if any(master.startswith("fakeram") for master in masters) else []
    bench, cycles = testbench(top, results, options.clocks, options.period, options.out)

    binary = os.path.join(options.out, "scan.vvp")
    compile_log = os.path.join(options.out, "compile.log")
    with open(compile_log, "w") as log:
        built = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_tb", bench,
                                options.netlist] + cells + macros, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(open(compile_log).read()[-3000:])
        fail(f"Icarus cannot compile the netlist (log in {compile_log})", 2)
    try:
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=7200)
    except subprocess.TimeoutExpired:
        fail("the simulation timed out", 2)
    with open(os.path.join(options.out, "sim.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    report = [line for line in run.stdout.splitlines() if line.startswith("scan:")]
    for line in report[:-1]:
        print(line)
    done = re.match(r"scan: done, (\d+) mismatches", report[-1]) if report else None
    if run.returncode != 0 or not done:
        fail("the simulation ended without a verdict", 2)
    if int(done.group(1)):
        fail(f"{done.group(1)} scan_out samples differ from the pattern shifted in")
    print(f"scan: PASS, {len(results)} chains flushed over {cycles} cycles of {options.period:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
