#!/usr/bin/env python3
import argparse
import collections
import random
import re
import sys

from netlist import NetlistError, read_liberty, read_netlist
from scan_chains import SHIFT_MODE, Design, compile_function, trace

# scan is held off, as the equivalence checks hold it; test_mode stays free,
# because it steers the reset in both designs
FUNCTIONAL = {"scan_en": 0}
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
PLAIN_FLOP = "DFFHQNx1_ASAP7_75t_L"
# patterns in blocks: in the first blocks every source takes 1 with the
# block's probability, in the rest each source draws its own probability, so
# that rare combinations such as one packet type in one state come up
PATTERN_BLOCKS = (0.5, 0.5, 0.05, 0.95, 0.2, 0.8, 0.02, 0.98) + (None,) * 24
SOURCE_PROBABILITIES = (0.02, 0.1, 0.3, 0.5, 0.7, 0.9, 0.98)
BLOCK_BITS = 512
WIDTH = BLOCK_BITS * len(PATTERN_BLOCKS)
MASK = (1 << WIDTH) - 1


def register_name(name):
    return re.sub(r"\$_[A-Z_]+_$", "", name)


class Simulation:
    # every net of a design as a bit vector over the same random patterns:
    # ports, register states and macro outputs are drawn by name, so that the
    # two designs see the same values wherever they share a name
    def __init__(self, design, seed):
        self.design = design
        self.seed = seed
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.compiled = {}
        self.sources = {}
        self.run()

    def draw(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        value = 0
        for index, probability in enumerate(PATTERN_BLOCKS):
            if probability is None:
                probability = generator.choice(SOURCE_PROBABILITIES)
            block = 0
            for bit in range(BLOCK_BITS):
                if generator.random() < probability:
                    block |= 1 << bit
            value |= block << (index * BLOCK_BITS)
        return value

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.draw(key)
        return self.sources[key]

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.design.cells[cell].functions[pin]
            names, _ = compile_function(text)
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = (names, compile(f"({expression}) & MASK", text, "eval"))
        return self.compiled[key]

    def run(self):
        design = self.design
        for port, direction in design.module.ports.items():
            if direction != "input":
                continue
            for bit in design.module.bits(port):
                if bit in FUNCTIONAL:
                    self.values[bit] = MASK if FUNCTIONAL[bit] else 0
                else:
                    self.values[bit] = self.source(("port", bit))

        pending = collections.defaultdict(int)
        waiting = collections.defaultdict(list)
        ready = []
        for instance in design.module.instances:
            cell = design.cells.get(instance.cell)
            if cell is None and instance.pins:
                for pin, bits in macro_outputs(instance):
                    for index, bit in enumerate(bits):
                        self.values[bit] = self.source(("output", instance.name, pin, index))
                continue
            if not instance.pins:
                continue
            outputs = [pin for pin, direction in cell.pins.items() if direction == "output" and instance.pins.get(pin)]
            if cell.kind == "flop":
                state = self.source(("register", register_name(instance.name)))
                for pin in outputs:
                    inverted = cell.functions.get(pin) == "IQN"
                    self.values[instance.pins[pin][0]] = MASK ^ state if inverted else state
            elif cell.kind != "combinational" or not all(pin in cell.functions for pin in outputs):
                for pin in outputs:
                    self.values[instance.pins[pin][0]] = self.source(("output", instance.name, pin))
            else:
                inputs = [instance.pins[pin][0] for pin, direction in cell.pins.items()
                          if direction == "input" and instance.pins.get(pin)]
                count = 0
                for net in set(inputs):
                    if net not in self.values:
                        waiting[net].append(instance)
                        count += 1
                pending[instance.name] = count
                if count == 0:
                    ready.append(instance)
        for left, right in design.module.assigns:
            waiting[right].append(("assign", left, right))
            pending[("assign", left)] = 1
        for net in list(self.values):
            self.release(net, waiting, pending, ready)

        while ready:
            instance = ready.pop()
            if isinstance(instance, tuple):
                _, left, right = instance
                self.values[left] = self.values[right]
                self.release(left, waiting, pending, ready)
                continue
            cell = design.cells[instance.cell]
            for pin, direction in cell.pins.items():
                if direction != "output" or not instance.pins.get(pin):
                    continue
                names, code = self.function(instance.cell, pin)
                scope = {name: self.values[instance.pins[name][0]] for name in names}
                scope["MASK"] = MASK
                net = instance.pins[pin][0]
                self.values[net] = eval(code, {"__builtins__": {}}, scope)
                self.release(net, waiting, pending, ready)
        self.unsettled = [name for name, count in pending.items() if count > 0]

    def release(self, net, waiting, pending, ready):
        for item in waiting.pop(net, []):
            key = ("assign", item[1]) if isinstance(item, tuple) else item.name
            pending[key] -= 1
            if pending[key] == 0:
                ready.append(item)


def macro_outputs(instance):
    # the memories' outputs end in _out; their models are not read
    return [(pin, bits) for pin, bits in instance.pins.items() if pin.endswith("_out")]


def macro_drivers(design):
    drivers = {}
    for instance in design.module.instances:
        if instance.cell in design.cells or not instance.pins:
            continue
        for pin, bits in macro_outputs(instance):
            for index, bit in enumerate(bits):
                drivers[bit] = (instance.name, pin, index)
    return drivers


def endpoints(design):
    # the pins whose function a register, a clock gate, a macro or a port sees
    found = {}
    for instance in design.module.instances:
        cell = design.cells.get(instance.cell)
        if cell is None:
            if instance.pins:
                for pin, bits in instance.pins.items():
                    if not pin.endswith("_out"):
                        for index, bit in enumerate(bits):
                            found[(f"{pin}[{index}]", instance.name)] = bit
            continue
        if cell.kind == "flop":
            found[("D", register_name(instance.name))] = instance.pins["D"][0]
        elif cell.kind == "clock_gate":
            found[("ENA", instance.name)] = instance.pins["ENA"][0]
        elif cell.kind == "combinational" and any(d == "output" and p not in cell.functions for p, d in cell.pins.items()):
            for pin, direction in cell.pins.items():
                if direction == "input" and instance.pins.get(pin):
                    found[(pin, instance.name)] = instance.pins[pin][0]
    for port, direction in design.module.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            for bit in design.module.bits(port):
                found[("port", bit)] = bit
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the routed netlist that the ECO edits")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="the edits as database commands")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--seed", default="1")
    options = parser.parse_args()

    try:
        cells = read_liberty(options.liberty)
        start = Design(read_netlist(options.start), cells)
        new = Design(read_netlist(options.new), cells)
    except (NetlistError, OSError) as error:
        sys.exit(f"eco_patch: {error}")
    for name, design in (("start", start), ("new", new)):
        unknown = {cell: count for cell, count in design.unmodelled.items() if not cell.startswith("fake")}
        if unknown:
            sys.exit(f"eco_patch: the {name} netlist holds cells without a model: {unknown}")

    old_sim = Simulation(start, options.seed)
    new_sim = Simulation(new, options.seed)
    for name, simulation in (("start", old_sim), ("new", new_sim)):
        if simulation.unsettled:
            sys.exit(f"eco_patch: {len(simulation.unsettled)} cells of the {name} netlist lie on a loop, first {simulation.unsettled[:4]}")

    old_ends = endpoints(start)
    new_ends = endpoints(new)
    changed = []
    added = []
    for key, net in sorted(new_ends.items()):
        if key not in old_ends:
            if key[0] != "D":
                sys.exit(f"eco_patch: {key} is new and is not a register; the ECO handles new registers only")
            added.append(key)
        elif new_sim.values[net] != old_sim.values[old_ends[key]]:
            changed.append(key)
    removed = sorted(key for key in old_ends if key not in new_ends)
    if removed:
        sys.exit(f"eco_patch: {len(removed)} endpoints of the start are gone from the new netlist, first {removed[:4]}")

    # nets of the start by their vector, the root of a buffer chain first
    buffer_like = set()
    for instance in start.module.instances:
        cell = cells.get(instance.cell)
        if cell and cell.kind == "combinational" and len(cell.functions) == 1:
            function = next(iter(cell.functions.values())).replace(" ", "")
            if re.fullmatch(r"\(?[A-Z]\)?", function):
                buffer_like.add(instance.name)
    clock_nets = set()
    for instance in start.module.instances:
        cell = cells.get(instance.cell)
        if cell and cell.kind in ("flop", "clock_gate"):
            clock_nets.add(instance.pins["CLK"][0])
    by_vector = {}
    for net, value in old_sim.values.items():
        if value in (0, MASK) or net in clock_nets or net.startswith("1'b"):
            continue
        # logic first, then buffers, and a port's own net last, so that no
        # copied cell meets a port without the port's buffer between
        driver = start.drivers.get(net)
        if driver and driver[0] == "port":
            rank = 2
        else:
            rank = 1 if driver and not isinstance(driver[0], str) and driver[0].name in buffer_like else 0
        best = by_vector.get(value)
        if best is None or (rank, net) < best:
            by_vector[value] = (rank, net)

    # register outputs of the start by name
    old_registers = {}
    for instance in start.module.instances:
        cell = cells.get(instance.cell)
        if cell and cell.kind == "flop":
            old_registers[register_name(instance.name)] = instance
    new_registers = {}
    for instance in new.module.instances:
        cell = cells.get(instance.cell)
        if cell and cell.kind == "flop":
            new_registers[register_name(instance.name)] = instance
            if not instance.cell.startswith("DFFHQNx1_"):
                sys.exit(f"eco_patch: register {instance.name} is a {instance.cell}, expected {PLAIN_FLOP}")

    old_macro_pins = {key: net for net, key in macro_drivers(start).items()}
    new_macro_nets = macro_drivers(new)
    new_nets = {}
    copies = []
    cuts = {}
    constants = {"1'b0": "1'b0", "1'b1": "1'b1"}
    counter = [0]

    def new_net():
        counter[0] += 1
        name = f"{options.prefix}net{counter[0]}"
        return name

    def map_net(net, depth=0):
        # the net of the edited start that carries what net carries in the new design
        if net in constants:
            return constants[net]
        if net in new_nets:
            return new_nets[net]
        driver = new.drivers.get(net)
        if driver is None and net in new_macro_nets:
            new_nets[net] = old_macro_pins[new_macro_nets[net]]
            return new_nets[net]
        if driver is None:
            sys.exit(f"eco_patch: net {net} of the new netlist has no driver")
        if driver[0] == "port":
            # the port's buffer in the start, where it has one
            value = new_sim.values[net]
            new_nets[net] = by_vector[value][1] if value in by_vector else net
            return new_nets[net]
        if driver[0] == "assign":
            new_nets[net] = map_net(driver[1], depth + 1)
            return new_nets[net]
        instance, pin = driver
        cell = cells[instance.cell]
        if cell.kind == "flop":
            name = register_name(instance.name)
            if name in old_registers:
                old = old_registers[name]
                old_pin = "QN" if cell.functions[pin] == "IQN" else "Q"
                if old.pins.get(old_pin) is None:
                    sys.exit(f"eco_patch: register {name} has no {old_pin} in the start")
                new_nets[net] = old.pins[old_pin][0]
            else:
                new_nets[net] = new_net()
            return new_nets[net]
        if cell.kind != "combinational":
            # macros and clock gates keep their names
            old = next((i for i in start.module.instances if i.name == instance.name), None)
            if old is None:
                sys.exit(f"eco_patch: {instance.name} is not in the start")
            new_nets[net] = old.pins[pin][0]
            return new_nets[net]
        value = new_sim.values[net]
        # a net that is constant in every pattern is copied, never cut
        if value not in (0, MASK) and value in by_vector:
            new_nets[net] = by_vector[value][1]
            cuts[net] = by_vector[value][1]
            return new_nets[net]
        # copy the driving cell with every output in use, then its inputs
        copy = {"name": f"{options.prefix}{len(copies) + 1}", "cell": instance.cell, "pins": {}, "source": instance.name}
        copies.append(copy)
        for other_pin, direction in cell.pins.items():
            bits = instance.pins.get(other_pin)
            if bits and direction == "output":
                new_nets[bits[0]] = new_net()
                copy["pins"][other_pin] = new_nets[bits[0]]
        for other_pin, direction in cell.pins.items():
            bits = instance.pins.get(other_pin)
            if bits and direction == "input":
                copy["pins"][other_pin] = map_net(bits[0], depth + 1)
        return new_nets[net]

    sys.setrecursionlimit(100000)
    # each changed endpoint takes the copy of its new cone
    rewires = []
    for kind, name in changed:
        key = (kind, name)
        if kind == "D":
            load = next(i for i in start.scan_flops if register_name(i.name) == name).name
            rewires.append((load, "D", map_net(new_ends[key])))
        elif kind == "ENA":
            rewires.append((name, "ENA", map_net(new_ends[key])))
        elif kind == "port":
            rewires.append(("port", name, map_net(new_ends[key])))
        else:
            sys.exit(f"eco_patch: macro input {name}/{kind} changes, which the ECO does not handle")
    flops = []
    for kind, name in added:
        instance = new_registers[name]
        data = map_net(instance.pins["D"][0])
        clock = instance.pins["CLK"][0]
        output = map_net(instance.pins["QN"][0])
        flops.append({"name": instance.name, "register": name, "data": data, "output": output, "clock_source": clock_root(new, clock)})

    # scan and clock: each new flop beside a flop on a leaf of its own gate
    chains, failures = trace(start, 8)
    if failures:
        sys.exit(f"eco_patch: the start's chains do not trace: {failures[:2]}")
    chain_of = {}
    successor = {}
    for index, chain_flops, _, _ in chains:
        for position, flop in enumerate(chain_flops):
            chain_of[flop.name] = index
            successor[flop.name] = chain_flops[position + 1].name if position + 1 < len(chain_flops) else None
    lengths = {index: len(chain_flops) for index, chain_flops, _, _ in chains}
    leaves = collections.defaultdict(list)
    for instance in start.scan_flops:
        root = clock_root(start, instance.pins["CLK"][0])
        leaves[root].append(instance)
    # the chains end within one flop of each other: targets by count, then a
    # flow from each clock root's new flops to the chains that hold a flop of
    # that root, so that every new flop sits beside a flop of its own leaf
    # each root's new flops are dealt out over its leaves, those with the
    # fewest sinks first, so that no leaf buffer takes more than its share;
    # a flop of the ungated clock takes the leaves of its own unit
    by_root = collections.defaultdict(list)
    for flop in flops:
        by_root[flop["clock_source"]].append(flop)
    groups = collections.defaultdict(list)
    candidates = {}
    for root, members in sorted(by_root.items()):
        module = members[0]["register"].split(".")[0] + "."
        partners = [f for f in leaves.get(root, []) if successor.get(f.name)]
        local = [f for f in partners if f.name.startswith(module)] or partners
        if not local:
            sys.exit(f"eco_patch: no flop of the start on a leaf of {root}")
        on_leaf = collections.defaultdict(list)
        for partner in local:
            on_leaf[partner.pins["CLK"][0]].append(partner)
        sinks = collections.Counter(f.pins["CLK"][0] for f in leaves.get(root, []))
        order = sorted(on_leaf, key=lambda leaf: (sinks[leaf], leaf))
        for position, flop in enumerate(sorted(members, key=lambda flop: flop["name"])):
            leaf = order[position % len(order)]
            groups[leaf].append(flop)
            candidates[leaf] = on_leaf[leaf]
    total = sum(lengths.values()) + len(flops)
    floor, extra = divmod(total, len(lengths))
    by_length = sorted(lengths, key=lambda index: (lengths[index], index))
    targets = {index: floor + (1 if position < extra else 0) - lengths[index] for position, index in enumerate(by_length)}
    if any(target < 0 for target in targets.values()):
        sys.exit(f"eco_patch: the start's chains differ too much to even out: {lengths}")
    allowed = {root: {chain_of[f.name] for f in candidates[root]} for root in groups}
    assignment, leftover = balance({root: len(members) for root, members in groups.items()}, allowed, targets)
    added_to = collections.Counter()
    for counts in assignment.values():
        added_to.update(counts)
    for root in sorted(leftover):
        for _ in range(leftover[root]):
            chain = min(allowed[root], key=lambda index: (lengths[index] + added_to[index], index))
            assignment[root][chain] = assignment[root].get(chain, 0) + 1
            added_to[chain] += 1
    links = {}
    for root, members in sorted(groups.items()):
        members.sort(key=lambda flop: flop["name"])
        for flop in members:
            chain = next(index for index, count in assignment[root].items() if count > 0)
            assignment[root][chain] -= 1
            stem = register_name(flop["name"]).rsplit("[", 1)[0]
            partner = min((f for f in candidates[root] if chain_of[f.name] == chain),
                          key=lambda f: (0 if register_name(f.name).rsplit("[", 1)[0] == stem else 1, f.name))
            lengths[chain] += 1
            flop["partner"] = partner.name
            flop["chain"] = chain
            flop["clock"] = partner.pins["CLK"][0]
            flop["scan_enable"] = partner.pins["SE"][0]
            if partner.name not in links:
                following = next(i for i in start.scan_flops if i.name == successor[partner.name])
                links[partner.name] = {"next": following.name, "net": following.pins["SI"][0]}
            link = links[partner.name]
            flop["scan_in"] = link["net"]
            link["net"] = flop["output"]
    # where the new flops alone leave the chains apart, released flops move to a
    # shorter chain, each beside a flop of its own leaf
    moves = []
    busy = set(links) | {link["next"] for link in links.values()}
    order = {index: [flop.name for flop in chain_flops] for index, chain_flops, _, _ in chains}
    position = {name: (index, place) for index, names in order.items() for place, name in enumerate(names)}
    by_name = {instance.name: instance for instance in start.scan_flops}
    root_of = {instance.name: clock_root(start, instance.pins["CLK"][0]) for instance in start.scan_flops}
    def move_candidate(long, short):
        for place, name in enumerate(order[long][1:-1], start=1):
            before, after = order[long][place - 1], order[long][place + 1]
            if {name, before, after} & busy:
                continue
            leaf = by_name[name].pins["CLK"][0]
            partners = [f for f in leaves[root_of[name]] if f.pins["CLK"][0] == leaf and chain_of[f.name] == short and successor.get(f.name)
                        and f.name not in busy and successor[f.name] not in busy]
            if partners:
                return (long, name, before, after, min(partners, key=lambda f: f.name))
        return None

    while max(lengths.values()) - min(lengths.values()) > 1:
        found = None
        pairs = [(long, short) for long in sorted(lengths, key=lambda index: (-lengths[index], index))
                 for short in sorted(lengths, key=lambda index: (lengths[index], index))
                 if lengths[long] - lengths[short] >= 2]
        for long, short in pairs:
            found = move_candidate(long, short)
            if found:
                break
        if not found:
            break
        long, name, before, after, partner = found
        following = by_name[successor[partner.name]]
        moves.append({"flop": name, "from": long, "to": short, "partner": partner.name,
                      "scan_in": following.pins["SI"][0], "next": following.name,
                      "output": by_name[name].pins["QN"][0], "old_scan_in": by_name[name].pins["SI"][0], "old_next": after})
        busy.update({name, before, after, partner.name, following.name})
        lengths[long] -= 1
        lengths[short] += 1
    spread = max(lengths.values()) - min(lengths.values())

    write_tcl(options.tcl, copies, rewires, flops, start, links, moves)
    with open(options.report, "w") as handle:
        handle.write(f"eco_patch endpoints_changed {len(changed)}\n")
        for kind, name in changed:
            handle.write(f"changed {kind} {name}\n")
        handle.write(f"eco_patch registers_added {len(added)}\n")
        for flop in sorted(flops, key=lambda f: f["name"]):
            handle.write(f"added {flop['register']} clock {flop['clock']} chain {flop['chain']} after {flop['partner']}\n")
        handle.write(f"eco_patch cells_copied {len(copies)}\n")
        for copy in copies:
            handle.write(f"copied {copy['name']} {copy['cell']} from {copy['source']}\n")
        handle.write(f"eco_patch cuts {len(cuts)}\n")
        for net, old in sorted(cuts.items()):
            handle.write(f"cut {net} at {old}\n")
        handle.write(f"eco_patch rewires {len(rewires)}\n")
        for load, pin, target in rewires:
            handle.write(f"rewire {load} {pin} to {target}\n")
        handle.write(f"eco_patch moved {len(moves)}\n")
        for move in moves:
            handle.write(f"moved {move['flop']} chain {move['from']} to {move['to']} after {move['partner']}\n")
        handle.write(f"eco_patch chains {' '.join(str(lengths[i]) for i in sorted(lengths))} spread {spread}\n")
    print(f"eco_patch: {len(changed)} endpoints changed, {len(added)} registers added, {len(copies)} cells copied, "
          f"{len(cuts)} cuts, {len(rewires)} rewires, {len(moves)} flops moved between chains, chain spread {spread}")
    if spread > 1:
        sys.exit("eco_patch: the chains would differ by more than one flop")


