#!/usr/bin/env python3
"""Check the hand-off views of the block against its layout and each other.

The LEF abstract must have the die's size and the routed netlist's ports with
their directions, and the supply pins. Each Liberty model must have the same
ports, and must carry its own corner: the kit's nominal voltage for it, the
clock insertion that the layout's own clock check measured at that corner,
and, at the fast corner, clock-to-output delays well below the slow corner's.
A timing model written with both corners loaded would carry the slow delays
in the fast view and hide hold misses at the top; this check fails on it.

Every failed rule is printed, and the exit code is 1 if any failed.
"""

import argparse
import re
import sys

# the fast view's clock-to-output at the smallest load and slew must be at most
# this share of the slow view's; ASAP7's FF cells run at about 0.55 to 0.65
FAST_RATIO_LIMIT = 0.85
# the measured mean insertion may lie this far outside the view's clock tree
# path range, in ps
INSERTION_SLACK_PS = 10.0

failures = []


def fail(message):
    failures.append(message)
    print(f"check_views FAIL {message}")


def note(message):
    print(f"check_views {message}")


def netlist_ports(path, top):
    """Ports of the top module of a flat netlist: name -> direction, bits expanded."""
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"{path}: no module {top}")
        return {}
    ports = {}
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(1), re.M):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    if not ports:
        fail(f"{path}: module {top} has no ports")
    return ports


