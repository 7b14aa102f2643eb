#!/usr/bin/env python3
"""Write the block's pin table in reStructuredText from its LEF abstract."""

import argparse
import re
import sys
from collections import defaultdict

EDGES = ["north", "south", "west", "east"]
SUPPLY = {"power", "ground"}


def fail(message):
    sys.exit(f"pin_table: {message}")


class Lef:
    """The pins of one macro in a LEF file, read statement by statement."""

    def __init__(self, path, macro):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        self.path = path
        self.tokens = re.findall(r"[^\s;]+|;", re.sub(r"#[^\n]*", "", text))
        self.position = 0
        self.units = 1000
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.read(macro)

    def error(self, message):
        near = " ".join(self.tokens[max(0, self.position - 3):self.position + 3])
        fail(f"{self.path}: {message}, near '{near}'")

    def next(self):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self, first):
        words = [first]
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def block_end(self, name):
        if self.next() != name:
            self.error(f"END without {name}")

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            self.error(f"'{word}' is no number")

    def read(self, macro):
        found = []
        while self.position < len(self.tokens):
            word = self.next()
            if word == "MACRO":
                name = self.next()
                found.append(name)
                if macro in (None, name):
                    self.read_macro(name)
                else:
                    self.skip_block("MACRO", name)
            elif word == "END":
                if self.position < len(self.tokens) and self.tokens[self.position] == "LIBRARY":
                    self.position += 1
                    break
                self.error("END outside a block")
            elif word == "UNITS":
                while (word := self.next()) != "END":
                    words = self.statement(word)
                    if words[:2] == ["DATABASE", "MICRONS"]:
                        self.units = int(self.number(words[2]))
                self.block_end("UNITS")
            elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
                self.skip_block(word, self.next())
            elif word in ("PROPERTYDEFINITIONS", "SPACING"):
                self.skip_block(word, word)
            else:
                self.statement(word)
        if macro is None and len(found) != 1:
            fail(f"{self.path} has {len(found)} macros ({' '.join(found)}); name one with --macro")
        if macro is not None and macro not in found:
            fail(f"{self.path} has no macro {macro}")
        if self.size is None:
            fail(f"{self.path}: macro {found[0] if macro is None else macro} has no SIZE")

    def skip_block(self, kind, name):
        while self.position < len(self.tokens):
            if self.tokens[self.position] == "END" and self.position + 1 < len(self.tokens) \
                    and self.tokens[self.position + 1] == name:
                self.position += 2
                return
            self.position += 1
        self.error(f"{kind} {name} has no END")

    def read_macro(self, name):
        self.macro = name
        while (word := self.next()) != "END":
            if word == "PIN":
                self.read_pin(self.next())
            elif word == "OBS":
                while (word := self.next()) != "END":
                    self.statement(word)
            else:
                words = self.statement(word)
                if word == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        self.error("SIZE is not 'SIZE w BY h'")
                    self.size = (self.number(words[1]), self.number(words[3]))
                elif word == "ORIGIN":
                    self.origin = (self.number(words[1]), self.number(words[2]))
        self.block_end(name)

    def read_pin(self, name):
        pin = {"direction": "inout", "use": "signal", "shapes": []}
        while (word := self.next()) != "END":
            if word == "PORT":
                layer = None
                while (word := self.next()) != "END":
                    words = self.statement(word)
                    if word == "LAYER":
                        layer = words[1]
                    elif word in ("RECT", "POLYGON"):
                        if layer is None:
                            self.error(f"pin {name} has a shape before its layer")
                        values = [self.number(value) for value in words[1:] if value != "MASK"]
                        if word == "RECT" and "MASK" in words:
                            values = values[1:]
                        if len(values) < 4 or len(values) % 2:
                            self.error(f"pin {name} has a malformed {word}")
                        xs, ys = values[0::2], values[1::2]
                        pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            else:
                words = self.statement(word)
                if word in ("DIRECTION", "USE"):
                    pin[word.lower()] = words[1].lower()
        self.block_end(name)
        if name in self.pins:
            self.error(f"pin {name} is given twice")
        self.pins[name] = pin


def grid(value, units):
    return round(value * units)


