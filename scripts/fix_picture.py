#!/usr/bin/env python3
"""Draw a metal-only fix: the spares it used and its nets' wires over the layout it started from."""

import argparse
import json
import os
import re

import klayout.db as db

from clock_spacing import Wiring, read_def_vias, read_net, read_rule, read_tech
from def_reader import DefError, section
from placement_picture import (IMAGE_WIDTH, LINE_PITCH, MACRO_FILL, MACROS, MARGIN, OUTLINE, TAPS_AND_FILL, TEXT,
                               WEST_MARGIN, Drawing, Font, add_comment, draw_pins, fail, macro_sizes, read_def)

KEPT = 0xd8d8d8
SPARE = 0xf0b8f0
USED = 0xd62728
LAYER_COLORS = {"M1": 0x1f77b4, "M2": 0x1f77b4, "M3": 0x17becf, "M4": 0x2ca02c, "M5": 0x2ca02c,
                "M6": 0xff7f0e, "M7": 0xff7f0e}


def fix_wires(def_path, platform, nets, rule):
    text = open(def_path).read()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    layers, tech_vias = read_tech(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), units)
    wiring = Wiring(def_path, layers, tech_vias, read_def_vias(text, def_path, layers))
    rule_widths, _ = read_rule(text, def_path, rule, layers)
    shapes = []
    found = set()

    def keep(layer, rect, net, kind, taper):
        shapes.append((layer, rect))

    for statement in section(text, "NETS", def_path):
        tokens = statement.split()
        if len(tokens) > 1 and tokens[1].replace("\\", "") in nets:
            found.add(tokens[1].replace("\\", ""))
            read_net(tokens, wiring, rule, rule_widths, keep, {}, {})
    missing = sorted(set(nets) - found)
    if missing:
        fail(f"{def_path} lacks the fix's nets {missing[:4]}")
    return [(layer, db.DBox(x1 / units, y1 / units, x2 / units, y2 / units)) for layer, (x1, y1, x2, y2) in shapes]


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder, for the cells' LEF")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the fixed layout")
    parser.add_argument("--edits", required=True, help="the fix's edit list (JSON)")
    parser.add_argument("--rule", default="clock_double_spacing", help="the clock rule named in the DEF")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), help="um; default the die")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--font", default="/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf", help="a TrueType font")
    arguments = parser.parse_args()

    with open(arguments.edits) as handle:
        edits = json.load(handle)
    used = {edit["spare"] for edit in edits["spares"]}
    sizes = macro_sizes(arguments.platform)
    die, cells, pins = read_def(arguments.def_path, sizes)
    try:
        wires = fix_wires(arguments.def_path, arguments.platform, set(edits["touched_nets"]), arguments.rule)
    except DefError as error:
        fail(str(error))

    view = die if arguments.window is None else db.DBox(*arguments.window)
    pixel = view.width() / (IMAGE_WIDTH - WEST_MARGIN - MARGIN)
    drawing = Drawing(pixel, Font(arguments.font))

    # a window shows only what lies inside it
    def draw(color, box):
        part = box & view
        if not part.empty() and part.width() > 0 and part.height() > 0:
            drawing.box(color, part)
    macros = []
    placed = set()
    for name, master, box in cells:
        if TAPS_AND_FILL.match(master):
            continue
        if MACROS.fullmatch(master):
            macros.append((name, box))
        elif name in used:
            placed.add(name)
        elif name.startswith("spare_c"):
            draw(SPARE, box)
        else:
            draw(KEPT, box)
    if placed != used:
        fail(f"{arguments.def_path} does not place the used spares {sorted(used - placed)[:4]}")
    for name, box in macros:
        part = box & view
        if part.empty() or part.width() <= 0 or part.height() <= 0:
            continue
        drawing.box(MACRO_FILL, part)
        drawing.frame(OUTLINE, part, 3 * pixel)
        drawing.text(TEXT, name.split(".")[0], part.center().x, part.center().y, align="center", rotate=True)
    for layer, box in wires:
        if layer in LAYER_COLORS:
            draw(LAYER_COLORS[layer], box)
    for name, master, box in cells:
        if name in used:
            draw(USED, box)
    if arguments.window is None:
        drawing.frame(OUTLINE, die, 3 * pixel)
        top, bottom = draw_pins(drawing, die, pins)
    else:
        drawing.frame(OUTLINE, view, 3 * pixel)
        top, bottom = view.top, view.bottom

    left = view.left - (WEST_MARGIN - MARGIN / 2) * pixel
    right = left + IMAGE_WIDTH * pixel
    y = bottom - 30 * pixel - LINE_PITCH * pixel
    x = left + MARGIN / 2 * pixel
    swatch = 28 * pixel
    legend = [(USED, f"spares used ({len(used)})"), (SPARE, "spares left"), (LAYER_COLORS["M2"], "M2 wires"),
              (LAYER_COLORS["M3"], "M3"), (LAYER_COLORS["M4"], "M4, M5"), (LAYER_COLORS["M6"], "M6, M7"),
              (KEPT, "cells kept")]
    for color, label in legend:
        box = db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2)
        drawing.box(color, box)
        drawing.text(TEXT, label, box.right + 10 * pixel, y)
        x += swatch + drawing.text_width(label) + 50 * pixel

    height = drawing.save(arguments.out, db.DBox(left, y - LINE_PITCH * pixel, right, top + MARGIN * pixel))
    add_comment(arguments.out, f"generated by scripts/fix_picture.py from {arguments.def_path} and {arguments.edits}")
    print(f"fix_picture: {arguments.out}, {IMAGE_WIDTH} x {height} px, {len(used)} spares, {len(wires)} wire shapes "
          f"of {len(edits['touched_nets'])} nets")


if __name__ == "__main__":
    main()
