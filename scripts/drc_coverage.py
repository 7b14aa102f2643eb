#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from pathlib import Path

import numpy as np

import klayout.db as db

PITCH = 10.0
HALO = 1.0
CLEAR_RATIO = 10
WINDOW_NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")


def fail(message):
    print(f"drc_coverage FAIL: {message}", file=sys.stderr)
    sys.exit(1)


class Grid:
    # the die is split into equal windows, so they come out a little under the 10 um pitch
    def __init__(self, width, height):
        self.columns = math.ceil(width / PITCH - 1e-9)
        self.rows = math.ceil(height / PITCH - 1e-9)
        self.step_x = width / self.columns
        self.step_y = height / self.rows

    def cells(self):
        return [(column, row) for column in range(self.columns) for row in range(self.rows)]

    def span(self, cell):
        column, row = cell
        return (column * self.step_x, row * self.step_y, (column + 1) * self.step_x, (row + 1) * self.step_y)

    def on_edge(self, cell):
        column, row = cell
        return column in (0, self.columns - 1) or row in (0, self.rows - 1)


def shape_boxes(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")

    top = tops[0]
    top.flatten(True)
    boxes = []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        fail(f"{path} holds no shapes")
    return np.array(boxes) * layout.dbu


def locate(path, grid):
    # the clip keeps the die boundary and whole wires and cells, so the top cell's box is the
    # die; the window is the grid cell that every shape reaches to within the halo
    boxes = shape_boxes(path)
    strays = {}
    for cell in grid.cells():
        west, south, east, north = grid.span(cell)
        apart = (boxes[:, 2] < west - HALO) | (boxes[:, 0] > east + HALO) | \
                (boxes[:, 3] < south - HALO) | (boxes[:, 1] > north + HALO)
        strays[cell] = int(np.count_nonzero(apart))
    best, runner_up = sorted(strays, key=strays.get)[:2]
    if strays[runner_up] < CLEAR_RATIO * max(strays[best], 1):
        fail(f"{path} fits no single window: {strays[best]} of {len(boxes)} shapes lie outside {name(best)} "
             f"and {strays[runner_up]} outside {name(runner_up)}")
    return best


def name(cell):
    return f"c{cell[0]}r{cell[1]}"


def names(cells):
    return " ".join(name(cell) for cell in sorted(cells)) or "none"


def seed_of(folder):
    match = re.fullmatch(r"drc_(?:\w+_)?seed_(\d+)", folder.name)
    # a folder whose name carries no seed is not taken for seed 0's
    return int(match.group(1)) if match else None


def read_run(folder, grid):
    report_path = folder / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{folder} has no readable report.json: {error}")
    drc = report.get("checks", {}).get("drc")
    if not isinstance(drc, dict) or not drc.get("items"):
        fail(f"{folder}: report.json has no drc check with items")

    paths = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not paths:
        fail(f"{folder}: no window GDS in drc/")

    note = next((WINDOW_NOTE.search(text) for text in drc.get("notes", []) if WINDOW_NOTE.search(text)), None)
    if note is None:
        fail(f"{folder}: the drc notes give no window count")
    if int(note.group(1)) != len(paths) or int(note.group(2)) != grid.columns * grid.rows:
        fail(f"{folder}: the deck ran on {note.group(1)} of {note.group(2)} windows, but drc/ holds "
             f"{len(paths)} and the die has {grid.columns * grid.rows}")

    windows = {}
    for path in paths:
        cell = locate(path, grid)
        if cell in windows.values():
            fail(f"{folder}: {path.name} lands on {name(cell)} again")
        windows[path.name] = cell

    count = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if count is None:
        fail(f"{folder}: the drc check gives no drc_violations figure")
    violations = [item for item in drc["items"] if item.get("status") != "pass"]
    return {"seed": seed_of(folder), "status": drc.get("status", "missing"), "windows": windows,
            "count": count, "violations": violations}


def macro_boxes(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        text = path.read_text()
        for macro, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))

    text = def_path.read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units is None:
        fail(f"{def_path} gives no database units")
    scale = float(units.group(1))
    boxes = {}
    placed = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for instance, macro, x, y, orientation in re.findall(placed, text):
        if macro not in sizes:
            continue
        width, height = sizes[macro]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        west, south = int(x) / scale, int(y) / scale
        boxes[instance] = (west, south, west + width, south + height)
    if not boxes:
        fail(f"{def_path} places none of the macros of {', '.join(str(path) for path in lef_paths)}")
    return boxes


def covered_share(span, box):
    width = min(span[2], box[2]) - max(span[0], box[0])
    height = min(span[3], box[3]) - max(span[1], box[1])
    if width <= 0 or height <= 0:
        return 0.0
    return width * height / ((span[2] - span[0]) * (span[3] - span[1]))


def main():
    parser = argparse.ArgumentParser(description="windows of the die that the sampled drc runs checked")
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off output folders, tallied in the order given")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--def", dest="def_path", type=Path, help="placed layout, to name the macros over unchecked windows")
    parser.add_argument("--lef", nargs="+", type=Path, default=[], help="LEF of those macros")
    parser.add_argument("--needed", type=Path, help="windows that must be checked, one name a line, such as an ECO's")
    options = parser.parse_args()
    macros = macro_boxes(options.def_path, options.lef) if options.def_path else {}

    grid = Grid(*options.die)
    covered = set()
    for folder in options.runs:
        run = read_run(folder, grid)
        cells = set(run["windows"].values())
        added = cells - covered
        covered |= cells

        seed = run["seed"] if run["seed"] is not None else "not in the folder's name"
        print(f"{folder}  seed {seed}")
        print(f"  checked {len(cells)}: {names(cells)}")
        print(f"  drc {run['status']}, {run['count']} violations")
        for item in run["violations"]:
            print(f"    {item.get('status')} {item.get('name')}: {item.get('text')}")
        print(f"  new {len(added)}: {names(added)}")
        print(f"  covered so far {len(covered)} of {grid.columns * grid.rows}")

    if options.needed:
        wanted = {line.strip() for line in options.needed.read_text().split() if line.strip()}
        known = {name(cell) for cell in grid.cells()}
        if not wanted or wanted - known:
            fail(f"{options.needed}: no window names, or names off the grid: {sorted(wanted - known)[:4]}")
        checked = {name(cell) for cell in covered} & wanted
        print(f"needed {len(wanted)}, checked {len(checked)}, unchecked {len(wanted - checked)}: "
              f"{' '.join(sorted(wanted - checked, key=lambda text: tuple(int(n) for n in re.findall(r'[0-9]+', text))))}")

    missing = set(grid.cells()) - covered
    print(f"\ncovered {len(covered)} of {grid.columns * grid.rows} windows "
          f"({grid.columns} x {grid.rows} of {grid.step_x:.3f} x {grid.step_y:.3f} um)")
    print(f"never checked {len(missing)}:")
    for cell in sorted(missing):
        west, south, east, north = grid.span(cell)
        place = "edge" if grid.on_edge(cell) else "inner"
        shares = {instance: covered_share((west, south, east, north), box) for instance, box in macros.items()}
        under = ", ".join(f"{instance} {100 * share:.0f}%" for instance, share in shares.items() if share > 0)
        print(f"  {name(cell)}  x {west:.3f}..{east:.3f}  y {south:.3f}..{north:.3f}  {place}"
              + (f"  under {under}" if under else ""))


if __name__ == "__main__":
    main()
