#!/usr/bin/env python3
"""Draw the static IR drop of every supply terminal of VDD and VSS as two heat maps."""

import argparse
import csv
import math
import sys

import klayout.db as db

from placement_picture import Drawing, Font, add_comment

# light to dark, so that the few hot spots stand out on a pale die
RAMP = [(0.0, 0xfff7d4), (0.2, 0xfee391), (0.4, 0xfec44f), (0.6, 0xfe8a2a), (0.8, 0xd7401f), (1.0, 0x6b1030)]
LEVELS = 24
BIN = 1.08
MACRO_OUTLINE = 0x202020
PIN_STRAP = 0xb8b8c8
MARK = 0x0050d0
TEXT = 0x202020
LIGHT_TEXT = 0xffffff
HEADING = 0x505050

IMAGE_WIDTH = 2400
TEXT_HEIGHT = 30
MARGIN = 24
WEST_MARGIN = 130
PANEL_GAP = 70
BAR_HEIGHT = 28


def fail(message):
    sys.exit(f"ir_map: {message}")


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_layout(path):
    die, macros, pins = None, [], {}
    with open_text(path) as file:
        for number, row in enumerate(csv.DictReader(line for line in file if not line.startswith("#")), 2):
            try:
                box = db.DBox(*(float(row[key]) for key in ("x_min", "y_min", "x_max", "y_max")))
            except (KeyError, TypeError, ValueError):
                fail(f"cannot read line {number} of {path}")
            if row["kind"] == "die":
                die = box
            elif row["kind"] == "macro":
                macros.append((row["name"], box))
            else:
                pins.setdefault(row["kind"], []).append(box)
    if die is None or not macros:
        fail(f"{path} has no die or no memories")
    return die, macros, pins


def read_inputs(path):
    inputs = {}
    with open_text(path) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                kind, _, text = line.strip().partition(" ")
                inputs[kind] = text
    if not {"layout", "power", "matched"} <= set(inputs):
        fail(f"{path} does not name the layout, the power file and their match")
    return inputs


def read_drops(path, supply):
    """Drop in volts, place and instance of each terminal in a voltage file of the grid analysis."""
    terminals = []
    with open_text(path) as file:
        for number, row in enumerate(csv.DictReader(file), 2):
            try:
                terminals.append((abs(supply - float(row["Voltage"])), float(row["X location"]),
                                  float(row["Y location"]), row["Instance"]))
            except (KeyError, TypeError, ValueError):
                fail(f"cannot read line {number} of {path}")
    if not terminals:
        fail(f"{path} lists no terminal")
    return terminals


def color(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, start), (high, end) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            channels = [round(((start >> shift) & 255) * (1 - share) + ((end >> shift) & 255) * share)
                        for shift in (16, 8, 0)]
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return RAMP[-1][1]


def level_color(drop, scale):
    level = min(int(drop / scale * LEVELS), LEVELS - 1)
    return color((level + 0.5) / LEVELS)


def dark(value):
    red, green, blue = (value >> 16) & 255, (value >> 8) & 255, value & 255
    return 0.299 * red + 0.587 * green + 0.114 * blue < 130


def ring(drawing, center, radius, width):
    angles = [step * math.pi / 24 for step in range(48)]
    points = [db.DPoint(center.x + radius * math.cos(angle), center.y + radius * math.sin(angle)) for angle in angles]
    circle = db.Region(db.Polygon.from_dpoly(db.DPolygon(points).transformed(db.DCplxTrans(1 / drawing.layout.dbu))))
    half = round(width / 2 / drawing.layout.dbu)
    drawing.layer(MARK).insert(circle.sized(half) - circle.sized(-half))


def draw_panel(drawing, net, die, macros, pins, terminals, scale, offset):
    """One net's map with its die moved down by offset; returns the worst terminal."""
    pixel = drawing.pixel
    move = db.DTrans(0, -offset)
    macro_names = {name for name, _ in macros}

    # standard-cell terminals by the worst drop in each bin
    columns = math.ceil(die.width() / BIN)
    rows = math.ceil(die.height() / BIN)
    worst_in_bin = {}
    for drop, x, y, instance in terminals:
        if instance in macro_names:
            continue
        key = (min(int((x - die.left) / BIN), columns - 1), min(int((y - die.bottom) / BIN), rows - 1))
        if drop > worst_in_bin.get(key, -1.0):
            worst_in_bin[key] = drop
    for (column, row), drop in worst_in_bin.items():
        box = db.DBox(die.left + column * BIN, die.bottom + row * BIN,
                      min(die.left + (column + 1) * BIN, die.right), min(die.bottom + (row + 1) * BIN, die.top))
        drawing.box(level_color(drop, scale), box.transformed(move))

    # each memory in the color of its own terminal, which holds its worst node
    macro_drop = {instance: drop for drop, _, _, instance in terminals if instance in macro_names}
    for name, box in macros:
        if name not in macro_drop:
            fail(f"{net}: the voltage file has no terminal of {name}")
        fill = level_color(macro_drop[name], scale)
        moved = box.transformed(move)
        drawing.box(fill, moved)
        drawing.frame(MACRO_OUTLINE, moved, 3 * pixel)

        # name at the top and drop at the bottom, clear of the mark on the terminal at the centre
        ink = LIGHT_TEXT if dark(fill) else TEXT
        drawing.text(ink, name.split(".")[0], moved.center().x, moved.top - 10 * pixel, height=24, align="right",
                     rotate=True)
        drawing.text(ink, f"{macro_drop[name] * 1e3:.1f} mV", moved.center().x, moved.bottom + 10 * pixel, height=24,
                     rotate=True)

    # the pin straps as two faint edges each
    for box in pins.get(net, []):
        strap = box.transformed(move)
        for x in (strap.left, strap.right):
            drawing.line(PIN_STRAP, db.DPoint(x, strap.bottom), db.DPoint(x, strap.top), 2 * pixel)
    drawing.frame(MACRO_OUTLINE, die.transformed(move), 3 * pixel)

    # the worst terminal, ringed, with its label in the cell area above the memories
    drop, x, y, instance = max(terminals)
    point = db.DPoint(x, y - offset)
    ring(drawing, point, 16 * pixel, 4 * pixel)
    label = f"worst {drop * 1e3:.2f} mV, {instance}"
    width = drawing.text_width(label, TEXT_HEIGHT)
    label_y = die.bottom + 0.8 * die.height() - offset
    on_right = x > die.center().x
    label_x = x - 60 * pixel - width if on_right else x + 60 * pixel
    label_box = db.DBox(label_x - 8 * pixel, label_y - 22 * pixel, label_x + width + 8 * pixel, label_y + 22 * pixel)
    corner = db.DPoint(label_box.right if on_right else label_box.left, label_box.bottom)
    drawing.line(MARK, corner, db.DPoint(point.x, point.y + 16 * pixel), 3 * pixel)
    drawing.box(LIGHT_TEXT, label_box)
    drawing.frame(MARK, label_box, 2 * pixel)
    drawing.text(MARK, label, label_x, label_y, height=TEXT_HEIGHT)
    drawing.text(HEADING, net, die.left - (WEST_MARGIN - MARGIN) * pixel, die.transformed(move).center().y,
                 height=40)
    return drop, x, y, instance


