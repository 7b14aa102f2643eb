#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from netlist import NetlistError, read_lef_classes, read_liberty, read_netlist

LATCH_NAME = re.compile(r"^(DHL|DLL)x")
MACRO_NAME = re.compile(r"^(fakeram|fakeregfile)")
MACRO_CLASSES = ("BLOCK", "RING", "PAD", "COVER")
THRESHOLD = re.compile(r"_(SL|L|R)$")
FLAVOURS = {"L": "lvt", "SL": "slvt", "R": "rvt"}

# a delay cell for hold counts as a buffer
COMBINATIONAL = ("logic", "buffer", "inverter", "tie")
CLASSES = ("flop", "latch", "macro", "clock_gate") + tuple(
    f"{kind}_{flavour}" for kind in COMBINATIONAL for flavour in ("lvt", "slvt")) + ("physical",)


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
        outputs = [pin for pin, direction in liberty.pins.items() if direction == "output"]
        if not outputs:
            return "physical"
        inputs = [pin for pin, direction in liberty.pins.items() if direction == "input"]
        function = liberty.functions.get(outputs[0], "").replace(" ", "").strip("()")
        kind = "logic"
        if len(outputs) == 1 and len(inputs) == 1 and function == inputs[0]:
            kind = "buffer"
        elif len(outputs) == 1 and len(inputs) == 1 and function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            kind = "inverter"
        elif not inputs and function in ("0", "1"):
            kind = "tie"
        flavour = THRESHOLD.search(cell)
        return f"{kind}_{FLAVOURS[flavour.group(1)] if flavour else 'unknown_vt'}"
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
    extra = sorted(kind for kind in groups if kind and kind not in CLASSES)
    for kind in CLASSES + tuple(extra):
        print(f"staging_class {kind} {len(groups[kind])}")

    failures = []
    if not members:
        failures.append(f"no instance named {prefix}.*")
    for kind in ("latch", "macro"):
        if groups[kind]:
            failures.append(f"{kind} cells under {prefix}: {len(groups[kind])}")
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
    print(f"staging_netlist PASS: no latch and no macro under {options.prefix} in {len(results)} netlists")


if __name__ == "__main__":
    main()
