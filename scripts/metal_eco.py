#!/usr/bin/env python3
"""Derive revision C1's metal-only edit list from revision C's netlists.

The change makes a fill command of count 0 malformed: the fill decode of
stage 1 (s1_valid and type 9) is qualified with a nonzero count. The decode
is found by its function in revision C's placed and final netlists, every
load of it moves to the qualified net, and the count's zero test is built
from spare gates of the clusters nearest the stage-1 registers. Random and
biased simulation of the edited netlist against the synthesized netlist of
the patched RTL must then agree at every register, clock gate, memory and
port, so that the edit covers every term that the change reaches.
"""

import argparse
import collections
import json
import math
import random
import re
import sys

from netlist import NetlistError, read_liberty, read_netlist
from scan_chains import Design
from eco_patch import MASK, WIDTH, Simulation, endpoints, register_name

STAGE1 = "u_pkt_in.s1_packet[{}]$_DFFE_PP_"
VALID = "u_pkt_in.s1_valid$_DFFE_PP_"
KIND_BITS = range(106, 110)
COUNT_BITS = range(10, 20)
PACKET_FILL = 9
SPARE = re.compile(r"^spare_c(\d\d)_(inv|nand2|nor2|aoi22|oai22|xnor2|buf|flop|seln|sel|tie)(\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PREFIX = "revc1_"
# the farthest in DEF units that a spare NAND2xp5, NOR2xp33 or AO22x1 drives
# its own output; the spare BUFx2 drives farther loads
REACH = 10000


def fail(text):
    sys.exit(f"metal_eco: {text}")


class Biased(Simulation):
    # half the patterns hold a fill in stage 1, half of them with count 0,
    # so that the rare decode is exercised as often as the common ones
    def __init__(self, design, seed):
        generator = random.Random(f"{seed}:bias")
        self.fill_pattern = generator.getrandbits(WIDTH)
        self.zero_pattern = generator.getrandbits(WIDTH)
        super().__init__(design, seed)

    def source(self, key):
        value = super().source(key)
        if key[0] != "register":
            return value
        name = key[1]
        if name == register_name(VALID):
            return (value | self.fill_pattern) & MASK
        for bit in KIND_BITS:
            if name == register_name(STAGE1.format(bit)):
                wanted = MASK if (PACKET_FILL >> (bit - KIND_BITS[0])) & 1 else 0
                return (value & ~self.fill_pattern | wanted & self.fill_pattern) & MASK
        for bit in COUNT_BITS:
            if name == register_name(STAGE1.format(bit)):
                return value & ~(self.fill_pattern & self.zero_pattern) & MASK
        return value


def instance_map(design):
    return {instance.name: instance for instance in design.module.instances}


def pin_net(instances, name, pin):
    instance = instances.get(name)
    if instance is None or not instance.pins.get(pin):
        fail(f"no pin {name}/{pin}")
    return instance.pins[pin][0]


def state(simulation, flop):
    return simulation.source(("register", register_name(flop)))


def decode_vector(simulation):
    fill = state(simulation, VALID)
    for bit in KIND_BITS:
        value = state(simulation, STAGE1.format(bit))
        wanted = (PACKET_FILL >> (bit - KIND_BITS[0])) & 1
        fill &= value if wanted else MASK ^ value
    return fill & MASK


def find_decode(design, simulation, label):
    # the nets that carry the fill decode; their drivers must be cells
    wanted = decode_vector(simulation)
    nets = sorted(net for net, value in simulation.values.items() if value == wanted and not net.startswith("1'b"))
    if not nets:
        fail(f"no net of the {label} netlist carries the fill decode of stage 1")
    # a buffered copy of the decode reads the same; keep the root
    roots = []
    for net in nets:
        driver = design.drivers.get(net)
        if driver is None or isinstance(driver[0], str):
            fail(f"the fill decode net {net} of the {label} netlist is not driven by a cell")
        inputs = [bits[0] for pin, bits in driver[0].pins.items() if design.cells[driver[0].cell].pins.get(pin) == "input"]
        if not any(source in nets for source in inputs):
            roots.append(net)
    if len(roots) != 1:
        fail(f"the {label} netlist has {len(roots)} independent fill decode nets ({roots}); the edit expects one")
    inverted = sorted(net for net, value in simulation.values.items() if value == MASK ^ wanted)
    return roots[0], nets, inverted


def loads(design, net):
    found = []
    for load in design.loads.get(net, []):
        if load[0] in ("port", "assign"):
            fail(f"net {net} reaches {load[0]} {load[1]}, which the edit does not move")
        found.append((load[0].name, load[1]))
    return sorted(found)


def read_components(path):
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not places:
        fail(f"{path} has no placed components")
    return places


class Spares:
    def __init__(self, places, final, avoid):
        self.free = collections.defaultdict(list)
        self.cluster_place = collections.defaultdict(list)
        self.tie_of = {}
        for name, (master, x, y) in places.items():
            match = SPARE.match(name)
            if not match:
                continue
            cluster, kind, index = match.group(1), match.group(2), int(match.group(3))
            self.cluster_place[cluster].append((x, y))
            if kind in ("nand2", "nor2", "sel", "buf") and name not in avoid:
                instance = final.get(name)
                if instance is None:
                    fail(f"spare {name} is in the DEF but not in the final netlist")
                nets = {bits[0] for pin, bits in instance.pins.items() if pin != "Y" and bits}
                if len(nets) != 1 or "Y" in instance.pins:
                    fail(f"spare {name} is not tied and open as placed")
                self.tie_of[name] = nets.pop()
                self.free[(cluster, kind)].append((index, name, x, y))
        for key in self.free:
            self.free[key].sort()
        if not self.cluster_place:
            fail("the DEF holds no spare cluster")

    def centre(self, cluster):
        points = self.cluster_place[cluster]
        return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)

    def take(self, kind, anchor):
        clusters = sorted(self.cluster_place, key=lambda cluster: math.dist(self.centre(cluster), anchor))
        for cluster in clusters:
            if self.free[(cluster, kind)]:
                return cluster, self.free[(cluster, kind)].pop(0)[1]
        fail(f"no spare {kind} is left")


