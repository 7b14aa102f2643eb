#!/usr/bin/env python3
"""The DEF steps around a metal-only ECO's own routing session.

hold: every net outside the edit goes to SPECIALNETS with its wiring, so that
the router takes it as fixed metal and routes the edit's nets alone. The
shapes of nets under a spacing rule are widened there by the rule's extra
spacing, because the router keeps only the LEF's spacing from fixed metal,
so the new wires keep the rule's distance from them. The widened shapes
break rules among themselves, so only the session's violations on the
edit's nets count.

splice: the edit's nets, with the wiring that the session gave them, replace
their entries in the edited DEF; every other line stays as it was.

load-copy: a copy of a DEF with the supply pins after the signal pins, for
loading into a database; the database then holds its pins in the order of
the one that the flow built, and its abstract lists them as release 1.0's
LEF does.
"""

import argparse
import os
import re
import sys

from def_reader import DefError
from clock_spacing import ORIENTS, Wiring, lef_spacing, read_def_vias, read_rule, read_tech, point, segment

SECTION = r"^{name} (\d+) ;\n(.*?)^END {name}\n"


def fail(text):
    sys.exit(f"eco_route_def: {text}")


def split_section(text, name, path):
    match = re.search(SECTION.format(name=name), text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    body = match.group(2)
    statements = [statement.strip() for statement in re.split(r";\s*\n", body) if statement.strip()]
    if len(statements) != int(match.group(1)):
        fail(f"{path}: {name} says {match.group(1)} entries and holds {len(statements)}")
    return match, statements


def net_name(statement):
    tokens = statement.split()
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"cannot read the entry '{statement[:60]}'")
    return tokens[1]


def read_touched(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        fail(f"{path} names no net")
    return set(names)


class Converter:
    def __init__(self, path, wiring, rule, rule_widths, extra):
        self.path = path
        self.wiring = wiring
        self.rule = rule
        self.rule_widths = rule_widths
        self.extra = extra

    def convert(self, statement):
        # one NETS entry as a SPECIALNETS entry with the same metal
        tokens = statement.split()
        name = tokens[1]
        where = f"{self.path}: net {name}"
        index = 2
        pins = []
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            pins.append("( " + " ".join(tokens[index + 1:end]) + " )")
            index = end + 1
        has_rule = False
        for position in range(index, len(tokens) - 1):
            if tokens[position] == "NONDEFAULTRULE" and tokens[position - 1] == "+":
                if tokens[position + 1] != self.rule:
                    fail(f"{where} carries rule {tokens[position + 1]}, which the session does not model")
                has_rule = True
        paths = []
        rects = []
        while index < len(tokens):
            if tokens[index] != "+":
                fail(f"{where}: unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER"):
                index = self.paths(tokens, index, where, has_rule, paths, rects)
            elif keyword in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE"):
                index += 1
            else:
                fail(f"{where}: option '{keyword}' is not supported")
        lines = [f"- {name} " + " ".join(pins)]
        first = True
        for text in paths:
            lines.append(("  + ROUTED " if first else "    NEW ") + text)
            first = False
        for layer, (x1, y1, x2, y2) in rects:
            lines.append(f"  + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        return "\n".join(lines) + " ;", len(paths) + len(rects)

    def width(self, layer, has_rule, taper):
        if has_rule and not taper:
            if layer not in self.rule_widths:
                fail(f"rule {self.rule} gives no width on {layer}")
            return self.rule_widths[layer]
        return self.wiring.layers[layer].width

    def paths(self, tokens, index, where, has_rule, paths, rects):
        while index < len(tokens) and tokens[index] != "+":
            if tokens[index] == "NEW":
                index += 1
            layer = self.wiring.layer(tokens[index], where).name
            index += 1
            taper = False
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[index] != "TAPER":
                    fail(f"{where}: {tokens[index]} is not supported")
                taper = True
                index += 1
            width = self.width(layer, has_rule, taper)
            previous = None
            previous_ext = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                token = tokens[index]
                grow = self.extra.get(layer, 0) if has_rule and not taper else 0
                if token == "(":
                    current, ext, index = point(tokens, index, previous, where)
                    if previous is not None:
                        start_ext = width // 2 if previous_ext is None else previous_ext
                        end_ext = width // 2 if ext is None else ext
                        x1, y1, x2, y2 = segment(previous, current, width, start_ext, end_ext, where)
                        rects.append((layer, (x1 - grow, y1 - grow, x2 + grow, y2 + grow)))
                    previous, previous_ext = current, ext
                elif token == "RECT":
                    if previous is None:
                        fail(f"{where}: RECT without a point on {layer}")
                    end = tokens.index(")", index)
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:end])
                    x, y = previous
                    rects.append((layer, (x + min(dx1, dx2) - grow, y + min(dy1, dy2) - grow,
                                          x + max(dx1, dx2) + grow, y + max(dy1, dy2) + grow)))
                    index = end + 1
                elif token == "VIRTUAL":
                    end = tokens.index(")", index)
                    values = tokens[index + 2:end]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    previous, previous_ext = (x, y), None
                    index = end + 1
                elif token == "MASK":
                    index += 2
                elif re.match(r"^[A-Za-z_]", token) and previous is not None:
                    orient = "N"
                    index += 1
                    if index < len(tokens) and tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    via_width = self.wiring.layers[layer].width
                    paths.append(f"{layer} {via_width} ( {previous[0]} {previous[1]} ) {token}" + (f" {orient}" if orient != "N" else ""))
                    if has_rule:
                        for via_layer, (x1, y1, x2, y2) in self.wiring.via_shapes(token, previous[0], previous[1], orient, where):
                            more = self.extra.get(via_layer, 0)
                            if more:
                                rects.append((via_layer, (x1 - more, y1 - more, x2 + more, y2 + more)))
                    layer = self.wiring.other_layer(token, layer, where)
                    width = self.width(layer, has_rule, taper)
                    previous_ext = None
                else:
                    fail(f"{where}: cannot read the routing at '{token}' on {layer}")
        return index


