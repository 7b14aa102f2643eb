import collections
import os
import re

KIT_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram_256x64.lef", "fakeregfile_128x64.lef")
PLACED = ("PLACED", "FIXED", "FIRM", "LOCKED", "COVER")
ROTATED = ("E", "W", "FE", "FW")

# statement options that carry nothing the checks read, with their argument counts
COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1}
NET_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1, "FREQUENCY": 1,
               "SHIELDNET": 1, "FIXEDBUMP": 0, "XTALK": 1}
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class DefError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = None
        self.x = 0
        self.y = 0
        self.orient = "N"
        self.pins = {}


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.ports = []
        self.use = "SIGNAL"
        self.rule = None
        self.wires = collections.Counter()


class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.nets = {}
        self.port_nets = {}
        self.rules = []
        self.rows = []

    def um(self, value):
        return value / self.units

    def row_height(self):
        # the rows' pitch, since a row does not state its height
        ys = sorted({y for _, y, _, _ in self.rows})
        height = min((upper - lower for lower, upper in zip(ys, ys[1:])), default=0)
        if height <= 0:
            raise DefError(f"{self.path}: cannot tell the row height from {len(ys)} row positions")
        return self.um(height)

    def core(self):
        if not self.rows:
            raise DefError(f"{self.path} has no ROW")
        x_min = min(x for x, _, _, _ in self.rows)
        x_max = max(x + count * step for x, _, count, step in self.rows)
        y_min = min(y for _, y, _, _ in self.rows)
        y_max = max(y for _, y, _, _ in self.rows)
        return self.um(x_min), self.um(y_min), self.um(x_max), self.um(y_max) + self.row_height()

    def placed(self):
        return [component for component in self.components.values() if component.status in PLACED]

    def box(self, component, macros):
        macro = macros.get(component.master)
        if macro is None:
            raise DefError(f"{self.path}: no LEF macro {component.master} for {component.name}")
        width, height = macro.width, macro.height
        if component.orient in ROTATED:
            width, height = height, width
        x, y = self.um(component.x), self.um(component.y)
        return x, y, x + width, y + height

    def centre(self, component, macros):
        x_min, y_min, x_max, y_max = self.box(component, macros)
        return (x_min + x_max) / 2, (y_min + y_max) / 2

    def net_of(self, instance, pin):
        return self.components[instance].pins.get(pin)

    def direction(self, instance, pin, macros):
        master = self.components[instance].master
        if master not in macros:
            raise DefError(f"{self.path}: no LEF macro {master} for {instance}")
        if pin not in macros[master].pins:
            raise DefError(f"{self.path}: {master} has no signal pin {pin} ({instance})")
        return macros[master].pins[pin]

    def drivers(self, net, macros):
        return [(instance, pin) for instance, pin in self.nets[net].pins
                if self.direction(instance, pin, macros) == "OUTPUT"]

    def loads(self, net, macros):
        return [(instance, pin) for instance, pin in self.nets[net].pins
                if self.direction(instance, pin, macros) != "OUTPUT"]

    def walk(self, start, macros, stages):
        # nets reached from start through the cells that stages names, each a
        # (master pattern, input pin, output pin, inverts), with the parity of
        # the inversions on the way
        reached = {start: 0}
        pending = [start]
        while pending:
            net = pending.pop(0)
            for instance, pin in self.loads(net, macros):
                master = self.components[instance].master
                for pattern, input_pin, output_pin, inverts in stages:
                    if pin == input_pin and re.match(pattern, master):
                        following = self.net_of(instance, output_pin)
                        if following is not None and following not in reached:
                            reached[following] = reached[net] ^ inverts
                            pending.append(following)
        return reached


def kit_lefs(platform):
    return [os.path.join(platform, "lef", name) for name in KIT_LEFS]


def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}")
        macro = None
        pin = None
        for line in lines:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro.pins[pin] = None
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                macro.pins[pin] = words[1]
            elif pin and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
                del macro.pins[pin]
                pin = None
            elif pin is None and words[0] == "CLASS":
                macro.kind = " ".join(words[1:])
            elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                macro.width, macro.height = float(words[1]), float(words[3])
    if not macros:
        raise DefError(f"no MACRO in {' '.join(paths)}")
    return macros


def section(text, name, path, required=True):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    if not start:
        if required:
            raise DefError(f"{path} has no {name} section")
        return []
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise DefError(f"{path}: {name} section has no END")
    pieces = text[start.end():end].split(";")
    if pieces[-1].strip():
        raise DefError(f"{path}: {name} ends inside a statement: {pieces[-1].split()[:6]}")
    if len(pieces) - 1 != int(start.group(1)):
        raise DefError(f"{path}: {name} announces {start.group(1)} entries and holds {len(pieces) - 1}")
    return pieces[:-1]