def centre_of(points):
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def build_edits(final_design, places, decode_driver, cut_pins, avoid):
    final = instance_map(final_design)
    spares = Spares(places, final, avoid)

    def where(name):
        if name not in places:
            fail(f"{name} is not placed in the DEF")
        return places[name][1:]

    registers = {bit: STAGE1.format(bit) for bit in COUNT_BITS}
    decode_point = centre_of([where(decode_driver[0])] + [where(name) for name, _ in cut_pins])

    # the count bits in pairs, nearest first, since stage 1's register bits
    # are placed apart; the pair farthest from the decode goes straight to
    # its AO22, the others through the zero test in couples, nearest first
    left = sorted(COUNT_BITS)
    pairs = []
    while left:
        first, second = min(((a, b) for index, a in enumerate(left) for b in left[index + 1:]),
                            key=lambda pair: math.dist(where(registers[pair[0]]), where(registers[pair[1]])))
        pairs.append((first, second))
        left = [bit for bit in left if bit not in (first, second)]
    middle = {pair: centre_of([where(registers[bit]) for bit in pair]) for pair in pairs}
    direct = max(pairs, key=lambda pair: math.dist(middle[pair], decode_point))
    rest = [pair for pair in pairs if pair != direct]
    couples = min((((rest[0], other), tuple(pair for pair in rest[1:] if pair != other)) for other in rest[1:]),
                  key=lambda split: sum(math.dist(middle[a], middle[b]) for a, b in split))

    # the count's zero test from the registers' QN (the inverted count bits):
    # NAND2 of a pair is the OR of two bits, NOR2 of two pairs is zero over
    # four, NAND2 of those is nonzero over eight; AO22 then gives the decode
    # AND (nonzero over eight OR the direct pair)
    def pair_net(pair):
        return f"{PREFIX}count_or{pair[0]}_{pair[1]}"

    gates = []
    for pair in [pair for couple in couples for pair in couple] + [direct]:
        gates.append(("nand2", pair_net(pair), {"A": ("pin", registers[pair[0]], "QN"), "B": ("pin", registers[pair[1]], "QN")}))
    zeros = []
    for couple in couples:
        zeros.append(f"{PREFIX}count_zero{couple[0][0]}")
        gates.append(("nor2", zeros[-1], {"A": ("net", pair_net(couple[0])), "B": ("net", pair_net(couple[1]))}))
    gates.append(("nand2", f"{PREFIX}count_nonzero", {"A": ("net", zeros[0]), "B": ("net", zeros[1])}))
    gates.append(("sel", f"{PREFIX}fill_decode", {"A1": ("pin", *decode_driver), "A2": ("net", f"{PREFIX}count_nonzero"),
                                                  "B1": ("pin", *decode_driver), "B2": ("net", pair_net(direct))}))

    # each gate in the cluster nearest its inputs, the last one nearest the decode
    placed = {}
    edits = []
    for kind, output, inputs in gates:
        points = []
        for source in inputs.values():
            if source[0] == "pin" and source[1] in registers.values():
                points.append(where(source[1]))
            elif source[0] == "net" and source[1] in placed:
                points.append(placed[source[1]])
        target = decode_point if kind == "sel" else centre_of(points)
        cluster, spare = spares.take(kind, target)
        placed[output] = places[spare][1:]
        edits.append({"spare": spare, "cluster": f"c{cluster}", "cell": places[spare][0], "output": output,
                      "inputs": inputs, "tie": spares.tie_of[spare], "place": places[spare][1:]})

    # a spare gate that would drive a long wire drives a spare buffer of its
    # own cluster instead, which drives the wire
    loads = collections.defaultdict(list)
    for edit in edits:
        for source in edit["inputs"].values():
            if source[0] == "net":
                loads[source[1]].append(edit["place"])
    buffered = []
    for edit in list(edits):
        far = [point for point in loads[edit["output"]] if manhattan(point, edit["place"]) > REACH]
        if not far:
            continue
        cluster, spare = spares.take("buf", edit["place"])
        wire = edit["output"]
        edit["output"] = f"{wire}_gate"
        buffered.append({"spare": spare, "cluster": f"c{cluster}", "cell": places[spare][0], "output": wire,
                         "inputs": {"A": ("net", edit["output"])}, "tie": spares.tie_of[spare], "place": places[spare][1:]})
    edits = edits[:-1] + buffered + edits[-1:]
    return edits, decode_point


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def resolve(instances, source):
    if source[0] == "net":
        return source[1]
    return pin_net(instances, source[1], source[2])