def um(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def signal_rows(lef):
    """One row a pin, each placed on its edge; positions in database units from the lower-left corner."""
    units = lef.units
    width, height = (grid(value, units) for value in lef.size)
    ox, oy = (grid(value, units) for value in lef.origin)
    rows = []
    for name, pin in lef.pins.items():
        if pin["use"] in SUPPLY:
            continue
        if not pin["shapes"]:
            fail(f"pin {name} has no geometry")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        x1 = min(grid(box[0], units) for _, box in pin["shapes"]) + ox
        y1 = min(grid(box[1], units) for _, box in pin["shapes"]) + oy
        x2 = max(grid(box[2], units) for _, box in pin["shapes"]) + ox
        y2 = max(grid(box[3], units) for _, box in pin["shapes"]) + oy
        if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
            fail(f"pin {name} reaches outside the block ({um(x1, units)}, {um(y1, units)}) "
                 f"({um(x2, units)}, {um(y2, units)})")
        edges = [edge for edge, touches in zip(EDGES, (y2 == height, y1 == 0, x1 == 0, x2 == width)) if touches]
        if len(edges) != 1:
            where = "on no die edge" if not edges else f"on the {' and '.join(edges)} edges"
            fail(f"pin {name} is {where}, at ({um(x1, units)}, {um(y1, units)}) ({um(x2, units)}, {um(y2, units)})")
        rows.append({"name": name, "direction": pin["direction"], "use": pin["use"], "edge": edges[0],
                     "layer": " ".join(layers), "x": x1 + x2, "y": y1 + y2, "w": x2 - x1, "h": y2 - y1})
    return rows


def along(row):
    """The pin's center along its edge, in half database units."""
    return row["x"] if row["edge"] in ("north", "south") else row["y"]


def group_buses(rows, shortest=3):
    """Runs of consecutive bits on one edge and layer at one pitch, each as one row."""
    buses = defaultdict(dict)
    single = []
    for row in rows:
        match = re.fullmatch(r"(.+)\[(\d+)\]", row["name"])
        if match:
            buses[match.group(1)][int(match.group(2))] = row
        else:
            single.append(row)
    grouped = []
    for base, bits in buses.items():
        run = []
        for index in sorted(bits):
            if run and not (neighbours(bits, run[-1], index) and (len(run) < 2 or even(bits, run[-2:] + [index]))):
                # a run too short for a row of its own gives its last bit to the next one
                keep = run[-1:] if len(run) < shortest and neighbours(bits, run[-1], index) else []
                grouped += close_run(base, bits, run[:len(run) - len(keep)], shortest)
                run = keep
            run.append(index)
        grouped += close_run(base, bits, run, shortest)
    return single + grouped


def neighbours(bits, first, second):
    """Consecutive bits that may share a row."""
    a, b = bits[first], bits[second]
    across = "y" if a["edge"] in ("north", "south") else "x"
    return second == first + 1 and along(a) != along(b) and a[across] == b[across] and \
        all(a[key] == b[key] for key in ("edge", "layer", "direction", "use", "w", "h"))


def even(bits, indices):
    a, b, c = (along(bits[index]) for index in indices)
    return b - a == c - b


def close_run(base, bits, run, shortest):
    if len(run) < shortest:
        return [bits[index] for index in run]
    ordered = sorted(run, key=lambda index: along(bits[index]))
    first, last = bits[ordered[0]], bits[ordered[-1]]
    row = dict(first)
    row["name"] = f"{base}[{ordered[0]}:{ordered[-1]}]"
    row["last"] = last
    row["pitch"] = abs(along(bits[ordered[1]]) - along(first))
    return [row]


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def signal_table(lef, rows):
    units = lef.units

    def point(row):
        return f"{um(row['x'] / 2, units)}, {um(row['y'] / 2, units)}"

    table = []
    for row in sorted(rows, key=lambda row: (EDGES.index(row["edge"]), along(row), row["name"])):
        position = point(row) + (f" to {point(row['last'])}" if "last" in row else "")
        pitch = um(row["pitch"] / 2, units) if "last" in row else ""
        table.append([f"``{row['name']}``", row["direction"], row["use"], row["edge"], row["layer"], position,
                      f"{um(row['w'], units)} x {um(row['h'], units)}", pitch])
    header = ["Pin", "Direction", "Use", "Edge", "Layer", "Center (um)", "Size (um)", "Pitch (um)"]
    return simple_table(header, table)


def spread(values, units):
    low, high = min(values), max(values)
    return um(low, units) if low == high else f"{um(low, units)} to {um(high, units)}"


def supply_table(lef):
    units = lef.units
    ox, oy = (grid(value, units) for value in lef.origin)
    table = []
    for name, pin in sorted(lef.pins.items()):
        if pin["use"] not in SUPPLY:
            continue
        if not pin["shapes"]:
            fail(f"pin {name} has no geometry")
        by_layer = defaultdict(list)
        for layer, box in pin["shapes"]:
            x1, y1, x2, y2 = (grid(value, units) for value in box)
            by_layer[layer].append((x1 + ox, y1 + oy, x2 + ox, y2 + oy))
        for layer in sorted(by_layer, reverse=True):
            boxes = by_layer[layer]
            vertical = sum(y2 - y1 > x2 - x1 for x1, y1, x2, y2 in boxes) * 2 > len(boxes)
            if vertical:
                widths = [x2 - x1 for x1, _, x2, _ in boxes]
                centers = sorted(x1 + x2 for x1, _, x2, _ in boxes)
                ends = [y1 for _, y1, _, _ in boxes], [y2 for _, _, _, y2 in boxes]
            else:
                widths = [y2 - y1 for _, y1, _, y2 in boxes]
                centers = sorted(y1 + y2 for _, y1, _, y2 in boxes)
                ends = [x1 for x1, _, _, _ in boxes], [x2 for _, _, x2, _ in boxes]
            pitches = [(b - a) / 2 for a, b in zip(centers, centers[1:])]
            axis, other = ("x", "y") if vertical else ("y", "x")
            extent = f"{other} {spread(ends[0], units)} to {spread(ends[1], units)}"
            table.append([f"``{name}``", pin["use"], layer, "vertical" if vertical else "horizontal", str(len(boxes)),
                          spread(widths, units), spread(pitches, units) if pitches else "",
                          f"{axis} {um(centers[0] / 2, units)} to {um(centers[-1] / 2, units)}", extent])
    header = ["Pin", "Use", "Layer", "Straps", "Count", "Width (um)", "Pitch (um)", "Centers (um)", "Extent (um)"]
    return simple_table(header, table), len(table)


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("--lef", required=True, help="the block's LEF abstract")
    parser.add_argument("--macro", help="the macro to read, where the file has more than one")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    lef = Lef(arguments.lef, arguments.macro)
    rows = signal_rows(lef)
    if not rows:
        fail(f"{arguments.lef}: macro {lef.macro} has no signal pins")
    grouped = group_buses(rows)
    supplies, supply_rows = supply_table(lef)
    if not supply_rows:
        fail(f"{arguments.lef}: macro {lef.macro} has no power or ground pins")
    width, height = (um(grid(value, lef.units), lef.units) for value in lef.size)
    counts = {edge: sum(row["edge"] == edge for row in rows) for edge in EDGES}

    source = arguments.lef.split("/")[-1]
    title = f"{lef.macro.upper().replace('_', '-')} pins"
    text = f""".. Generated from the LEF abstract {source} by scripts/pin_table.py (make pin-table).
   Do not edit by hand.

{title}
{'=' * len(title)}

The block is {width} x {height} um. Centers are given in um from its lower-left
corner, the origin of the LEF abstract. Three or more consecutive bits of a bus
that lie on one edge and one layer at an even pitch take one row, with the
centers of the first and the last bit.

There are {len(rows)} signal pins: {', '.join(f'{counts[edge]} {edge}' for edge in EDGES if counts[edge])}.

Signal pins
-----------

{signal_table(lef, grouped)}

Supply pins
-----------

The supply pins are the straps of the power grid's top layers.

{supplies}
"""
    open(arguments.out, "w").write(text)
    print(f"pin_table: {arguments.out}, {len(rows)} signal pins in {len(grouped)} rows, {supply_rows} supply rows")


if __name__ == "__main__":
    main()