def balance(supply, allowed, demand):
    # a small max-flow from clock roots to chains; None when it cannot place every flop
    flow = {root: collections.Counter() for root in supply}
    left = dict(supply)
    room = dict(demand)

    def augment(root, seen):
        for chain in sorted(allowed[root]):
            if chain in seen:
                continue
            seen.add(chain)
            if room[chain] > 0:
                room[chain] -= 1
                flow[root][chain] += 1
                return True
            for other in flow:
                if flow[other][chain] > 0 and other != root:
                    if augment_from(other, chain, seen):
                        flow[root][chain] += 1
                        return True
        return False

    def augment_from(other, chain, seen):
        # move one of other's flops off chain onto another chain of its own
        flow[other][chain] -= 1
        if augment(other, seen):
            return True
        flow[other][chain] += 1
        return False

    for root in sorted(supply):
        while left[root] > 0:
            if not augment(root, set()):
                break
            left[root] -= 1
    return {root: dict(counts) for root, counts in flow.items()}, {root: count for root, count in left.items() if count}


def clock_root(design, net):
    # the clock gate or port at the root of a clock net, through buffers and inverters
    seen = 0
    while True:
        driver = design.drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco_patch: clock net {net} has no driver")
        if driver[0] == "port":
            return driver[1]
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, _ = driver
        cell = design.cells[instance.cell]
        if cell.kind == "clock_gate":
            return instance.name
        inputs = [bits[0] for pin, bits in instance.pins.items() if cell.pins.get(pin) == "input" and bits]
        if len(inputs) != 1:
            raise SystemExit(f"eco_patch: clock net {net} is driven by {instance.name}, not a buffer")
        net = inputs[0]
        seen += 1
        if seen > 100:
            raise SystemExit(f"eco_patch: clock net {net} does not reach a root")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_name(name):
    if "{" in name or "}" in name:
        raise SystemExit(f"eco_patch: name {name} holds a brace")
    return "{" + name + "}"