def apply_edits(design, edits, cut_pins, decoded):
    # the edit on a parsed netlist, for its simulation and for writing it out
    instances = instance_map(design)
    for edit in edits:
        spare = instances.get(edit["spare"])
        if spare is None:
            fail(f"no spare {edit['spare']} in the netlist")
        for pin, source in edit["inputs"].items():
            spare.pins[pin] = [resolve(instances, source)]
        spare.pins["Y"] = [edit["output"]]
    for name, pin in cut_pins:
        instance = instances.get(name)
        if instance is None:
            fail(f"no instance {name} in the netlist")
        instance.pins[pin] = [decoded]


def changed_endpoints(left, right, seed):
    differences = []
    for simulation_class in (Simulation, Biased):
        left_simulation = simulation_class(left, seed)
        right_simulation = simulation_class(right, seed)
        for name, simulation in (("edited", left_simulation), ("reference", right_simulation)):
            if simulation.unsettled:
                fail(f"{len(simulation.unsettled)} cells of the {name} netlist lie on a loop")
        left_ends = endpoints(left)
        right_ends = endpoints(right)
        for key, net in right_ends.items():
            if key in left_ends and right_simulation.values[net] != left_simulation.values[left_ends[key]]:
                differences.append((simulation_class.__name__, key))
    return differences


