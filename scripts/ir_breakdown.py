#!/usr/bin/env python3
"""Split the worst static IR drop of each supply net by layer and via along its main current path."""

import argparse
import csv
import os
import re
import subprocess
import sys

import numpy as np

# rows of the breakdown, each with the layers or cuts that it sums
CATEGORIES = [
    ("M1/M2 rails", ["M1", "M2", "V1"]),
    ("V2, V3", ["V2", "V3"]),
    ("M4", ["M4"]),
    ("V4", ["V4"]),
    ("M5", ["M5"]),
    ("V5", ["V5"]),
    ("M6", ["M6"]),
    ("V6", ["V6"]),
    ("M7", ["M7"]),
    ("V7", ["V7"]),
    ("M8", ["M8"]),
    ("V8", ["V8"]),
    ("M9", ["M9"]),
]
NODE = re.compile(r"(?:iterm|bpin|tie)?node_(m\d+)_(-?\d+)_(-?\d+)$")
TOLERANCE = 0.01
TIE_OHMS = 1e-3


def fail(message):
    sys.exit(f"ir_breakdown: {message}")


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


class Deck:
    """The resistors, sinks and sources of one supply net's SPICE deck."""

    def __init__(self, path):
        self.path = path
        self.index = {}
        self.names, self.layers, self.places = [], [], []
        first, second, ohms = [], [], []
        self.sinks = []
        self.sources = []
        directions = set()
        owner = None
        with open_text(path) as deck:
            for number, line in enumerate(deck, 1):
                if line.startswith("* Sink for "):
                    owner = line[11:].strip().rsplit("/", 1)[0]
                    continue
                if not line.strip() or line[0] in "*.":
                    continue
                fields = line.split()
                kind = fields[0][0].upper()
                try:
                    if kind == "R" and len(fields) == 4 and fields[3].upper().startswith("R="):
                        first.append(self.node(fields[1]))
                        second.append(self.node(fields[2]))
                        ohms.append(float(fields[3][2:]))
                    elif kind == "I" and len(fields) == 5 and "0" in fields[1:3] and fields[3].upper() == "DC":
                        drawn = fields[2] == "0"
                        directions.add(drawn)
                        self.sinks.append((self.node(fields[1] if drawn else fields[2]), float(fields[4]), owner))
                        owner = None
                    elif kind == "V" and len(fields) == 5 and fields[2] == "0" and fields[3].upper() == "DC":
                        self.sources.append((fields[0].lower(), self.node(fields[1]), float(fields[4])))
                    else:
                        raise ValueError
                except ValueError:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
        if not first or not self.sinks or not self.sources:
            fail(f"{path} lacks resistors, sinks or sources")
        if len({volts for _, _, volts in self.sources}) != 1 or len(directions) != 1:
            fail(f"{path}: the sources are not all of one voltage, or the sinks not all of one direction")
        self.supply = self.sources[0][2]
        self.drawn = directions.pop()
        self.first = np.array(first)
        self.second = np.array(second)
        self.ohms = np.array(ohms)
        self.places = np.array(self.places)

    def node(self, name):
        name = name.lower()
        if name not in self.index:
            match = NODE.match(name)
            if not match:
                fail(f"{self.path}: node {name} does not name its layer and place")
            self.index[name] = len(self.names)
            self.names.append(name)
            self.layers.append(match.group(1).upper())
            self.places.append((int(match.group(2)) / 1000, int(match.group(3)) / 1000))
        return self.index[name]

    def tie(self, boxes):
        """Feed each memory at one node tied to the middle of each of its M4 stripes."""
        kept, members = [], {}
        for node, amperes, owner in self.sinks:
            if owner in boxes:
                members.setdefault(owner, []).append((node, amperes))
            else:
                kept.append((node, amperes, owner))
        self.places = [tuple(place) for place in self.places]
        first, second = list(self.first), list(self.second)
        for owner, sinks in members.items():
            x0, y0, x1, y1 = boxes[owner]
            centre = (x0 + x1) / 2
            stripes = {}
            for node, _ in sinks:
                x, y = self.places[node]
                if y not in stripes or abs(x - centre) < abs(self.places[stripes[y]][0] - centre):
                    stripes[y] = node
            tie = self.node(f"tienode_m4_{round(centre * 1000)}_{round((y0 + y1) / 2 * 1000)}")
            for node in stripes.values():
                first.append(tie)
                second.append(node)
            kept.append((tie, sum(amperes for _, amperes in sinks), owner))
        self.ohms = np.concatenate([self.ohms, np.full(len(first) - len(self.first), TIE_OHMS)])
        self.first, self.second = np.array(first), np.array(second)
        self.places = np.array(self.places)
        self.sinks = kept
        return len(members)

    def write(self, path, title):
        with open(path, "w") as deck:
            deck.write(f"* {title}\n* generated by scripts/ir_breakdown.py from {self.path}\n")
            for number, (first, second, ohms) in enumerate(zip(self.first, self.second, self.ohms)):
                deck.write(f"R{number} {self.names[first]} {self.names[second]} {ohms:.6e}\n")
            for number, (node, amperes, _) in enumerate(self.sinks):
                ends = f"{self.names[node]} 0" if self.drawn else f"0 {self.names[node]}"
                deck.write(f"I{number} {ends} DC {amperes:.6e}\n")
            for name, node, volts in self.sources:
                deck.write(f"{name} {self.names[node]} 0 DC {volts:.6f}\n")


