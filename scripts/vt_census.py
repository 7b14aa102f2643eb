#!/usr/bin/env python3

import argparse
import collections
import re
import sys

from netlist import NetlistError, read_netlist

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")


def main():
    parser = argparse.ArgumentParser(description="cells of a netlist by threshold voltage")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="the largest SLVT share of cells, in percent")
    parser.add_argument("--prefix", action="append", default=[], help="a unit whose share is printed too")
    options = parser.parse_args()

    try:
        module = read_netlist(options.netlist)
    except (NetlistError, OSError) as error:
        sys.exit(f"vt_census FAIL: {error}")

    counts = collections.Counter()
    by_kind = collections.Counter()
    by_prefix = {prefix: collections.Counter() for prefix in options.prefix}
    unknown = collections.Counter()
    for instance in module.instances:
        cell = instance.cell
        if PHYSICAL.match(cell) or MACRO.match(cell):
            continue
        match = FLAVOUR.search(cell)
        if not match:
            unknown[cell] += 1
            continue
        flavour = NAMES[match.group(1)]
        counts[flavour] += 1
        kind = "sequential" if SEQUENTIAL.match(cell) else "combinational"
        by_kind[(kind, flavour)] += 1
        for prefix in options.prefix:
            if instance.name.startswith(prefix + "."):
                by_prefix[prefix][flavour] += 1

    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        sys.exit(f"vt_census FAIL: {sum(unknown.values())} cells have no known flavour: {names}")
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_census FAIL: no standard cell in {options.netlist}")

    def share(counter, flavour):
        whole = sum(counter.values())
        return 100.0 * counter[flavour] / whole if whole else 0.0

    print(f"vt_census netlist {options.netlist}")
    for flavour in ("LVT", "SLVT", "RVT"):
        print(f"vt_census {flavour} {counts[flavour]} {share(counts, flavour):.1f}%")
    for kind in ("sequential", "combinational"):
        row = {flavour: by_kind[(kind, flavour)] for flavour in ("LVT", "SLVT", "RVT")}
        print(f"vt_census {kind} " + " ".join(f"{flavour} {count}" for flavour, count in row.items()))
    for prefix, counter in by_prefix.items():
        whole = sum(counter.values())
        if whole == 0:
            sys.exit(f"vt_census FAIL: no cell under {prefix}")
        print(f"vt_census {prefix} {whole} cells, SLVT {counter['SLVT']} {share(counter, 'SLVT'):.1f}%")
    slvt = share(counts, "SLVT")
    if slvt > options.max_slvt:
        print(f"vt_census FAIL: SLVT on {slvt:.1f}% of {total} cells, over {options.max_slvt:g}%")
        sys.exit(1)
    print(f"vt_census PASS: SLVT on {slvt:.1f}% of {total} cells, at most {options.max_slvt:g}%")


if __name__ == "__main__":
    main()
