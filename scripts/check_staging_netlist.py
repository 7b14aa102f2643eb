#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from netlist import NetlistError, read_lef_classes, read_liberty, read_netlist

LATCH_NAME = re.compile(r"^(DHL|DLL)x")
MACRO_NAME = re.compile(r"^(fakeram|fakeregfile)")
MACRO_CLASSES = ("BLOCK", "RING", "PAD", "COVER")


def classify(cell, cells, classes):
    liberty = cells.get(cell)
    lef = classes.get(cell)
    if lef in MACRO_CLASSES or MACRO_NAME.match(cell):
        return "macro"
    if LATCH_NAME.match(cell) or (liberty and liberty.kind == "latch"):
        return "latch"
    if liberty and liberty.kind == "clock_gate":
        return "clock_gate"
    if liberty and liberty.kind == "flop":
        return "flop"
    if liberty:
        return "combinational"
    if lef:
        return "physical"
    return None


def check(path, prefix, cells, classes, listing):
    module = read_netlist(path)
    pattern = re.compile(rf"^{re.escape(prefix)}($|[./])")
    members = [instance for instance in module.instances if pattern.match(instance.name)]
    groups = collections.defaultdict(list)
    for instance in members:
        kind = classify(instance.cell, cells, classes)
        groups[kind].append(instance)
        if listing:
            listing.write(f"{path} {instance.name} {instance.cell} {kind or 'unknown'}\n")

    print(f"staging_netlist {path}")
    print(f"staging_instances {len(members)}")
    print(f"staging_flops {len(groups['flop'])}")
    print(f"staging_clock_gates {len(groups['clock_gate'])}")
    print(f"staging_latches {len(groups['latch'])}")
    print(f"staging_macros {len(groups['macro'])}")

    failures = []
    if not members:
        failures.append(f"no instance named {prefix}.*")
    for kind in ("latch", "macro"):
        for instance in groups[kind][:10]:
            failures.append(f"{kind} {instance.name} ({instance.cell})")
    unknown = sorted({instance.cell for instance in groups[None]})
    if unknown:
        failures.append(f"cells in neither Liberty nor LEF: {' '.join(unknown)}")
    for failure in failures:
        print(f"staging_netlist FAIL {path}: {failure}")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="u_staging")
    parser.add_argument("--list", help="file for every matching instance with its cell and class")
    options = parser.parse_args()

    try:
        cells = read_liberty(options.liberty)
        classes = read_lef_classes(options.lef)
        listing = open(options.list, "w") if options.list else None
        results = [check(path, options.prefix, cells, classes, listing) for path in options.netlists]
        if listing:
            listing.close()
    except (NetlistError, OSError) as error:
        sys.exit(f"staging_netlist: {error}")

    if not all(results):
        sys.exit(1)
    print("staging_netlist PASS")


if __name__ == "__main__":
    main()
