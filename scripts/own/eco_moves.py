#!/usr/bin/env python3
"""Placement disturbance of an ECO: each instance's place and orientation against the base layout."""

import argparse
import json
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


class DefError(Exception):
    pass


def components(path):
    """{instance: (master, status, x, y, orientation)} from the COMPONENTS section of a DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise DefError(f"{path} has no COMPONENTS section")
    found = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"{path}: unparsed component statement {statement.strip()[:80]!r}")
        name, master = words[1], words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if place:
            status, x, y, orientation = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
        elif re.search(r"\+\s*UNPLACED", statement):
            status, x, y, orientation = "UNPLACED", None, None, None
        else:
            raise DefError(f"{path}: {name} has no placement")
        found[name] = (master, status, x, y, orientation)
    if len(found) != int(section.group(1)):
        raise DefError(f"{path}: COMPONENTS says {section.group(1)}, {len(found)} read")
    return found


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("base", help="DEF of the signed-off layout")
    arguments.add_argument("eco", help="DEF of the layout after the ECO")
    arguments.add_argument("--limit", type=float, default=1.0,
                           help="largest share of standard cells that may move, in percent")
    arguments.add_argument("--macros", nargs="*", help="macro masters (default: those of design.json)")
    options = arguments.parse_args()
    if options.macros is None:
        options.macros = json.load(open("design.json")).get("macros", [])

    try:
        base = components(options.base)
        eco = components(options.eco)
    except DefError as error:
        print(f"eco_moves: FAIL, {error}")
        return 2

    # Fill is removed ahead of the ECO and placed again after it, so it is left out.
    def kind(master):
        if master in options.macros:
            return "macro"
        return "fill" if FILL.match(master) else "cell"

    cells = [name for name, entry in base.items() if kind(entry[0]) == "cell"]
    macros = [name for name, entry in base.items() if kind(entry[0]) == "macro"]
    moved = []
    for name in cells:
        if name in eco and base[name][2:] != eco[name][2:]:
            moved.append(name)
    removed = [name for name in cells if name not in eco]
    added = [name for name, entry in eco.items() if name not in base and kind(entry[0]) == "cell"]
    resized = [name for name in cells if name in eco and eco[name][0] != base[name][0]]
    macro_moves = [name for name in macros if name not in eco or eco[name][1:] != base[name][1:]]
    macro_moves += [name for name, entry in eco.items() if name not in base and kind(entry[0]) == "macro"]

    share = 100.0 * len(moved) / len(cells) if cells else 0.0
    print(f"base            {options.base}")
    print(f"eco             {options.eco}")
    print(f"standard cells  {len(cells)} in the base (fill left out), {len(added)} added, "
          f"{len(removed)} removed, {len(resized)} of another master")
    print(f"moved           {len(moved)} ({share:.3f}%, at most {options.limit:g}%)")
    for name in moved[:10]:
        was, now = base[name], eco[name]
        print(f"  {name} {was[0]} ({was[2]} {was[3]}) {was[4]} -> ({now[2]} {now[3]}) {now[4]}")
    print(f"macros          {len(macros)}, {len(macro_moves)} moved or changed")
    for name in macro_moves:
        print(f"  {name} {base.get(name)} -> {eco.get(name)}")

    if not cells:
        print("eco_moves: FAIL, the base has no standard cell")
        return 2
    misses = []
    if share > options.limit:
        misses.append(f"{share:.3f}% of standard cells moved")
    if macro_moves:
        misses.append(f"macros moved: {', '.join(macro_moves[:5])}")
    if misses:
        print(f"eco_moves: FAIL, {' and '.join(misses)}")
        return 1
    print(f"eco_moves: PASS, {len(moved)} standard cells moved and no macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
