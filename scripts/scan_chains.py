#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from netlist import NetlistError, read_liberty, read_netlist

SHIFT_MODE = {"scan_en": 1, "test_mode": 1}
FUNCTIONAL_MODE = {"scan_en": 0, "test_mode": 0}


def compile_function(text):
    if not re.fullmatch(r"[A-Za-z0-9_ ()!*+^&|]+", text):
        raise NetlistError(f"cannot evaluate the function '{text}'")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    code = compile(f"({expression}) & 1", text, "eval")
    return names, lambda values: eval(code, {"__builtins__": {}}, dict(values))


class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.functions = {}
        self.scan_flops = []
        self.plain_flops = []
        self.clock_gates = []
        self.unmodelled = collections.Counter()

        for port, direction in module.ports.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right)
            self.loads[right].append(("assign", left))

        for instance in module.instances:
            if not instance.pins:
                continue
            cell = cells.get(instance.cell)
            if cell is None:
                self.unmodelled[instance.cell] += 1
                continue
            for pin, bits in instance.pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                if len(bits) != 1:
                    raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits on a cell pin")
                if direction == "output":
                    self.drivers[bits[0]] = (instance, pin)
                elif direction == "input":
                    self.loads[bits[0]].append((instance, pin))
            if cell.kind == "flop":
                (self.scan_flops if "SI" in cell.pins else self.plain_flops).append(instance)
            elif cell.kind == "clock_gate":
                self.clock_gates.append(instance)

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[cell_name].functions[pin])
        return self.functions[key]

    def net(self, instance, pin):
        bits = instance.pins.get(pin)
        return bits[0] if bits else None

    def constants(self, values):
        known = {f"1'b{value}": value for value in (0, 1)}
        for port, value in values.items():
            known[port] = value
        work = list(known)
        while work:
            net = work.pop()
            for load, pin in self.loads.get(net, []):
                if load == "port":
                    continue
                if load == "assign":
                    targets = [(pin, known[net])]
                else:
                    cell = self.cells[load.cell]
                    if cell.kind != "combinational":
                        continue
                    inputs = {name: self.net(load, name) for name, direction in cell.pins.items() if direction == "input"}
                    if any(bit not in known for bit in inputs.values()):
                        continue
                    targets = []
                    for output, direction in cell.pins.items():
                        if direction == "output" and output in cell.functions and self.net(load, output):
                            names, evaluate = self.function(load.cell, output)
                            targets.append((self.net(load, output), evaluate({name: known[inputs[name]] for name in names})))
                for target, value in targets:
                    if target not in known:
                        known[target] = value
                        work.append(target)
        return known

    def follow(self, net, constants):
        # scan inputs and scan outputs reached through cells that act as a
        # buffer or an inverter once the mode constants are applied
        ends = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            net, inversions, inverters = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if load == "port":
                    if pin.startswith("scan_out["):
                        ends.append((pin, inversions, inverters))
                    continue
                if load == "assign":
                    stack.append((pin, inversions, inverters))
                    continue
                cell = self.cells[load.cell]
                if cell.kind == "flop" and pin == "SI":
                    ends.append((load, inversions, inverters))
                    continue
                if cell.kind != "combinational":
                    continue
                inputs = {name: self.net(load, name) for name, direction in cell.pins.items() if direction == "input"}
                if any(bit not in constants for name, bit in inputs.items() if name != pin):
                    continue
                for output, direction in cell.pins.items():
                    if direction != "output" or output not in cell.functions or not self.net(load, output):
                        continue
                    names, evaluate = self.function(load.cell, output)
                    values = {name: constants.get(inputs[name], 0) for name in names}
                    values[pin] = 0
                    low = evaluate(values)
                    values[pin] = 1
                    high = evaluate(values)
                    if low != high:
                        inverting = low
                        stack.append((self.net(load, output), inversions + inverting, inverters + inverting))
        return ends

    def output_inversion(self, instance):
        cell = self.cells[instance.cell]
        outputs = [(pin, cell.functions.get(pin, "")) for pin, direction in cell.pins.items()
                   if direction == "output" and self.net(instance, pin)]
        if len(outputs) != 1 or outputs[0][1] not in ("IQ", "IQN"):
            raise NetlistError(f"{instance.name}: expected one connected flop output, found {outputs}")
        return outputs[0][0], 1 if outputs[0][1] == "IQN" else 0


def trace(design, chains):
    constants = design.constants(SHIFT_MODE)
    failures = []
    found = []
    on_chain = set()

    for index in range(chains):
        start = f"scan_in[{index}]"
        if start not in design.drivers:
            failures.append(f"no port {start}")
            continue
        net = start
        flops = []
        inversions = 0
        inverters = 0
        while True:
            ends = design.follow(net, constants)
            if len(ends) != 1:
                names = [end[0] if isinstance(end[0], str) else end[0].name for end in ends]
                failures.append(f"chain {index}: after {len(flops)} flops, net {net} reaches {len(ends)} scan inputs or outputs {names[:4]}")
                break
            end, path_inversions, path_inverters = ends[0]
            inversions += path_inversions
            inverters += path_inverters
            if isinstance(end, str):
                if end != f"scan_out[{index}]":
                    failures.append(f"chain {index}: ends at {end}")
                break
            if end.name in on_chain:
                failures.append(f"chain {index}: reaches {end.name} a second time")
                break
            on_chain.add(end.name)
            flops.append(end)
            pin, flop_inversion = design.output_inversion(end)
            inversions += flop_inversion
            net = design.net(end, pin)
        found.append((index, flops, inversions, inverters))

    unchained = [flop.name for flop in design.scan_flops if flop.name not in on_chain]
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, first {unchained[:4]}")

    functional = design.constants(FUNCTIONAL_MODE)
    for mode, known, value in (("shift", constants, 1), ("functional", functional, 0)):
        for kind, instances in (("scan flops", design.scan_flops), ("clock gates", design.clock_gates)):
            wrong = [instance.name for instance in instances if known.get(design.net(instance, "SE")) != value]
            if wrong:
                failures.append(f"{len(wrong)} {kind} whose SE is not {value} in {mode} mode, first {wrong[:4]}")

    lengths = [len(flops) for _, flops, _, _ in found]
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
    if any(length == 0 for length in lengths):
        failures.append("a chain holds no flop")
    return found, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="file for the expected lengths and inversions, read by the shift testbench")
    options = parser.parse_args()

    try:
        design = Design(read_netlist(options.netlist), read_liberty(options.liberty))
        found, failures = trace(design, options.chains)
    except (NetlistError, OSError) as error:
        sys.exit(f"scan_chains: {error}")

    for index, flops, inversions, inverters in found:
        parity = "odd" if inversions % 2 else "even"
        print(f"scan_chain {index} flops {len(flops)} inverters {inverters} inversions {parity}")
    print(f"scan_flops {len(design.scan_flops)}")
    print(f"plain_flops {len(design.plain_flops)} {' '.join(flop.name for flop in design.plain_flops)}")
    print(f"clock_gates {len(design.clock_gates)}")
    for cell, count in sorted(design.unmodelled.items()):
        print(f"not_traced {count} {cell}")

    if failures:
        for failure in failures:
            print(f"scan_chains FAIL {failure}")
        sys.exit(1)

    if options.plusargs:
        with open(options.plusargs, "w") as handle:
            handle.write(f"+chains={len(found)}\n")
            for index, flops, inversions, _ in found:
                handle.write(f"+length{index}={len(flops)}\n+invert{index}={inversions % 2}\n")
    print("scan_chains PASS")


if __name__ == "__main__":
    main()
