#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import NetlistError, read_liberty, read_netlist

# the register's own name: synthesis appends $_DFF_P_ and the like
OWN_NAME = re.compile(r"^([^$]+)")
TWO_INDICES = re.compile(r"(\[\d+\]){2,}$")


def main():
    parser = argparse.ArgumentParser(description="fail on registers named by element and bit")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--show", type=int, default=5, help="names to print on a failure")
    options = parser.parse_args()

    try:
        cells = read_liberty(options.liberty)
        module = read_netlist(options.netlist)
    except (NetlistError, OSError) as error:
        sys.exit(f"register_names: {error}")

    registers = 0
    unknown = set()
    offending = []
    for instance in module.instances:
        cell = cells.get(instance.cell)
        if cell is None:
            unknown.add(instance.cell)
            continue
        if cell.kind not in ("flop", "latch"):
            continue
        registers += 1
        name = OWN_NAME.match(instance.name).group(1)
        if TWO_INDICES.search(name):
            offending.append(name)

    # a cell without a model could hide a register: only the layout's physical
    # cells (taps, fill, decaps) may lack one
    physical = {name for name in unknown if re.match(r"^(TAPCELL|FILLER|DECAP)", name)}
    missing = sorted(unknown - physical)
    if missing:
        sys.exit(f"register_names FAIL: {len(missing)} cells have no model: {', '.join(missing[:5])}")
    if registers == 0:
        sys.exit(f"register_names FAIL: no register found in {options.netlist}")
    if offending:
        arrays = sorted({TWO_INDICES.sub("", name) for name in offending})
        print(f"register_names FAIL: {len(offending)} of {registers} registers in {options.netlist} are named by "
              f"element and bit, in {len(arrays)} arrays: {', '.join(arrays)}")
        for name in sorted(offending)[:options.show]:
            print(f"  {name}")
        sys.exit(1)
    print(f"register_names PASS: {registers} registers in {options.netlist}, none named by element and bit")


if __name__ == "__main__":
    main()
