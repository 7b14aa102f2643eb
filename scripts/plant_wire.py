#!/usr/bin/env python3
import argparse
import os
import re
import sys

from clock_spacing import carries, lef_spacing, read_rule, read_tech
from def_reader import DefError, section


def longest_segment(statements, rule, layer, horizontal):
    # the longest two-point wire of a rule net on the layer, outside any TAPER
    best = None
    pattern = re.compile(rf"(?:ROUTED|NEW) {layer} \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    for statement in statements:
        tokens = statement.split()
        if not carries(tokens, rule):
            continue
        for match in pattern.finditer(statement):
            x1, y1 = int(match.group(1)), int(match.group(2))
            x2 = x1 if match.group(3) == "*" else int(match.group(3))
            y2 = y1 if match.group(4) == "*" else int(match.group(4))
            if horizontal != (y1 == y2):
                continue
            length = abs(x2 - x1) + abs(y2 - y1)
            if best is None or length > best[0]:
                best = (length, tokens[1], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    return best


def main():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7") if os.environ.get("FLOW_HOME") \
        else "/opt/orfs/flow/platforms/asap7"
    parser = argparse.ArgumentParser(description="copy a DEF with one wire of a new net beside a rule net's wire")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--out", required=True, help="the copy, under /tmp")
    parser.add_argument("--rule", default="clock_double_spacing")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--net", default="planted_spacing_probe", help="name of the planted net")
    parser.add_argument("--gap", type=int, help="edge to edge, DEF units; by default halfway from the LEF to the rule spacing")
    parser.add_argument("--platform", default=platform)
    options = parser.parse_args()

    if not os.path.abspath(options.out).startswith("/tmp/"):
        sys.exit(f"plant_wire: write the copy under /tmp, not {options.out}")
    try:
        text = open(options.def_path).read()
        units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
        layers, _ = read_tech(os.path.join(options.platform, "lef", "asap7_tech_1x_201209.lef"), units)
        widths, spacings = read_rule(text, options.def_path, options.rule, layers)
        layer = layers[options.layer]
        rule_width, rule_spacing = widths[options.layer], spacings[options.layer]
        lef_space = lef_spacing(layer, layer.width)
        gap = options.gap if options.gap is not None else (lef_space + rule_spacing) // 2
        statements = section(text, "NETS", options.def_path)
    except (DefError, OSError, AttributeError, KeyError) as error:
        sys.exit(f"plant_wire: {error}")
    if options.net in {statement.split()[1] for statement in statements if len(statement.split()) > 1}:
        sys.exit(f"plant_wire: net {options.net} is already in {options.def_path}")

    horizontal = layer.direction == "HORIZONTAL"
    found = longest_segment(statements, options.rule, options.layer, horizontal)
    if found is None:
        sys.exit(f"plant_wire: no {options.rule} wire on {options.layer}")
    length, victim, x1, y1, x2, y2 = found

    # a third of the victim's length, offset so the edges are gap apart
    offset = rule_width // 2 + gap + layer.width // 2
    if horizontal:
        start, end = (x1 + length // 3, y1 + offset), (x1 + 2 * length // 3, y1 + offset)
        route = f"( {start[0]} {start[1]} ) ( {end[0]} * )"
    else:
        start, end = (x1 + offset, y1 + length // 3), (x1 + offset, y1 + 2 * length // 3)
        route = f"( {start[0]} {start[1]} ) ( * {end[1]} )"
    entry = f"    - {options.net} + ROUTED {options.layer} {route} + USE SIGNAL ;\n"

    count = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    end_nets = text.find("\nEND NETS", count.end())
    planted = (text[:count.start()] + f"NETS {int(count.group(1)) + 1} ;" + text[count.end():end_nets + 1]
               + entry + text[end_nets + 1:])
    with open(options.out, "w") as out:
        out.write(planted)
    print(f"plant_wire_victim {victim} {options.layer} ({x1 / units:.3f} {y1 / units:.3f}) ({x2 / units:.3f} {y2 / units:.3f})")
    print(f"plant_wire_net {options.net} {options.layer} ({start[0] / units:.3f} {start[1] / units:.3f}) "
          f"({end[0] / units:.3f} {end[1] / units:.3f})")
    print(f"plant_wire_gap_um {gap / units:.3f} (LEF {lef_space / units:.3f}, rule {rule_spacing / units:.3f})")
    print(f"plant_wire_out {options.out}")


if __name__ == "__main__":
    main()