def hold(options):
    text = open(options.def_path).read()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    tech = os.path.join(options.platform, "lef", "asap7_tech_1x_201209.lef")
    layers, tech_vias = read_tech(tech, units)
    wiring = Wiring(options.def_path, layers, tech_vias, read_def_vias(text, options.def_path, layers))
    rule_widths, rule_spacings = read_rule(text, options.def_path, options.rule, layers)
    extra = {layer: max(0, spacing - lef_spacing(layers[layer], layers[layer].width))
             for layer, spacing in rule_spacings.items() if layers[layer].kind == "ROUTING"}
    touched = read_touched(options.touched)

    nets_match, nets = split_section(text, "NETS", options.def_path)
    special_match, specials = split_section(text, "SPECIALNETS", options.def_path)
    converter = Converter(options.def_path, wiring, options.rule, rule_widths, extra)
    kept = []
    held = []
    shapes = 0
    found = set()
    for statement in nets:
        name = net_name(statement)
        if name.replace("\\", "") in touched:
            found.add(name.replace("\\", ""))
            kept.append(statement + " ;")
            continue
        converted, count = converter.convert(statement)
        held.append(converted)
        shapes += count
    missing = sorted(touched - found)
    if missing:
        fail(f"the edit's nets {missing[:5]} are not in {options.def_path}")

    special_text = f"SPECIALNETS {len(specials) + len(held)} ;\n" + "".join(s + " ;\n" for s in specials) + "\n".join(held) + "\nEND SPECIALNETS\n"
    nets_text = f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n"
    out = text[:special_match.start()] + special_text + text[special_match.end():nets_match.start()] + nets_text + text[nets_match.end():]
    with open(options.out, "w") as handle:
        handle.write(out)
    print(f"eco_route_def: {len(held)} nets held as special wiring ({shapes} shapes), {len(kept)} nets left to route; "
          f"{options.rule}'s nets widened by " + ", ".join(f"{layer} {value}" for layer, value in sorted(extra.items()) if value))


