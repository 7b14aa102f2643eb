#!/usr/bin/env python3
"""Power of revision C's spare cells from sign-off's instance table.

The spare flops hold D low, so their power is clock power: the flop's own
(internal and leakage, from the table), the switching of its clock pin, and
that of the wire from the nearest other sink of its leaf to it, which the
table books on the leaf buffer and which is estimated here from the routed
distance and the platform's clock wire capacitance.
"""
import argparse
import gzip
import re
import sys

from def_reader import DefError, kit_lefs, read_def, read_lef

SPARE = re.compile(r"^spare_c\d\d_")
FLOP = re.compile(r"^spare_c\d\d_flop\d+$")


def fail(text):
    print(f"check FAIL {text}")
    print("check spare power: 1 failures")
    sys.exit(1)


def read_table(path):
    rows = {}
    header = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if header is None:
            if line.startswith("instance\t"):
                header = line.split("\t")
            elif not line.startswith(("[WARNING", "[INFO")):
                fail(f"{path} line {number} is neither a message nor the header")
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
        rows[fields[0]] = dict(zip(header, fields))
    if header is None or not rows:
        fail(f"{path} has no table")
    for column in ("cell", "internal_w", "switching_w", "leakage_w", "total_w"):
        if column not in header:
            fail(f"{path} has no column {column}")
    return rows


def clock_pin(liberty, cell):
    opener = gzip.open if liberty.endswith(".gz") else open
    text = opener(liberty, "rt").read()
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    body = text.split(f"cell ({cell})", 1)
    if not voltage or not unit or len(body) < 2:
        fail(f"{liberty} gives no voltage, capacitance unit or cell {cell}")
    pin = re.search(r"pin\s*\(\s*CLK\s*\)\s*\{(.*?)\}", body[1], re.S)
    cap = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pin.group(1)) if pin else None
    if not cap:
        fail(f"{liberty} gives no CLK capacitance for {cell}")
    scale = {"ff": 1.0, "pf": 1000.0}.get(unit.group(2).lower())
    if scale is None:
        fail(f"{liberty} capacitance unit {unit.group(2)} is not read")
    return float(voltage.group(1)), float(cap.group(1)) * float(unit.group(1)) * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the run judged")
    parser.add_argument("--liberty", required=True, help="the power corner's sequential library")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--period-ns", type=float, default=1.0)
    parser.add_argument("--wire-ff-per-um", type=float, default=0.144549, help="the platform's clock wire estimate")
    options = parser.parse_args()

    rows = read_table(options.instances)
    try:
        design = read_def(options.def_path)
        macros = read_lef(kit_lefs(options.platform))
    except DefError as error:
        fail(str(error))

    flops = sorted(name for name in rows if FLOP.match(name))
    gates = sorted(name for name in rows if SPARE.match(name) and not FLOP.match(name))
    if not flops:
        fail(f"{options.instances} has no spare flop")
    cells = {rows[name]["cell"] for name in flops}
    if len(cells) != 1:
        fail(f"spare flops of several cells: {sorted(cells)}")
    volts, pin_ff = clock_pin(options.liberty, cells.pop())
    frequency = 1e9 / options.period_ns

    def watts(names, column):
        return sum(float(rows[name][column]) for name in names)

    # the wire each spare flop adds: its distance to the nearest other sink of its leaf
    wire_um = 0.0
    for name in flops:
        if name not in design.components:
            fail(f"{name} is not in {options.def_path}")
        net = design.net_of(name, "CLK")
        if net is None:
            fail(f"{name}/CLK is on no net in {options.def_path}")
        here = design.centre(design.components[name], macros)
        others = [design.centre(design.components[instance], macros) for instance, pin in design.nets[net].pins
                  if instance != name and not SPARE.match(instance)]
        if not others:
            fail(f"{name} is alone on {net}")
        wire_um += min(abs(here[0] - x) + abs(here[1] - y) for x, y in others)

    internal = watts(flops, "internal_w") + watts(flops, "switching_w")
    leakage = watts(flops, "leakage_w")
    pin = len(flops) * pin_ff * 1e-15 * volts ** 2 * frequency
    wire = wire_um * options.wire_ff_per_um * 1e-15 * volts ** 2 * frequency
    gate_leakage = watts(gates, "total_w")
    design_total = sum(float(row["total_w"]) for row in rows.values())

    print(f"spare_power_flops {len(flops)}")
    print(f"spare_power_flop_internal_mw {internal * 1e3:.4f}")
    print(f"spare_power_flop_leakage_mw {leakage * 1e3:.5f}")
    print(f"spare_power_clock_pin_mw {pin * 1e3:.4f} ({pin_ff:.3f} fF a pin at {volts} V)")
    print(f"spare_power_clock_wire_mw {wire * 1e3:.4f} ({wire_um:.1f} um of leaf wire, estimated)")
    print(f"spare_power_flop_clock_mw {(internal + leakage + pin + wire) * 1e3:.4f}")
    print(f"spare_power_gates_mw {gate_leakage * 1e3:.5f} ({len(gates)} gates and ties, leakage)")
    print(f"spare_power_total_mw {(internal + leakage + pin + wire + gate_leakage) * 1e3:.4f}")
    print(f"spare_power_table_total_mw {design_total * 1e3:.3f} (cells of the table, macros aside)")
    print("check spare power: passed")


if __name__ == "__main__":
    main()
