#!/usr/bin/env python3
"""Registers named by element and bit in a flat netlist.

A register that the RTL declares as an unpacked array comes out of synthesis
named by element and bit (u_aligner.s7_ahead_table[1][0]), while a reading of
the RTL that flattens the array names it by one bit index
(u_aligner.s7_ahead_table[24]); the two names then pair with nothing. The RTL
declares every array of registers packed, and this check fails on any
flip-flop or latch whose name ends in two or more indices.
"""
import argparse
import re
import sys

from netlist import NetlistError, read_liberty, read_netlist

# the register's own name: synthesis appends $_DFF_P_ and the like
OWN_NAME = re.compile(r"^([^$]+)")
TWO_INDICES = re.compile(r"(\[\d+\]){2,}$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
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