def solve(deck, work, stem):
    """Node voltages and source currents from the circuit simulator, in batch mode."""
    circuit, raw, log = [os.path.join(work, f"{stem}.op.{suffix}") for suffix in ("sp", "raw", "log")]
    deck.write(circuit, f"{stem} supply network")

    # the sparse default takes minutes on a deck of this size
    with open(circuit, "a") as target:
        target.write(f".options klu\n.control\nset filetype=binary\nop\nwrite {os.path.basename(raw)}\n.endc\n.end\n")
    if os.path.exists(raw):
        os.remove(raw)
    with open(log, "w") as output:
        result = subprocess.run(["ngspice", "-b", os.path.basename(circuit)], cwd=work, stdout=output,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(raw):
        fail(f"the circuit simulator failed on {circuit}, see {log}")

    data = open(raw, "rb").read()
    header_end = data.find(b"Binary:\n")
    if header_end < 0:
        fail(f"{raw} is no binary raw file")
    header = data[:header_end].decode("latin-1")
    count = int(re.search(r"No\. Variables:\s*(\d+)", header).group(1))
    names = re.findall(r"^\s+\d+\s+(\S+)\s+\S+\s*$", header.split("Variables:", 1)[1], re.M)
    values = np.frombuffer(data, dtype="<f8", count=count, offset=header_end + 8)
    if len(names) != count or len(values) != count:
        fail(f"{raw} holds {len(values)} values for {count} variables")

    voltages = np.full(len(deck.names), np.nan)
    branches = {}
    for name, value in zip(names, values):
        if name.startswith("i(") or name.endswith("#branch"):
            branches[name[2:-1] if name.startswith("i(") else name[:-7]] = value
            continue
        number = deck.index.get(name[2:-1] if name.startswith("v(") else name)
        if number is not None:
            voltages[number] = value
    if np.isnan(voltages).any():
        fail(f"{raw} lacks the voltage of {int(np.isnan(voltages).sum())} nodes")
    missing = [name for name, _, _ in deck.sources if name not in branches]
    if missing:
        fail(f"{raw} lacks the current of the sources {missing[:3]}")
    return voltages, np.array([abs(branches[name]) for name, _, _ in deck.sources])


def walk(deck, drop, start):
    """From a node, step to the neighbour that feeds it the most current until a source is reached."""
    count = len(deck.names)
    ends = np.concatenate([deck.first, deck.second])
    others = np.concatenate([deck.second, deck.first])
    conductance = 1.0 / np.concatenate([deck.ohms, deck.ohms])
    order = np.argsort(ends, kind="stable")
    starts = np.searchsorted(ends[order], np.arange(count + 1))
    sources = {node for _, node, _ in deck.sources}

    steps = []
    node = start
    while node not in sources:
        edges = order[starts[node]:starts[node + 1]]
        feeds = conductance[edges] * (drop[node] - drop[others[edges]])
        best = int(np.argmax(feeds))
        if feeds[best] <= 0:
            fail(f"the path from {deck.names[start]} stops at {deck.names[node]}, which no neighbour feeds")
        following = int(others[edges[best]])
        layers = sorted({deck.layers[node], deck.layers[following]}, key=lambda layer: int(layer[1:]))
        piece = layers[0] if len(layers) == 1 else f"V{layers[0][1:]}"
        steps.append((piece, drop[node] - drop[following]))
        node = following
    return steps, node


def nearest_owner(deck, owners, node):
    """The instance that sinks current at a node, or the nearest one on the same layer."""
    if node in owners:
        return owners[node]
    same = [other for other in owners if deck.layers[other] == deck.layers[node]]
    if not same:
        return "none"
    distances = np.abs(deck.places[same] - deck.places[node]).sum(axis=1)
    return f"{owners[same[int(np.argmin(distances))]]} (nearest)"


def breakdown(steps):
    sums = {label: 0.0 for label, _ in CATEGORIES}
    for piece, volts in steps:
        label = next((label for label, pieces in CATEGORIES if piece in pieces), None)
        if label is None:
            fail(f"the path crosses {piece}, which no row of the breakdown holds")
        sums[label] += volts
    return sums


def read_layout(path):
    """The memories and the pin straps of each net that the grid script wrote."""
    macros, pins = {}, {}
    with open_text(path) as file:
        for number, row in enumerate(csv.DictReader(line for line in file if not line.startswith("#")), 2):
            try:
                box = tuple(float(row[key]) for key in ("x_min", "y_min", "x_max", "y_max"))
            except (KeyError, TypeError, ValueError):
                fail(f"cannot read line {number} of {path}")
            if row["kind"] == "macro":
                macros[row["name"]] = box
            elif row["kind"] != "die":
                pins.setdefault(row["kind"], []).append(box)
    return macros, {net: sorted(boxes) for net, boxes in pins.items()}


def read_terminals(path, supply):
    """The terminal with the largest drop in a voltage file of the grid analysis, and the number of rows."""
    worst = None
    rows = 0
    with open_text(path) as file:
        for row in csv.DictReader(file):
            try:
                drop = abs(supply - float(row["Voltage"]))
                entry = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
            except (KeyError, TypeError, ValueError):
                fail(f"cannot read line {rows + 2} of {path}")
            rows += 1
            if worst is None or entry[0] > worst[0]:
                worst = entry
    if worst is None:
        fail(f"{path} lists no terminal")
    return worst, rows


def analyse(net, ir, work, reference, tied):
    macros, pins = read_layout(os.path.join(ir, "layout.csv"))
    if net not in pins:
        fail(f"{ir}/layout.csv lists no pin strap of {net}")
    pins = pins[net]
    deck = Deck(os.path.join(ir, f"{net}.sp"))
    if tied and deck.tie(macros) != len(macros):
        fail(f"{net}: not every memory of layout.csv has sinks in {deck.path}")
    voltages, source_currents = solve(deck, work, f"{net}_tied" if tied else net)
    drop = np.abs(deck.supply - voltages)

    # sinks and sources must balance, or the solution is not the network's
    sunk = sum(amperes for _, amperes, _ in deck.sinks)
    supplied = source_currents.sum()
    if abs(sunk - supplied) > TOLERANCE * sunk:
        fail(f"{net}: the sources give {supplied * 1e3:.3f} mA for {sunk * 1e3:.3f} mA of sinks")

    # the rails' worst point is taken on M1, away from the memories' own terminals
    owners = {}
    for node, _, owner in deck.sinks:
        owners.setdefault(node, owner)
    rails = np.array([number for number, layer in enumerate(deck.layers)
                      if layer == "M1" and owners.get(number) not in macros])
    points = {"worst": int(np.argmax(drop))}
    if len(rails):
        points["worst standard cell"] = int(rails[np.argmax(drop[rails])])

    results = {}
    for label, node in points.items():
        steps, end = walk(deck, drop, node)
        sums = breakdown(steps)
        total = sum(sums.values())
        if abs(total - drop[node]) > TOLERANCE * drop[node]:
            fail(f"{net} {label}: the path sums to {total * 1e3:.3f} mV for a drop of {drop[node] * 1e3:.3f} mV")
        results[label] = dict(node=node, drop=drop[node], owner=nearest_owner(deck, owners, node), sums=sums,
                              steps=len(steps), end=end)

    # the simulator against the grid analysis, which solved the same deck
    if not tied:
        (analysed, instance, _, _), _ = read_terminals(os.path.join(ir, f"{net}.voltage.csv"), deck.supply)
        if abs(analysed - drop.max()) > max(TOLERANCE * drop.max(), 2e-6):
            fail(f"{net}: the simulator's worst drop {drop.max() * 1e3:.3f} mV differs from the grid analysis's "
                 f"{analysed * 1e3:.3f} mV at {instance}")

    pin_currents = [0.0] * len(pins)
    for (_, node, _), amperes in zip(deck.sources, source_currents):
        x, y = deck.places[node]
        inside = [number for number, (x0, y0, x1, y1) in enumerate(pins)
                  if x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3]
        if not inside:
            fail(f"{net}: the source at ({x:g}, {y:g}) lies on no pin shape")
        pin_currents[inside[0]] += amperes

    compared = None
    if reference:
        compared, _ = read_terminals(os.path.join(reference, f"{net}.voltage.csv"), deck.supply)
    return dict(net=net, deck=deck, supply=deck.supply, current=sunk, results=results, pins=pins,
                pin_currents=pin_currents, compared=compared)


def place(deck, node):
    x, y = deck.places[node]
    return f"{deck.layers[node]} ({x:.3f}, {y:.3f})"


def report(analysis, prefix):
    net, deck, supply = analysis["net"], analysis["deck"], analysis["supply"]
    rail = max(supply, 0.7)
    lines = [f"{prefix} {net} current {analysis['current'] * 1e3:.3f} mA, {len(deck.first)} resistors, "
             f"{len(deck.sinks)} sinks, {len(deck.sources)} source nodes"]
    for label, result in analysis["results"].items():
        lines.append(f"{prefix} {net} {label} {result['drop'] * 1e3:.3f} mV "
                     f"({100 * result['drop'] / rail:.2f} % of {rail:g} V) at {place(deck, result['node'])}, "
                     f"{result['owner']}, {result['steps']} steps to the source at {place(deck, result['end'])}")
    if analysis["compared"]:
        drop, instance, x, y = analysis["compared"]
        worst = analysis["results"]["worst"]["drop"]
        lines.append(f"{prefix} {net} sign-off worst {drop * 1e3:.3f} mV at {instance} ({x:.3f}, {y:.3f}), "
                     f"this analysis {100 * (worst - drop) / drop:+.1f} %")
    labels = list(analysis["results"])
    lines.append(f"{prefix} {net} {'piece':12s}" + "".join(f" {label:>24s}" for label in labels))
    for category, _ in CATEGORIES:
        cells = []
        for label in labels:
            result = analysis["results"][label]
            volts = result["sums"][category]
            cells.append(f"{volts * 1e3:9.3f} mV {100 * volts / result['drop']:6.1f} %")
        lines.append(f"{prefix} {net} {category:12s}" + "".join(f" {cell:>24s}" for cell in cells))
    total = analysis["current"]
    for (x0, _, x1, _), amperes in zip(analysis["pins"], analysis["pin_currents"]):
        lines.append(f"{prefix} {net} pin M9 x {x0:7.3f} to {x1:7.3f} {amperes * 1e3:7.3f} mA "
                     f"{100 * amperes / total:5.1f} %")
    return lines


def table(heading, rows):
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule, ""]