def verilog_name(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def write_netlist(source_path, out_path, edits, cut_pins, decoded, instances):
    # rewrites the affected instances of a netlist in place and declares the new nets
    with open(source_path) as handle:
        text = handle.read()
    changes = {}
    for edit in edits:
        pins = {pin: resolve(instances, source) for pin, source in edit["inputs"].items()}
        pins["Y"] = edit["output"]
        changes[edit["spare"]] = (edit["cell"], pins)
    for name, pin in cut_pins:
        instance = instances[name]
        pins = {other: bits[0] for other, bits in instance.pins.items()}
        pins[pin] = decoded
        changes[name] = (instance.cell, pins)
    for name, (cell, pins) in changes.items():
        pattern = re.compile(r"^ " + re.escape(cell) + r" " + re.escape(verilog_name(name)) + r"\s*\(.*?\);\n", re.M | re.S)
        found = pattern.findall(text)
        if len(found) != 1:
            fail(f"{source_path}: instance {name} of {cell} found {len(found)} times")
        body = ",\n    ".join(f".{pin}({verilog_name(net)})" for pin, net in sorted(pins.items()))
        text = pattern.sub(lambda _: f" {cell} {verilog_name(name)} ({body});\n", text, count=1)
    wires = "".join(f" wire {edit['output']};\n" for edit in edits)
    position = text.find(" wire ")
    if position < 0:
        fail(f"{source_path} declares no wire")
    text = text[:position] + wires + text[position:]
    with open(out_path, "w") as handle:
        handle.write(text)


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--placed", required=True, help="revision C's placed netlist, which holds the spares")
    parser.add_argument("--final", required=True, help="revision C's final netlist")
    parser.add_argument("--new", required=True, help="the synthesized netlist of revision C1's RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="revision C's final DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="the edits as calls of the ECO stage")
    parser.add_argument("--json", required=True, help="the edit list")
    parser.add_argument("--report", required=True)
    parser.add_argument("--placed-out", required=True, help="the placed netlist with the edits")
    parser.add_argument("--avoid", nargs="*", default=[], help="spares that the router could not reach")
    parser.add_argument("--seed", default="1")
    options = parser.parse_args()

    try:
        cells = read_liberty(options.liberty)
        placed = Design(read_netlist(options.placed), cells)
        final = Design(read_netlist(options.final), cells)
        new = Design(read_netlist(options.new), cells)
    except (NetlistError, OSError) as error:
        fail(str(error))

    # the fill decode, by function, in both netlists of revision C
    found = {}
    for label, design in (("placed", placed), ("final", final)):
        simulation = Biased(design, options.seed)
        root, copies, inverted = find_decode(design, simulation, label)
        driver = design.drivers[root]
        found[label] = (root, (driver[0].name, driver[1]), loads(design, root), copies, inverted)
    if found["placed"][1] != found["final"][1] or found["placed"][2] != found["final"][2]:
        fail(f"the fill decode differs between the netlists: placed {found['placed'][1:3]}, final {found['final'][1:3]}")
    decode_net, decode_driver, cut_pins, copies, inverted = found["final"]
    for label in ("placed", "final"):
        if len(found[label][3]) > 1 or found[label][4]:
            fail(f"the {label} netlist carries the decode on more nets ({found[label][3]}, inverted {found[label][4]}); "
                 "each needs its own cut")

    places = read_components(options.def_path)
    edits, anchor = build_edits(final, places, decode_driver, cut_pins, set(options.avoid))
    decoded = edits[-1]["output"]
    if edits[-1]["cell"].split("_")[0] != "AO22x1":
        fail("the last edit is not the decode's AO22")

    # simulate both edited netlists against the patched RTL's netlist
    results = {}
    for label, path in (("placed", options.placed), ("final", options.final)):
        edited = Design(read_netlist(path), cells)
        apply_edits(edited, edits, cut_pins, decoded)
        edited = Design(edited.module, cells)
        results[label] = changed_endpoints(edited, new, options.seed)
        if results[label]:
            fail(f"the edited {label} netlist still differs from the patched RTL's at {len(results[label])} endpoints, "
                 f"first {results[label][:4]}")
    original = changed_endpoints(final, new, options.seed)
    if not original:
        fail("revision C's final netlist already agrees with the patched RTL's: the patterns miss the change")

    placed_instances = instance_map(placed)
    write_netlist(options.placed, options.placed_out, edits, cut_pins, decoded, placed_instances)

    # nets whose pins change: the new ones, those that gain a load, the tie
    # nets that lose loads, and the decode that gives its loads away
    final_instances = instance_map(final)
    gained = set()
    for edit in edits:
        for source in edit["inputs"].values():
            if source[0] == "pin":
                gained.add(resolve(final_instances, source))
    ties = sorted({edit["tie"] for edit in edits})
    new_nets = [edit["output"] for edit in edits]
    touched = sorted(set(new_nets) | gained | set(ties) | {decode_net})

    edit_list = {
        "change": "a fill of count 0 is malformed: the fill decode of stage 1 is qualified with a nonzero count",
        "decode": {"net": decode_net, "driver": f"{decode_driver[0]}/{decode_driver[1]}"},
        "cut_pins": [f"{name}/{pin}" for name, pin in cut_pins],
        "spares": [{key: edit[key] for key in ("spare", "cluster", "cell", "output", "tie")} |
                   {"inputs": {pin: (f"{source[1]}/{source[2]}" if source[0] == "pin" else source[1]) for pin, source in edit["inputs"].items()}}
                   for edit in edits],
        "new_nets": new_nets,
        "touched_nets": touched,
        "changed_endpoints": len(original),
    }
    with open(options.json, "w") as handle:
        json.dump(edit_list, handle, indent=2)
        handle.write("\n")

    with open(options.tcl, "w") as handle:
        handle.write("# generated by scripts/metal_eco.py from revision C's netlists; do not edit\n")
        for edit in edits:
            handle.write(f"eco_net {tcl_name(edit['output'])}\n")
        for edit in edits:
            for pin, source in sorted(edit["inputs"].items()):
                if source[0] == "pin":
                    handle.write(f"eco_join {tcl_name(edit['spare'])} {pin} {tcl_name(source[1])} {source[2]}\n")
                else:
                    handle.write(f"eco_connect {tcl_name(edit['spare'])} {pin} {tcl_name(source[1])}\n")
            handle.write(f"eco_connect {tcl_name(edit['spare'])} Y {tcl_name(edit['output'])}\n")
        for name, pin in cut_pins:
            handle.write(f"eco_connect {tcl_name(name)} {pin} {tcl_name(decoded)}\n")
        handle.write(f"eco_touched {len(touched)}\n")

    lines = [f"metal_eco: fill decode {decode_net} from {decode_driver[0]}/{decode_driver[1]}, "
             f"{len(cut_pins)} cut pins: " + " ".join(f"{name}/{pin}" for name, pin in cut_pins)]
    for edit in edits:
        inputs = " ".join(f"{pin}={(source[1] + '/' + source[2]) if source[0] == 'pin' else source[1]}" for pin, source in sorted(edit["inputs"].items()))
        lines.append(f"metal_eco: spare {edit['spare']} ({edit['cell']}, cluster c{edit['spare'][7:9]}, "
                     f"{math.dist(edit['place'], anchor) / 1000:.1f} um from the decode) -> {edit['output']}: {inputs}")
    lines.append(f"metal_eco: {len(edits)} spares, {len(new_nets)} new nets, {len(touched)} nets touched "
                 f"({len(gained)} gain a load, {len(ties)} tie nets, the decode net)")
    lines.append(f"metal_eco: revision C differs from the patched RTL at {len(original)} endpoints in simulation; "
                 "the edited placed and final netlists agree with it at every endpoint")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