def draw_scale(drawing, left, right, top, scale):
    """A bar of the levels with ticks in mV; returns its lowest point."""
    pixel = drawing.pixel
    bar_bottom = top - BAR_HEIGHT * pixel
    width = (right - left) / LEVELS
    for level in range(LEVELS):
        box = db.DBox(left + level * width, bar_bottom, left + (level + 1) * width, top)
        drawing.box(color((level + 0.5) / LEVELS), box)
    drawing.frame(MACRO_OUTLINE, db.DBox(left, bar_bottom, right, top), 2 * pixel)
    step = next(step for step in (0.5, 1, 2, 5, 10) if scale * 1e3 / step <= 12)
    value = 0.0
    while value <= scale * 1e3 + 1e-9:
        x = left + value / (scale * 1e3) * (right - left)
        drawing.box(MACRO_OUTLINE, db.DBox(x - pixel, bar_bottom - 10 * pixel, x + pixel, bar_bottom))
        drawing.text(TEXT, f"{value:g}", x, bar_bottom - 30 * pixel, height=24, align="center")
        value += step
    drawing.text(TEXT, "static IR drop (mV)", right, bar_bottom - 70 * pixel, height=TEXT_HEIGHT, align="right")
    return bar_bottom - 70 * pixel


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("--ir", required=True,
                        help="folder of the grid script: inputs.txt, layout.csv and the voltage files")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD in volts")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--font", default="/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf", help="a TrueType font")
    arguments = parser.parse_args()

    folder = arguments.ir.rstrip("/")
    inputs = read_inputs(f"{folder}/inputs.txt")
    die, macros, pins = read_layout(f"{folder}/layout.csv")
    panels = [("VDD", read_drops(f"{folder}/VDD.voltage.csv", arguments.supply)),
              ("VSS", read_drops(f"{folder}/VSS.voltage.csv", 0.0))]
    worst = max(max(terminals)[0] for _, terminals in panels)
    scale = math.ceil(worst * 1e3) / 1e3

    pixel = die.width() / (IMAGE_WIDTH - WEST_MARGIN - MARGIN)
    drawing = Drawing(pixel, Font(arguments.font))

    # a later layer is drawn over an earlier one
    for level in range(LEVELS):
        drawing.layer(color((level + 0.5) / LEVELS))
    for value in (PIN_STRAP, LIGHT_TEXT, MACRO_OUTLINE, HEADING, MARK):
        drawing.layer(value)

    results = []
    for number, (net, terminals) in enumerate(panels):
        offset = number * (die.height() + PANEL_GAP * pixel)
        results.append((net, draw_panel(drawing, net, die, macros, pins, terminals, scale, offset)))

    top = die.top + MARGIN * pixel
    bar_top = die.bottom - offset - 50 * pixel
    lowest = draw_scale(drawing, die.left, die.left + die.width() / 2, bar_top, scale)
    caption = [f"from {folder}/VDD.voltage.csv and VSS.voltage.csv", f"layout {inputs['layout']}",
               f"power {inputs['power']}, workload matched {inputs['matched']}"]
    for number, line in enumerate(caption):
        drawing.text(HEADING, line, die.right, bar_top - (14 + 32 * number) * pixel, height=22, align="right")

    left = die.left - WEST_MARGIN * pixel
    box = db.DBox(left, lowest - MARGIN * pixel, left + IMAGE_WIDTH * pixel, top)
    height = drawing.save(arguments.out, box)
    add_comment(arguments.out, f"generated by scripts/ir_map.py from {folder}/VDD.voltage.csv and VSS.voltage.csv; "
                               f"layout {inputs['layout']}; power {inputs['power']}, "
                               f"workload matched {inputs['matched']}")
    print(f"ir_map: {arguments.out}, {IMAGE_WIDTH} x {height} px, scale 0 to {scale * 1e3:g} mV")
    for net, (drop, x, y, instance) in results:
        print(f"ir_map: {net} worst {drop * 1e3:.2f} mV at ({x:.3f}, {y:.3f}), {instance}")


if __name__ == "__main__":
    main()