def write_tcl(path, copies, rewires, flops, start, links, moves):
    created = set()
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]

    def net(name):
        if name.startswith("1'b"):
            raise SystemExit(f"eco_patch: constant {name} on a copied pin; tie cells are not handled")
        if name not in created and name.startswith("eco1_"):
            created.add(name)
            lines.append(f"eco_net {tcl_name(name)}")
        return tcl_name(name)

    lines.append("# copied cells")
    for copy in copies:
        lines.append(f"eco_cell {tcl_name(copy['name'])} {copy['cell']}")
        for pin, name in copy["pins"].items():
            lines.append(f"eco_connect {tcl_name(copy['name'])} {pin} {net(name)}")
    lines.append("")
    lines.append("# new registers, with scan, on a leaf of their own gate")
    for flop in flops:
        # the database keeps the brackets of a hierarchical name escaped
        lines.append(f"eco_cell {tcl_name(escaped(flop['name']))} {SCAN_FLOP}")
        for pin, name in (("D", flop["data"]), ("QN", flop["output"]), ("CLK", flop["clock"]), ("SE", flop["scan_enable"]),
                          ("SI", flop["scan_in"])):
            lines.append(f"eco_connect {tcl_name(flop['name'])} {pin} {net(name)}")
        lines.append(f"eco_beside {tcl_name(flop['name'])} {tcl_name(flop['partner'])}")
    for partner, link in sorted(links.items()):
        lines.append(f"eco_connect {tcl_name(link['next'])} SI {net(link['net'])}")
    lines.append("")
    lines.append("# released flops that move to a shorter chain, beside a flop of their own leaf")
    for move in moves:
        lines.append(f"eco_connect {tcl_name(move['old_next'])} SI {net(move['old_scan_in'])}")
        lines.append(f"eco_connect {tcl_name(move['flop'])} SI {net(move['scan_in'])}")
        lines.append(f"eco_connect {tcl_name(move['next'])} SI {net(move['output'])}")
    lines.append("")
    lines.append("# changed functions: nets that take a new driver, and pins rewired")
    for load, pin, target in rewires:
        if load == "port":
            lines.append(f"eco_port {tcl_name(pin)} {net(target)}")
        elif load == "replace":
            lines.append(f"eco_replace {tcl_name(pin)} {net(target)}")
        else:
            lines.append(f"eco_connect {tcl_name(load)} {pin} {net(target)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
