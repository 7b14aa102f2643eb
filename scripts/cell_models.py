#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.MULTILINE)
MODULE = re.compile(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_]*)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule\b", re.DOTALL)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.MULTILINE)
FLAVOUR = re.compile(r"^(.*_ASAP7_75t_)(L|SL|R)$")


def kit_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, ports, body in MODULE.findall(text):
            ports = [port.strip() for port in ports.split(",") if port.strip()]
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            if set(directions) != set(ports):
                sys.exit(f"cell_models: {path}: ports of {name} do not match their declarations")
            modules[name] = (ports, directions)
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's Verilog models of the RVT cells")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = kit_modules(options.kit)
    cells = set()
    for path in options.netlists:
        with open(path) as handle:
            cells.update(INSTANCE.findall(handle.read()))

    # the kit models only its RVT cells, so the other flavours, which behave
    # alike, are mapped onto them
    lines = []
    missing = []
    for cell in sorted(cells):
        match = FLAVOUR.match(cell)
        if not match or match.group(2) == "R":
            continue
        reference = match.group(1) + "R"
        if reference not in modules:
            missing.append(cell)
            continue
        ports, directions = modules[reference]
        lines.append(f"module {cell} ({', '.join(ports)});" if ports else f"module {cell};")
        for port in ports:
            lines.append(f"  {directions[port]} {port};")
        if ports:
            connections = ", ".join(f".{port}({port})" for port in ports)
            lines.append(f"  {reference} model ({connections});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        sys.exit(f"cell_models: no model for {' '.join(missing)}")

    with open(options.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n" + "\n".join(lines))
    print(f"cell_models: {sum(line.startswith('module') for line in lines)} cells mapped to the kit's models")


if __name__ == "__main__":
    main()
