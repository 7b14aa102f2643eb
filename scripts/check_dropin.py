#!/usr/bin/env python3

import argparse
import sys

from pin_table import Lef


def shapes(pin, units):
    return sorted((layer, tuple(round(value * units) for value in box)) for layer, box in pin["shapes"])


def um(box, units):
    return "(" + " ".join(f"{value / units:.3f}" for value in box) + ")"


def compare(released, grade, show):
    units = released.units
    faults = []
    if grade.units != units:
        faults.append(f"database units {grade.units}, released {units}")
    for name, value in (("size", "size"), ("origin", "origin")):
        a, b = getattr(released, value), getattr(grade, value)
        if [round(v * units) for v in a] != [round(v * units) for v in b]:
            faults.append(f"{name} {b[0]:.3f} x {b[1]:.3f}, released {a[0]:.3f} x {a[1]:.3f}")
    missing = sorted(set(released.pins) - set(grade.pins))
    added = sorted(set(grade.pins) - set(released.pins))
    if missing:
        faults.append(f"{len(missing)} released pins are missing: {', '.join(missing[:show])}")
    if added:
        faults.append(f"{len(added)} pins are not in the released abstract: {', '.join(added[:show])}")
    moved = []
    for name in sorted(set(released.pins) & set(grade.pins)):
        a, b = released.pins[name], grade.pins[name]
        for key in ("direction", "use"):
            if a[key] != b[key]:
                faults.append(f"pin {name}: {key} {b[key]}, released {a[key]}")
        sa, sb = shapes(a, units), shapes(b, units)
        if sa != sb:
            only_grade = [s for s in sb if s not in sa]
            only_released = [s for s in sa if s not in sb]
            detail = []
            if only_grade:
                detail.append("has " + ", ".join(f"{layer} {um(box, units)}" for layer, box in only_grade[:2]))
            if only_released:
                detail.append("lacks " + ", ".join(f"{layer} {um(box, units)}" for layer, box in only_released[:2]))
            moved.append(f"pin {name} {'; '.join(detail)}")
    if moved:
        faults.append(f"{len(moved)} pins differ in shape or layer:")
        faults.extend("  " + line for line in moved[:show])
    return faults


def main():
    parser = argparse.ArgumentParser(description="hold a grade's LEF to the released one whose slot it takes")
    parser.add_argument("--released", required=True, help="the released abstract")
    parser.add_argument("--grade", required=True, help="the grade's abstract")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--show", type=int, default=10)
    options = parser.parse_args()

    released = Lef(options.released, options.macro)
    grade = Lef(options.grade, options.macro)
    if not released.pins:
        sys.exit(f"dropin FAIL: {options.released} has no pins")
    faults = compare(released, grade, options.show)
    supply = sorted(name for name, pin in released.pins.items() if pin["use"] in ("power", "ground"))
    supply_shapes = sum(len(released.pins[name]["shapes"]) for name in supply)
    signal = len(released.pins) - len(supply)
    if faults:
        print(f"dropin FAIL: {options.grade} against {options.released}")
        for fault in faults:
            print(f"  {fault}")
        sys.exit(1)
    layers = sorted({layer for name in supply for layer, _ in released.pins[name]["shapes"]})
    print(f"dropin PASS: {options.grade} matches {options.released}: size {released.size[0]:.3f} x "
          f"{released.size[1]:.3f} um, {signal} signal pins and {len(supply)} supply pins "
          f"({supply_shapes} shapes on {' '.join(layers)}) with the same names, directions, layers and shapes")


if __name__ == "__main__":
    main()