def splice(options):
    edited = open(options.edited).read()
    routed = open(options.routed).read()
    touched = read_touched(options.touched)
    _, routed_nets = split_section(routed, "NETS", options.routed)
    new_entries = {}
    for statement in routed_nets:
        name = net_name(statement).replace("\\", "")
        if name in touched:
            new_entries[name] = statement
    missing = sorted(touched - set(new_entries))
    if missing:
        fail(f"{options.routed} lacks the edit's nets {missing[:5]}")
    unrouted = sorted(name for name, statement in new_entries.items() if "+ ROUTED" not in statement and statement.count("(") > 2)
    if unrouted:
        fail(f"the session left {len(unrouted)} of the edit's nets unrouted: {unrouted[:5]}")

    match, statements = split_section(edited, "NETS", options.edited)
    out = []
    replaced = 0
    for statement in statements:
        name = net_name(statement).replace("\\", "")
        if name in new_entries:
            edited_pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]))
            routed_pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", new_entries[name].split("+")[0]))
            if edited_pins != routed_pins:
                fail(f"net {name} has other pins in the session than in the edited DEF")
            out.append(new_entries[name])
            replaced += 1
        else:
            out.append(statement)
    if replaced != len(touched):
        fail(f"{replaced} of {len(touched)} nets replaced")
    nets_text = f"NETS {len(out)} ;\n" + "".join(s + " ;\n" for s in out) + "END NETS\n"
    with open(options.out, "w") as handle:
        handle.write(edited[:match.start()] + nets_text + edited[match.end():])
    print(f"eco_route_def: {replaced} nets spliced into {options.out}; every other entry of {options.edited} kept")


def violations(options):
    touched = read_touched(options.touched)
    text = open(options.report).read()
    blocks = [block for block in re.split(r"\n(?=violation type)", text) if block.startswith("violation type")]
    mine = [block for block in blocks if {net.replace("\\", "") for net in re.findall(r"net:(\S+)", block)} & touched]
    print(f"eco: {len(mine)} violations on the edit's nets, {len(blocks) - len(mine)} among the held nets alone")
    for block in mine[:20]:
        print("  " + " | ".join(line.strip() for line in block.splitlines()))
    if mine:
        sys.exit(1)


def load_copy(options):
    text = open(options.def_path).read()
    match, statements = split_section(text, "PINS", options.def_path)
    supply = [statement for statement in statements if re.search(r"\+\s*SPECIAL\b", statement)]
    signal = [statement for statement in statements if statement not in supply]
    if not supply:
        fail(f"{options.def_path} has no supply pin")
    pins = f"PINS {len(statements)} ;\n" + "".join(statement + " ;\n" for statement in signal + supply) + "END PINS\n"
    with open(options.out, "w") as handle:
        handle.write(text[:match.start()] + pins + text[match.end():])
    print(f"eco_route_def: {options.out} with {len(supply)} supply pins after {len(signal)} signal pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold")
    held.add_argument("--def", dest="def_path", required=True)
    held.add_argument("--touched", required=True, help="file with the edit's nets, one a line")
    held.add_argument("--platform", required=True)
    held.add_argument("--rule", required=True, help="the spacing rule whose nets keep its distance")
    held.add_argument("--out", required=True)
    spliced = commands.add_parser("splice")
    spliced.add_argument("--edited", required=True, help="the DEF with the edits, before routing")
    spliced.add_argument("--routed", required=True, help="the DEF of the routing session")
    spliced.add_argument("--touched", required=True)
    spliced.add_argument("--out", required=True)
    copied = commands.add_parser("load-copy")
    copied.add_argument("--def", dest="def_path", required=True)
    copied.add_argument("--out", required=True)
    counted = commands.add_parser("violations")
    counted.add_argument("--report", required=True, help="the routing session's violation report")
    counted.add_argument("--touched", required=True)
    options = parser.parse_args()
    try:
        {"hold": hold, "splice": splice, "load-copy": load_copy, "violations": violations}[options.command](options)
    except DefError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
