#!/usr/bin/env python3
"""List the DRC windows of an ECO layout that hold a cell the ECO added or a point of a net whose wires it changed."""

import argparse
import re
import sys

from drc_coverage import Grid, name

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def sections(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        sys.exit(f"eco_windows: {path} has no UNITS")
    scale = float(units.group(1))
    parts = {}
    for section in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not match:
            sys.exit(f"eco_windows: {path} has no {section}")
        parts[section] = [entry.strip() for entry in match.group(1).split(";") if entry.strip()]
    return scale, parts


def components(entries):
    found = {}
    for entry in entries:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return found


def nets(entries):
    found = {}
    for entry in entries:
        fields = entry.split(None, 2)
        if len(fields) >= 2 and fields[0] == "-":
            found[fields[1]] = entry
    return found


def route_points(entry):
    # the points of a net's routing, with '*' taking the previous point's value
    points = []
    for statement in re.split(r"\+\s*ROUTED|\bNEW\b", entry)[1:]:
        last = None
        for x, y in POINT.findall(statement):
            if last is None and "*" in (x, y):
                continue
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("--start", required=True, help="DEF of the layout that the ECO started from")
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--out", required=True, help="file for the window names, one a line")
    arguments = parser.parse_args()

    grid = Grid(*arguments.die)
    scale, start = sections(arguments.start)
    _, final = sections(arguments.final)
    before = components(start["COMPONENTS"])
    after = components(final["COMPONENTS"])
    windows = set()

    def mark(x, y):
        column = min(int(x / scale / grid.step_x), grid.columns - 1)
        row = min(int(y / scale / grid.step_y), grid.rows - 1)
        windows.add((column, row))

    added = [entry for name_, entry in after.items() if name_ not in before and not entry[0].startswith(("FILLER", "TAPCELL"))]
    for _, x, y in added:
        mark(x, y)
    old_nets = nets(start["NETS"])
    changed = 0
    for net, entry in nets(final["NETS"]).items():
        if old_nets.get(net) == entry:
            continue
        changed += 1
        for x, y in route_points(entry):
            mark(x, y)
    # a metal-only ECO adds no cell, so only a layout with neither is refused
    if not added and not changed:
        sys.exit("eco_windows: the ECO layout adds no cell and changes no net")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(name(cell) for cell in sorted(windows)) + "\n")
    print(f"eco_windows: {len(added)} cells added, {changed} nets with new wires, "
          f"{len(windows)} of {grid.columns * grid.rows} windows touched")


if __name__ == "__main__":
    main()