def read_inputs(ir):
    """The layout and power file that the grid script names in its inputs.txt, and how well they matched."""
    inputs = {}
    with open_text(os.path.join(ir, "inputs.txt")) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                kind, _, text = line.strip().partition(" ")
                inputs[kind] = text
    if not {"layout", "power", "matched"} <= set(inputs):
        fail(f"{ir}/inputs.txt does not name the layout, the power file and their match")
    return inputs


def write_rst(path, analyses, inputs, tied):
    model = "each memory fed at one node tied to all of its M4 stripes" if tied else \
        "each memory fed along its M4 stripes"
    text = [".. generated by scripts/ir_breakdown.py; do not edit", f"   layout {inputs['layout']}",
            f"   power {inputs['power']}, workload matched {inputs['matched']}", f"   {model}", ""]
    heading = ["Piece"]
    columns = []
    for analysis in analyses:
        for label, result in analysis["results"].items():
            heading.append(f"{analysis['net']} {label} (mV)")
            columns.append(result["sums"])
    rows = [[category] + [f"{sums[category] * 1e3:.2f}" for sums in columns] for category, _ in CATEGORIES]
    rows.append(["Total"] + [f"{sum(sums.values()) * 1e3:.2f}" for sums in columns])
    text += table(heading, rows)

    heading = ["Point", "Drop (mV)", "Node", "Instance"]
    rows = []
    for analysis in analyses:
        for label, result in analysis["results"].items():
            rows.append([f"{analysis['net']} {label}", f"{result['drop'] * 1e3:.2f}",
                         place(analysis["deck"], result["node"]), f"``{result['owner']}``"])
    text += table(heading, rows)

    heading = ["Pin"]
    for analysis in analyses:
        heading += [f"{analysis['net']} x (um)", f"{analysis['net']} (mA)"]
    rows = []
    for number in range(max(len(analysis["pins"]) for analysis in analyses)):
        row = [str(number + 1)]
        for analysis in analyses:
            if number < len(analysis["pins"]):
                x0, _, x1, _ = analysis["pins"][number]
                row += [f"{(x0 + x1) / 2:.2f}", f"{analysis['pin_currents'][number] * 1e3:.3f}"]
            else:
                row += ["", ""]
        rows.append(row)
    rows.append(["Total"] + [cell for analysis in analyses for cell in ("", f"{analysis['current'] * 1e3:.3f}")])
    text += table(heading, rows)
    with open(path, "w") as file:
        file.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("--ir", required=True,
                        help="folder with inputs.txt, layout.csv and each net's NET.sp and NET.voltage.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--work", help="folder for the simulator's files; the --ir folder by default")
    parser.add_argument("--reference", help="folder with the sign-off analysis's NET.voltage.csv, to compare")
    parser.add_argument("--tie-macros", action="store_true",
                        help="feed each memory at one node tied to the middle of each of its M4 stripes, "
                             "as the sign-off analysis models a memory's supply pin")
    parser.add_argument("--rst", help="reStructuredText tables to write")
    arguments = parser.parse_args()

    work = arguments.work or arguments.ir
    inputs = read_inputs(arguments.ir)
    prefix = "ir_breakdown tied" if arguments.tie_macros else "ir_breakdown"
    print(f"{prefix} layout {inputs['layout']}, power {inputs['power']}, matched {inputs['matched']}")
    os.makedirs(work, exist_ok=True)
    analyses = []
    for net in arguments.nets:
        analysis = analyse(net, arguments.ir, work, arguments.reference, arguments.tie_macros)
        print("\n".join(report(analysis, prefix)), flush=True)
        analyses.append(analysis)
    if arguments.rst:
        write_rst(arguments.rst, analyses, inputs, arguments.tie_macros)
        print(f"{prefix} tables in {arguments.rst}")


if __name__ == "__main__":
    main()
