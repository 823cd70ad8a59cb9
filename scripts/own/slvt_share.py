#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist or an OpenROAD database."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavor>SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# One master name a line, with a marker for blocks, so that macros are told apart by the database.
MASTER_DUMP = """
read_db $::env(SLVT_ODB)
set out [open $::env(SLVT_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts $out "[$master getName] [expr {[$master isBlock] ? "block" : "cell"}]"
}
close $out
"""


def masters_from_netlist(path, top):
    modules = netlist.parse(path)
    root = netlist.find_top(modules, top)
    masters = []

    def walk(module, depth):
        if depth > 64:
            raise netlist.NetlistError("module nesting deeper than 64")
        for instance in module.instances:
            if instance.master in modules:
                walk(modules[instance.master], depth + 1)
            else:
                masters.append((instance.master, "leaf"))

    walk(root, 0)
    return masters


def masters_from_database(path):
    with tempfile.TemporaryDirectory() as folder:
        listing = os.path.join(folder, "masters.txt")
        script = os.path.join(folder, "dump.tcl")
        with open(script, "w") as handle:
            handle.write(MASTER_DUMP)
        environment = dict(os.environ, SLVT_ODB=path, SLVT_LIST=listing)
        result = subprocess.run(["openroad", "-exit", "-no_init", script], env=environment,
                                capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not os.path.exists(listing):
            sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
            raise netlist.NetlistError(f"openroad could not read {path}")
        masters = []
        for line in open(listing):
            fields = line.split()
            if len(fields) != 2:
                raise netlist.NetlistError(f"unparsed line from the database dump: {line!r}")
            masters.append((fields[0], fields[1]))
        return masters


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("design", help="Verilog netlist (.v) or OpenROAD database (.odb)")
    arguments.add_argument("--top", help="top module of a netlist")
    arguments.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    arguments.add_argument("--macros", nargs="*", help="macro masters (default: those of design.json)")
    options = arguments.parse_args()
    if options.macros is None:
        options.macros = json.load(open("design.json")).get("macros", [])

    if not os.path.isfile(options.design):
        print(f"slvt: FAIL, {options.design} does not exist")
        return 2
    try:
        if options.design.endswith(".odb"):
            masters = masters_from_database(options.design)
        else:
            masters = masters_from_netlist(options.design, options.top)
    except (netlist.NetlistError, subprocess.TimeoutExpired) as error:
        print(f"slvt: FAIL, cannot read the design: {error}")
        return 2

    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    physical = 0
    macros = {}
    for master, kind in masters:
        match = CELL.match(master)
        if kind == "block" or not match:
            if kind != "block" and master not in options.macros:
                print(f"slvt: FAIL, {master} is neither a kit cell nor a known macro")
                return 2
            macros[master] = macros.get(master, 0) + 1
            continue
        if PHYSICAL.match(match.group("base")):
            physical += 1
            continue
        counts[match.group("flavor")] += 1

    total = sum(counts.values())
    print(f"design          {options.design}")
    print(f"counted cells   {total} (every ASAP7 standard cell but taps, fillers and decaps)")
    for flavor, label in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"), ("SRAM", "SRAM")):
        print(f"  {label:<13} {counts[flavor]}")
    print(f"left out        {physical} taps, fillers and decaps; "
          f"{sum(macros.values())} other instances ({', '.join(sorted(macros)) or 'none'})")
    if total == 0:
        print("slvt: FAIL, no standard cell found")
        return 1
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= options.limit else "FAIL"
    print(f"slvt: {verdict}, SLVT share {share:.2f}% against at most {options.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
