#!/usr/bin/env python3
import argparse
import collections
import sys

from def_reader import DefError, kit_lefs, read_def, read_lef

LOCKED = ("FIXED", "LOCKED")
FREE_SITE_CELLS = ("FILLER", "DECAP")


def decaps(design):
    return {name: component for name, component in design.components.items() if component.master.startswith("DECAP")}


def area(cells, macros):
    return sum(macros[cell.master].width * macros[cell.master].height for cell in cells.values())


def bins(design, macros, cells, columns, rows):
    # decap count and area of each bin, and the bin's free row area: the rows less
    # the cells other than fill and decaps, so that fill counts as free
    x_min, y_min, x_max, y_max = design.core()
    step_x = (x_max - x_min) / columns
    step_y = (y_max - y_min) / rows
    height = design.row_height()

    def bin_of(x, y):
        column = min(columns - 1, max(0, int((x - x_min) / step_x)))
        row = min(rows - 1, max(0, int((y - y_min) / step_y)))
        return row, column

    counts = collections.Counter()
    decap_area = collections.Counter()
    free = collections.Counter()
    for x, y, count, step in design.rows:
        left, right = design.um(x), design.um(x + count * step)
        row = bin_of(left, design.um(y) + height / 2)[0]
        for column in range(columns):
            low, high = x_min + column * step_x, x_min + (column + 1) * step_x
            overlap = min(right, high) - max(left, low)
            if overlap > 0:
                free[(row, column)] += overlap * height
    for component in design.placed():
        macro = macros[component.master]
        if not macro.kind.startswith("CORE"):
            continue
        place = bin_of(*design.centre(component, macros))
        if component.name in cells:
            counts[place] += 1
            decap_area[place] += macro.width * macro.height
        elif not component.master.startswith(FREE_SITE_CELLS):
            free[place] -= macro.width * macro.height
    return counts, decap_area, free


def print_grid(name, columns, rows, value):
    # north row first, as the layout reads
    for row in reversed(range(rows)):
        print(f"{name}_row{row} " + " ".join(f"{value(row, column):>6}" for column in range(columns)))


def main():
    parser = argparse.ArgumentParser(description="locked decaps kept from the layout before routing to the final one")
    parser.add_argument("--placed", required=True, help="DEF with the decaps placed, before detailed routing")
    parser.add_argument("--final", required=True, help="the final DEF")
    parser.add_argument("--bins", nargs=2, type=int, default=(12, 3), metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7", help="for the kit's LEF")
    parser.add_argument("--show", type=int, default=5)
    options = parser.parse_args()

    try:
        macros = read_lef(kit_lefs(options.platform))
        placed = read_def(options.placed, nets=False)
        final = read_def(options.final, nets=False)
        for design in (placed, final):
            unknown = sorted({cell.master for cell in design.components.values() if cell.master not in macros})
            if unknown:
                raise DefError(f"{design.path}: no LEF macro for {', '.join(unknown[:options.show])}")
        before, after = decaps(placed), decaps(final)
        columns, rows = options.bins
        counts, decap_area, free = bins(final, macros, after, columns, rows)
    except DefError as error:
        sys.exit(f"check decaps FAIL: {error}")

    before_area, after_area = area(before, macros), area(after, macros)
    print(f"decap_placed_def {options.placed}")
    print(f"decap_final_def {options.final}")
    print(f"decap_placed_count {len(before)}")
    print(f"decap_placed_area_um2 {before_area:.2f}")
    print(f"decap_count {len(after)}")
    print(f"decap_area_um2 {after_area:.2f}")
    masters = collections.Counter(cell.master for cell in before.values())
    final_masters = collections.Counter(cell.master for cell in after.values())
    for master in sorted(set(masters) | set(final_masters)):
        print(f"decap_master {master} placed {masters[master]} final {final_masters[master]}")

    print(f"decap_bins {columns} {rows}")
    print_grid("decap_bin_count", columns, rows, lambda row, column: counts[(row, column)])
    print_grid("decap_bin_free_pct", columns, rows, lambda row, column:
               f"{100.0 * decap_area[(row, column)] / free[(row, column)]:.1f}" if free[(row, column)] > 0 else "-")

    missing = sorted(name for name in before if name not in after)
    extra = sorted(name for name in after if name not in before)
    moved = sorted(name for name, cell in before.items() if name in after and
                   (after[name].master, after[name].x, after[name].y, after[name].orient)
                   != (cell.master, cell.x, cell.y, cell.orient))
    loose = sorted(name for name, cell in after.items() if cell.status not in LOCKED)
    placed_loose = sorted(name for name, cell in before.items() if cell.status not in LOCKED)
    print(f"decap_missing {len(missing)}")
    print(f"decap_added {len(extra)}")
    print(f"decap_moved {len(moved)}")
    print(f"decap_unlocked {len(loose)}")
    print(f"decap_placed_unlocked {len(placed_loose)}")

    def names(found):
        return f": {', '.join(found[:options.show])}" if found else ""

    failures = 0
    for passed, text in (
            (len(before) > 0, f"{len(before)} decaps in {options.placed}"),
            (len(after) > 0, f"{len(after)} decaps in {options.final}"),
            (len(before) == len(after), f"decap count {len(after)} in the final layout, {len(before)} before"),
            (abs(before_area - after_area) < 1e-6, f"decap area {after_area:.2f} um2 in the final layout, "
             f"{before_area:.2f} um2 before"),
            (not missing, f"every decap is kept, {len(missing)} missing{names(missing)}"),
            (not moved, f"every decap keeps its master, place and orientation, {len(moved)} moved{names(moved)}"),
            (not loose, f"every final decap is locked, {len(loose)} are not{names(loose)}")):
        print(f"check {'pass' if passed else 'FAIL'} {text}")
        failures += not passed
    if failures:
        print(f"check decaps: {failures} failures")
        sys.exit(1)
    print("check decaps: passed")


if __name__ == "__main__":
    main()