def statement_error(path, kind, tokens, detail):
    return DefError(f"{path}: {kind} {tokens[1] if len(tokens) > 1 else '?'}: {detail}: {' '.join(tokens[:12])}")


def read_component(tokens, path):
    if len(tokens) < 3 or tokens[0] != "-":
        raise statement_error(path, "component", tokens, "not a component")
    component = Component(tokens[1], tokens[2])
    index = 3
    while index < len(tokens):
        if tokens[index] != "+":
            raise statement_error(path, "component", tokens, f"unexpected '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword in PLACED:
            if tokens[index] != "(" or tokens[index + 3] != ")":
                raise statement_error(path, "component", tokens, "bad location")
            component.status = keyword
            component.x, component.y = int(tokens[index + 1]), int(tokens[index + 2])
            component.orient = tokens[index + 4]
            index += 5
        elif keyword == "UNPLACED":
            component.status = None
        elif keyword in COMPONENT_OPTIONS:
            index += COMPONENT_OPTIONS[keyword]
        elif keyword in ("HALO", "ROUTEHALO", "PROPERTY", "GENERATE"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise statement_error(path, "component", tokens, f"unknown option '{keyword}'")
    return component


def wire_lengths(tokens, index, wires, path, name):
    # lengths by layer of one wiring option; returns the index of the next option
    layer = None
    previous = None
    after_via = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            return index
        if token == "NEW" or layer is None:
            if token == "NEW":
                index += 1
            layer = tokens[index]
            previous = None
            after_via = False
            index += 1
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if tokens[index] == "TAPER" else 2
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise DefError(f"{path}: net {name}: bad routing point ( {' '.join(values)} )")
            if after_via:
                raise DefError(f"{path}: net {name}: a wire continues after a via on {layer}, not supported")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                wires[layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = end + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            # a virtual connection carries no metal
            end = tokens.index(")", index)
            values = tokens[index + 2:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y)
            index = end + 1
        elif token == "MASK":
            index += 2
        elif previous is not None and re.match(r"^[A-Za-z_]", token):
            after_via = True
            index += 1
        else:
            raise DefError(f"{path}: net {name}: cannot read routing at '{token}' on {layer}")
    return index


def read_net(tokens, path, wires):
    if len(tokens) < 2 or tokens[0] != "-":
        raise statement_error(path, "net", tokens, "not a net")
    net = Net(tokens[1])
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        if len(values) < 2:
            raise statement_error(path, "net", tokens, "bad connection")
        if values[0] == "PIN":
            net.ports.append(values[1])
        else:
            net.pins.append((values[0], values[1]))
        index = end + 1
    while index < len(tokens):
        if tokens[index] != "+":
            raise statement_error(path, "net", tokens, f"unexpected '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword == "USE":
            net.use = tokens[index]
            index += 1
        elif keyword == "NONDEFAULTRULE":
            net.rule = tokens[index]
            index += 1
        elif keyword in WIRING:
            if wires:
                index = wire_lengths(tokens, index, net.wires, path, net.name)
            else:
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
        elif keyword in NET_OPTIONS:
            index += NET_OPTIONS[keyword]
        elif keyword in ("PROPERTY", "VPIN", "SUBNET"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise statement_error(path, "net", tokens, f"unknown option '{keyword}'")
    return net


def parse(reader, statement, path, *arguments):
    tokens = statement.split()
    try:
        return reader(tokens, path, *arguments)
    except (IndexError, ValueError):
        raise DefError(f"{path}: cannot read the statement {' '.join(tokens[:12])}")


def read_def(path, nets=True, wires=False):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    if not re.search(r"^END DESIGN\s*$", text[-200:], re.M):
        raise DefError(f"{path} does not end in END DESIGN")
    design = Design(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError(f"{path} has no UNITS DISTANCE MICRONS")
    design.units = int(units.group(1))
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;",
                             text, re.M):
        design.rows.append(tuple(int(value) for value in match.groups()))
    if len(design.rows) != len(re.findall(r"^ROW\s", text, re.M)):
        raise DefError(f"{path}: a ROW is not one horizontal row of sites")

    for statement in section(text, "COMPONENTS", path):
        component = parse(read_component, statement, path)
        if component.name in design.components:
            raise DefError(f"{path}: component {component.name} is defined twice")
        design.components[component.name] = component

    if nets:
        rules = section(text, "NONDEFAULTRULES", path, required=False)
        design.rules = [statement.split()[1] for statement in rules if statement.split()[:1] == ["-"]]
        for statement in section(text, "NETS", path):
            net = parse(read_net, statement, path, wires)
            design.nets[net.name] = net
            for port in net.ports:
                design.port_nets[port] = net.name
            for instance, pin in net.pins:
                component = design.components.get(instance)
                if component is None:
                    raise DefError(f"{path}: net {net.name} reaches {instance}, which is not a component")
                component.pins[pin] = net.name
    return design