def def_die(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
        return None
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    return ((x1 - x0) / scale, (y1 - y0) / scale)


def lef_macro(path, top):
    text = open(path).read()
    match = re.search(r"^MACRO\s+" + re.escape(top) + r"\s*$(.*?)^END\s+" + re.escape(top) + r"\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path}: no MACRO {top}")
        return None, None, {}
    body = match.group(1)
    klass = re.search(r"^\s*CLASS\s+(\S+)", body, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = len(re.findall(r"\bRECT\b", pin_body))
        pins[name] = (direction.group(1).lower() if direction else None,
                      use.group(1).upper() if use else "SIGNAL", shapes)
    return (klass.group(1) if klass else None,
            (float(size.group(1)), float(size.group(2))) if size else None, pins)


def liberty_groups(text):
    """A small Liberty reader: a list of (kind, name, attributes, children)."""
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.sub(r"/\*.*?\*/|\\\n", " ", text, flags=re.S))
    position = 0

    def group_body():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            word = tokens[position]
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if following == ":":
                value = tokens[position + 2]
                attributes.setdefault(word, []).append(value.strip('"'))
                position += 3
                while position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif following == "(":
                end = tokens.index(")", position)
                arguments = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child_attributes, grandchildren = group_body()
                    position += 1
                    children.append((word, arguments[0] if arguments else "", child_attributes, grandchildren))
                else:
                    attributes.setdefault(word, []).append(arguments)
                    while position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                position += 1
        return attributes, children

    return group_body()[1]


def table_values(group):
    values = group[2].get("values", [])
    numbers = []
    for row in values:
        for item in (row if isinstance(row, list) else [row]):
            numbers += [float(v) for v in item.split(",") if v.strip()]
    return numbers


def liberty_view(path, top):
    groups = liberty_groups(open(path).read())
    libraries = [g for g in groups if g[0] == "library"]
    if not libraries:
        fail(f"{path}: no library group")
        return None
    library = libraries[0]
    cells = [g for g in library[3] if g[0] == "cell" and g[1] == top]
    if not cells:
        fail(f"{path}: no cell {top}")
        return None
    view = {"name": library[1], "voltage": float(library[2].get("nom_voltage", ["nan"])[0]),
            "pins": {}, "clock_to_output": {}, "tree_min": [], "tree_max": []}

    def visit_pin(pin, inherited):
        direction = pin[2].get("direction", [inherited])[0]
        view["pins"][pin[1]] = direction
        for timing in (g for g in pin[3] if g[0] == "timing"):
            kind = timing[2].get("timing_type", [""])[0]
            delays = [v for g in timing[3] if g[0] in ("cell_rise", "cell_fall") for v in table_values(g)]
            if kind == "rising_edge" and direction == "output" and delays:
                view["clock_to_output"].setdefault(pin[1], []).extend(delays)
            elif kind == "min_clock_tree_path" and delays:
                view["tree_min"].append(min(delays))
            elif kind == "max_clock_tree_path" and delays:
                view["tree_max"].append(max(delays))

    for group in cells[0][3]:
        if group[0] == "pin":
            visit_pin(group, None)
        elif group[0] == "bus":
            bus_direction = group[2].get("direction", [None])[0]
            for pin in (g for g in group[3] if g[0] == "pin"):
                visit_pin(pin, bus_direction)
    return view


def kit_voltage(path):
    match = re.search(r"nom_voltage\s*:\s*([\d.]+)", open(path).read())
    if not match:
        fail(f"{path}: no nom_voltage")
        return None
    return float(match.group(1))


def measured_insertion(path):
    """Mean clock insertion per corner from the layout's clock check log."""
    insertion = {}
    for corner, value in re.findall(r"^clock_insertion_ps\s+(\w+)\s+([\d.]+)", open(path).read(), re.M):
        insertion[corner.lower()] = float(value)
    if not insertion:
        fail(f"{path}: no clock_insertion_ps lines")
    return insertion


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default="zevio_tex")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True, help="the slow corner's timing model")
    parser.add_argument("--fast", required=True, help="the fast corner's timing model")
    parser.add_argument("--slow-kit", required=True, help="a kit library of the slow corner, for its voltage")
    parser.add_argument("--fast-kit", required=True, help="a kit library of the fast corner, for its voltage")
    parser.add_argument("--clock-log", required=True, help="the clock check's log on the final wires")
    arguments = parser.parse_args()

    ports = netlist_ports(arguments.netlist, arguments.top)
    die = def_die(arguments.def_file)
    klass, size, lef_pins = lef_macro(arguments.lef, arguments.top)

    # the abstract
    if klass != "BLOCK":
        fail(f"LEF class is {klass}, not BLOCK")
    if die and size and (abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001):
        fail(f"LEF size {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")
    signal_pins = {name: pin for name, pin in lef_pins.items() if pin[1] == "SIGNAL"}
    for name, kind in sorted(ports.items()):
        if name not in signal_pins:
            fail(f"port {name} has no LEF pin")
        elif signal_pins[name][0] != kind:
            fail(f"port {name} is {kind}, LEF pin {signal_pins[name][0]}")
        elif signal_pins[name][2] == 0:
            fail(f"LEF pin {name} has no shape")
    for name in sorted(set(signal_pins) - set(ports)):
        fail(f"LEF pin {name} is no port of the netlist")
    for use in ("POWER", "GROUND"):
        supplies = [name for name, pin in lef_pins.items() if pin[1] == use and pin[2] > 0]
        if not supplies:
            fail(f"LEF has no {use.lower()} pin with a shape")
    if size:
        note(f"LEF {size[0]} x {size[1]} um, {len(signal_pins)} signal pins, "
             f"{len(lef_pins) - len(signal_pins)} supply pins")

    # the timing models
    insertion = measured_insertion(arguments.clock_log)
    views = {}
    for corner, path, kit in (("ss", arguments.slow, arguments.slow_kit), ("ff", arguments.fast, arguments.fast_kit)):
        view = liberty_view(path, arguments.top)
        if view is None:
            continue
        views[corner] = view
        for name, kind in sorted(ports.items()):
            if name not in view["pins"]:
                fail(f"{corner} view: port {name} missing")
            elif view["pins"][name] != kind:
                fail(f"{corner} view: port {name} is {view['pins'][name]}, the netlist has {kind}")
        for name in sorted(set(view["pins"]) - set(ports)):
            fail(f"{corner} view: pin {name} is no port of the netlist")
        voltage = kit_voltage(kit)
        if voltage is not None and abs(view["voltage"] - voltage) > 1e-6:
            fail(f"{corner} view: nominal voltage {view['voltage']} V, the kit's {corner} corner {voltage} V")
        if not view["tree_min"] or not view["tree_max"]:
            fail(f"{corner} view: no clock tree path arcs")
        elif corner not in insertion:
            fail(f"{corner}: no measured insertion in {arguments.clock_log}")
        else:
            low, high = min(view["tree_min"]), max(view["tree_max"])
            measured = insertion[corner]
            if not low - INSERTION_SLACK_PS <= measured <= high + INSERTION_SLACK_PS:
                fail(f"{corner} view: clock tree path {low:.1f} to {high:.1f} ps, "
                     f"the layout's mean insertion {measured:.1f} ps")
            note(f"{corner} view {view['name']} at {view['voltage']} V: clock tree path {low:.1f} to {high:.1f} ps, "
                 f"layout insertion {measured:.1f} ps")
        if not view["clock_to_output"]:
            fail(f"{corner} view: no clock-to-output arcs")

    if "ss" in views and "ff" in views:
        ratios = []
        for name, slow_delays in sorted(views["ss"]["clock_to_output"].items()):
            fast_delays = views["ff"]["clock_to_output"].get(name)
            if not fast_delays:
                fail(f"ff view: output {name} has no clock-to-output arc")
                continue
            ratio = min(fast_delays) / min(slow_delays)
            ratios.append((ratio, name))
            if ratio > FAST_RATIO_LIMIT:
                fail(f"output {name}: fast clock-to-output {min(fast_delays):.1f} ps is {ratio:.2f} of the slow "
                     f"{min(slow_delays):.1f} ps, above {FAST_RATIO_LIMIT}")
        if ratios:
            note(f"fast over slow clock-to-output on {len(ratios)} outputs: "
                 f"{min(ratios)[0]:.2f} to {max(ratios)[0]:.2f} (at most {FAST_RATIO_LIMIT})")

    if failures:
        print(f"check_views FAIL {len(failures)} rules failed")
        return 1
    print("check_views PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
