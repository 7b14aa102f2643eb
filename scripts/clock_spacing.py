#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import time

from def_reader import DefError, kit_lefs, read_component, section

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
BUCKET = 1000
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_SKIPS = {"SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1, "FREQUENCY": 1,
             "XTALK": 1, "FIXEDBUMP": 0, "SHIELDNET": 1, "USE": 1}
SPECIAL_SKIPS = {"SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1, "FIXEDBUMP": 0,
                 "VOLTAGE": 1, "USE": 1}


class Layer:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.kind = None
        self.direction = None
        self.width = None
        self.spacing = []
        self.table = []


class Shape:
    __slots__ = ("x1", "y1", "x2", "y2", "net", "kind", "taper")

    def __init__(self, x1, y1, x2, y2, net, kind, taper):
        self.x1, self.y1, self.x2, self.y2 = x1, y1, x2, y2
        self.net = net
        self.kind = kind
        self.taper = taper


BLOCKS = ("LAYER", "VIA", "VIARULE", "MACRO", "PIN", "PORT", "OBS", "END", "PROPERTYDEFINITIONS", "UNITS", "SITE")


def statements(path):
    # LEF text as statements: the words up to a ';', or a block's opening or closing line
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    text = re.sub(r'"[^"]*"', '""', text)
    pending = []
    for line in text.splitlines():
        words = line.replace(";", " ; ").split()
        if not pending and words and words[0] in BLOCKS and ";" not in words:
            yield words
            continue
        for word in words:
            if word == ";":
                yield pending
                pending = []
            else:
                pending.append(word)
    if pending:
        raise DefError(f"{path} ends inside a statement: {' '.join(pending[:8])}")


def microns(value, units):
    return round(float(value) * units)


def polygon_rects(points, where):
    # a Manhattan polygon cut into horizontal slabs
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa != xb and ya != yb:
            raise DefError(f"{where}: a polygon edge is not horizontal or vertical")
        if xa == xb and ya != yb:
            edges.append((xa, min(ya, yb), max(ya, yb)))
    ys = sorted({y for _, y in points})
    rects = []
    for low, high in zip(ys, ys[1:]):
        crossing = sorted(x for x, bottom, top in edges if bottom <= low and top >= high)
        if len(crossing) % 2:
            raise DefError(f"{where}: a polygon does not close")
        for left, right in zip(crossing[0::2], crossing[1::2]):
            rects.append((left, low, right, high))
    return rects


def orient_rect(rect, orient):
    # turn a rectangle about the origin
    x1, y1, x2, y2 = rect
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            corners.append((x, y))
        elif orient == "S":
            corners.append((-x, -y))
        elif orient == "W":
            corners.append((-y, x))
        elif orient == "E":
            corners.append((y, -x))
        elif orient == "FN":
            corners.append((-x, y))
        elif orient == "FS":
            corners.append((x, -y))
        elif orient == "FW":
            corners.append((-y, -x))
        elif orient == "FE":
            corners.append((y, x))
        else:
            raise DefError(f"unknown orientation {orient}")
    (ax, ay), (bx, by) = corners
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# technology LEF

def read_tech(path, units):
    layers = {}
    vias = {}
    block = None
    name = None
    via_layer = None
    for words in statements(path):
        if not words:
            continue
        if words[0] == "END":
            if len(words) > 1 and words[1] == name:
                block = None
                name = None
            continue
        if words[0] == "LAYER" and block is None and len(words) == 2:
            block = "layer"
            name = words[1]
            layers[name] = Layer(name, len(layers))
        elif words[0] == "VIA" and block is None and len(words) >= 2:
            block = "via"
            name = words[1]
            vias[name] = {}
            via_layer = None
        elif words[0] in ("VIARULE", "SITE", "MACRO") and block is None and len(words) >= 2:
            block = "other"
            name = words[1]
        elif block == "layer":
            layer = layers[name]
            if words[0] == "TYPE":
                layer.kind = words[1]
            elif words[0] == "DIRECTION":
                layer.direction = words[1]
            elif words[0] == "WIDTH" and len(words) == 2:
                layer.width = microns(words[1], units)
            elif words[0] == "SPACING" and len(words) == 2:
                layer.spacing.append(microns(words[1], units))
            elif words[0] == "SPACINGTABLE":
                layer.table = spacing_table(words[1:], units, path, name)
        elif block == "via":
            if words[0] == "LAYER":
                via_layer = words[1]
                vias[name].setdefault(via_layer, [])
            elif words[0] == "RECT":
                values = [word for word in words[1:] if word != "MASK"]
                values = values[-4:]
                rect = tuple(microns(value, units) for value in values)
                vias[name][via_layer].append((min(rect[0], rect[2]), min(rect[1], rect[3]),
                                              max(rect[0], rect[2]), max(rect[1], rect[3])))
            elif words[0] == "POLYGON":
                values = [microns(value, units) for value in words[1:] if value != "MASK"]
                points = list(zip(values[0::2], values[1::2]))
                vias[name][via_layer].extend(polygon_rects(points, f"{path} VIA {name}"))
            elif words[0] in ("VIARULE", "CUTSIZE", "ROWCOL"):
                raise DefError(f"{path}: VIA {name} is a generated via, not supported")
    routing = [layer for layer in layers.values() if layer.kind == "ROUTING"]
    if not routing:
        raise DefError(f"{path} has no routing layer")
    for layer in routing:
        if layer.width is None or layer.direction is None:
            raise DefError(f"{path}: layer {layer.name} has no WIDTH or DIRECTION")
        if not layer.spacing and not layer.table:
            raise DefError(f"{path}: layer {layer.name} has neither SPACING nor SPACINGTABLE")
    return layers, vias


def spacing_table(words, units, path, name):
    # PARALLELRUNLENGTH lengths, then WIDTH w spacings per row; rows as (width, first spacing)
    if not words or words[0] != "PARALLELRUNLENGTH":
        raise DefError(f"{path}: layer {name}: SPACINGTABLE {' '.join(words[:3])} is not supported")
    index = 1
    lengths = 0
    while index < len(words) and words[index] != "WIDTH":
        lengths += 1
        index += 1
    rows = []
    while index < len(words):
        if words[index] != "WIDTH" or index + 1 + lengths >= len(words) + 1:
            raise DefError(f"{path}: layer {name}: cannot read the SPACINGTABLE")
        row = words[index + 1:index + 2 + lengths]
        if len(row) != lengths + 1:
            raise DefError(f"{path}: layer {name}: short SPACINGTABLE row")
        rows.append((microns(row[0], units), microns(row[1], units)))
        index += 2 + lengths
    return rows


def lef_spacing(layer, width):
    # the spacing a wire of this width needs at no parallel run
    values = list(layer.spacing)
    if layer.table:
        values.append([spacing for row_width, spacing in layer.table if row_width < width or row_width == 0][-1])
    return max(values)


# cell LEFs

def read_cells(paths, units):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        port_layer = None
        in_obs = False
        for words in statements(path):
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "origin": (0, 0), "pins": {}}
                macros[words[1]] = macro
                continue
            if macro is None:
                continue
            if words[0] == "END":
                if len(words) > 1 and words[1] == macro["name"]:
                    macro = None
                elif len(words) > 1 and pin is not None and words[1] == pin["name"]:
                    pin = None
                elif len(words) == 1:
                    in_obs = False
                    port_layer = None
                continue
            if words[0] == "OBS":
                in_obs = True
            elif in_obs:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (microns(words[1], units), microns(words[3], units))
            elif words[0] == "ORIGIN" and pin is None:
                macro["origin"] = (microns(words[1], units), microns(words[2], units))
            elif words[0] == "PIN":
                pin = {"name": words[1], "shapes": []}
                macro["pins"][words[1]] = pin
            elif pin is not None:
                if words[0] == "LAYER":
                    port_layer = words[1]
                elif words[0] == "RECT":
                    values = [microns(value, units) for value in words[1:] if value != "MASK"][-4:]
                    pin["shapes"].append((port_layer, (min(values[0], values[2]), min(values[1], values[3]),
                                                       max(values[0], values[2]), max(values[1], values[3]))))
                elif words[0] == "POLYGON":
                    values = [microns(value, units) for value in words[1:] if value != "MASK"]
                    points = list(zip(values[0::2], values[1::2]))
                    for rect in polygon_rects(points, f"{path} {macro['name']} {pin['name']}"):
                        pin["shapes"].append((port_layer, rect))
                elif words[0] in ("VIA", "ITERATE"):
                    raise DefError(f"{path}: {macro['name']} pin {pin['name']}: {words[0]} in a port is not supported")
    if not macros:
        raise DefError(f"no MACRO in {' '.join(paths)}")
    return macros


# DEF vias and rule

def read_def_vias(text, path, layers):
    vias = {}
    for statement in section(text, "VIAS", path, required=False):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise DefError(f"{path}: VIAS: cannot read {' '.join(tokens[:8])}")
        name = tokens[1]
        shapes = {}
        options = {}
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise DefError(f"{path}: via {name}: unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "RECT":
                layer = tokens[index]
                index += 1
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                if tokens[index] != "(" or tokens[index + 3:index + 5] != [")", "("] or tokens[index + 7] != ")":
                    raise DefError(f"{path}: via {name}: cannot read a RECT")
                rect = [int(token) for token in tokens[index + 1:index + 3] + tokens[index + 5:index + 7]]
                shapes.setdefault(layer, []).append((min(rect[0], rect[2]), min(rect[1], rect[3]),
                                                     max(rect[0], rect[2]), max(rect[1], rect[3])))
                index += 8
            elif keyword == "POLYGON":
                layer = tokens[index]
                index += 1
                values = []
                while index < len(tokens) and tokens[index] != "+":
                    if tokens[index] not in ("(", ")"):
                        values.append(int(tokens[index]))
                    index += 1
                points = list(zip(values[0::2], values[1::2]))
                shapes.setdefault(layer, []).extend(polygon_rects(points, f"{path} via {name}"))
            elif keyword == "VIARULE":
                options["rule"] = tokens[index]
                index += 1
            elif keyword == "LAYERS":
                options["layers"] = tokens[index:index + 3]
                index += 3
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                options[keyword] = [int(token) for token in tokens[index:index + 2]]
                index += 2
            elif keyword in ("ENCLOSURE", "OFFSET"):
                options[keyword] = [int(token) for token in tokens[index:index + 4]]
                index += 4
            elif keyword == "PATTERN":
                index += 1
            else:
                raise DefError(f"{path}: via {name}: unknown option '{keyword}'")
        if "rule" in options:
            for needed in ("layers", "CUTSIZE", "CUTSPACING", "ENCLOSURE"):
                if needed not in options:
                    raise DefError(f"{path}: via {name} has VIARULE without {needed}")
            rows, columns = options.get("ROWCOL", (1, 1))
            cut_width, cut_height = options["CUTSIZE"]
            space_x, space_y = options["CUTSPACING"]
            width = columns * cut_width + (columns - 1) * space_x
            height = rows * cut_height + (rows - 1) * space_y
            origin_x, origin_y = options.get("ORIGIN", (0, 0))
            offset = options.get("OFFSET", (0, 0, 0, 0))
            enclosure = options["ENCLOSURE"]
            bottom, _, top = options["layers"]
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                x = origin_x + shift_x
                y = origin_y + shift_y
                shapes.setdefault(layer, []).append((x - width / 2 - enclose_x, y - height / 2 - enclose_y,
                                                     x + width / 2 + enclose_x, y + height / 2 + enclose_y))
        for layer in shapes:
            if layer not in layers:
                raise DefError(f"{path}: via {name} is on layer {layer}, which the technology LEF lacks")
        vias[name] = shapes
    return vias


def read_rule(text, path, rule, layers):
    widths = {}
    spacings = {}
    found = False
    for statement in section(text, "NONDEFAULTRULES", path, required=False):
        tokens = statement.split()
        if tokens[:2] != ["-", rule]:
            continue
        found = True
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise DefError(f"{path}: rule {rule}: unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "LAYER":
                layer = tokens[index]
                if layer not in layers:
                    raise DefError(f"{path}: rule {rule} names layer {layer}, which the technology LEF lacks")
                index += 1
                while index < len(tokens) and tokens[index] != "+":
                    if tokens[index] == "WIDTH":
                        widths[layer] = int(tokens[index + 1])
                    elif tokens[index] == "SPACING":
                        spacings[layer] = int(tokens[index + 1])
                    elif tokens[index] in ("DIAGWIDTH", "WIREEXT"):
                        if tokens[index] == "WIREEXT" and int(tokens[index + 1]) != 0:
                            raise DefError(f"{path}: rule {rule}: WIREEXT on {layer} is not supported")
                    else:
                        raise DefError(f"{path}: rule {rule}: unknown layer option '{tokens[index]}'")
                    index += 2
            elif keyword in ("HARDSPACING",):
                pass
            elif keyword in ("VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                raise DefError(f"{path}: rule {rule}: unknown option '{keyword}'")
    if not found:
        raise DefError(f"{path}: rule {rule} is not in NONDEFAULTRULES")
    for layer in widths:
        if layer not in spacings:
            raise DefError(f"{path}: rule {rule} gives no SPACING on {layer}")
    return widths, spacings


# wiring

class Wiring:
    def __init__(self, path, layers, tech_vias, def_vias):
        self.path = path
        self.layers = layers
        self.vias = dict(tech_vias)
        self.vias.update(def_vias)

    def layer(self, name, net):
        layer = self.layers.get(name)
        if layer is None or layer.kind != "ROUTING":
            raise DefError(f"{self.path}: net {net}: {name} is not a routing layer of the technology LEF")
        return layer

    def via_shapes(self, name, x, y, orient, net):
        shapes = self.vias.get(name)
        if shapes is None:
            raise DefError(f"{self.path}: net {net}: via {name} is in neither the DEF nor the technology LEF")
        placed = []
        for layer, rects in shapes.items():
            if self.layers[layer].kind != "ROUTING":
                continue
            for rect in rects:
                x1, y1, x2, y2 = orient_rect(rect, orient) if orient != "N" else rect
                placed.append((layer, (x + x1, y + y1, x + x2, y + y2)))
        return placed

    def other_layer(self, name, layer, net):
        metals = [via_layer for via_layer in self.vias[name] if self.layers[via_layer].kind == "ROUTING"]
        if layer not in metals or len(metals) != 2:
            raise DefError(f"{self.path}: net {net}: via {name} does not land on {layer}")
        return metals[0] if metals[1] == layer else metals[1]


def segment(start, end, width, start_ext, end_ext, where):
    (xa, ya), (xb, yb) = start, end
    half = width / 2
    if ya == yb:
        if xa > xb:
            xa, xb, start_ext, end_ext = xb, xa, end_ext, start_ext
        return xa - start_ext, ya - half, xb + end_ext, ya + half
    if xa == xb:
        if ya > yb:
            ya, yb, start_ext, end_ext = yb, ya, end_ext, start_ext
        return xa - half, ya - start_ext, xa + half, yb + end_ext
    raise DefError(f"{where}: the segment ( {xa} {ya} ) ( {xb} {yb} ) is not horizontal or vertical")


def point(tokens, index, previous, where):
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"{where}: bad point ( {' '.join(values)} )")
    if previous is None and "*" in values[:2]:
        raise DefError(f"{where}: a path starts with '*'")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) == 3 else None
    return (x, y), ext, end + 1


def regular_paths(tokens, index, net, wiring, width_of, emit, lengths):
    # one ROUTED/FIXED/COVER option of a NETS entry; returns the index of the next option
    where = f"{wiring.path}: net {net}"
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "NEW":
            index += 1
        layer = wiring.layer(tokens[index], net).name
        index += 1
        taper = False
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[index] == "TAPER":
                taper = True
                index += 1
            else:
                raise DefError(f"{where}: {tokens[index]} is not supported")
        width = width_of(layer, taper)
        previous = None
        previous_ext = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                current, ext, index = point(tokens, index, previous, where)
                if previous is not None:
                    start_ext = width / 2 if previous_ext is None else previous_ext
                    end_ext = width / 2 if ext is None else ext
                    emit(layer, segment(previous, current, width, start_ext, end_ext, where), "wire", taper)
                    key = (layer, taper)
                    lengths[key] = lengths.get(key, 0) + abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                previous, previous_ext = current, ext
            elif token == "RECT":
                if previous is None:
                    raise DefError(f"{where}: RECT without a point on {layer}")
                end = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:end])
                x, y = previous
                emit(layer, (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)), "patch", taper)
                index = end + 1
            elif token == "VIRTUAL":
                end = tokens.index(")", index)
                values = tokens[index + 2:end]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                previous, previous_ext = (x, y), None
                index = end + 1
            elif token == "MASK":
                index += 2
            elif re.match(r"^[A-Za-z_]", token) and previous is not None:
                orient = "N"
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                for via_layer, rect in wiring.via_shapes(token, previous[0], previous[1], orient, net):
                    emit(via_layer, rect, "via", taper)
                layer = wiring.other_layer(token, layer, net)
                width = width_of(layer, taper)
                previous_ext = None
            else:
                raise DefError(f"{where}: cannot read the routing at '{token}' on {layer}")
    return index


def special_paths(tokens, index, net, wiring, emit):
    # one ROUTED/FIXED/COVER/SHIELD option of a SPECIALNETS entry
    where = f"{wiring.path}: special net {net}"
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] not in ("SHAPE", "STYLE", "MASK"):
            return index
        if tokens[index] == "NEW":
            index += 1
        layer = wiring.layer(tokens[index], net).name
        width = int(tokens[index + 1])
        index += 2
        previous = None
        previous_ext = 0
        while index < len(tokens) and tokens[index] != "NEW":
            token = tokens[index]
            if token == "+":
                keyword = tokens[index + 1]
                if keyword in ("SHAPE", "MASK"):
                    index += 3
                    continue
                if keyword == "STYLE":
                    raise DefError(f"{where}: STYLE is not supported")
                break
            if token == "(":
                current, ext, index = point(tokens, index, previous, where)
                if previous is not None:
                    emit(layer, segment(previous, current, width, previous_ext, ext or 0, where), "special")
                previous, previous_ext = current, ext or 0
            elif re.match(r"^[A-Za-z_]", token) and previous is not None:
                orient = "N"
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if index < len(tokens) and tokens[index] == "DO":
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        x = previous[0] + column * step_x
                        y = previous[1] + row * step_y
                        for via_layer, rect in wiring.via_shapes(token, x, y, orient, net):
                            emit(via_layer, rect, "special via")
                layer = wiring.other_layer(token, layer, net)
            else:
                raise DefError(f"{where}: cannot read the routing at '{token}' on {layer}")
        if index < len(tokens) and tokens[index] == "+":
            return index
    return index


def connections(tokens, index):
    pairs = []
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        pairs.append(tuple(tokens[index + 1:end]))
        index = end + 1
    return pairs, index


def skip_option(tokens, index):
    while index < len(tokens) and tokens[index] != "+":
        index += 1
    return index


def read_special(statement, wiring, emit, owners):
    tokens = statement.split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{wiring.path}: SPECIALNETS: cannot read {' '.join(tokens[:8])}")
    net = tokens[1]
    pairs, index = connections(tokens, 2)
    for pair in pairs:
        if len(pair) == 2:
            owners[pair] = net

    def on_net(layer, rect, kind):
        emit(layer, rect, net, kind, False)

    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{wiring.path}: special net {net}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if keyword == "SHIELD":
                index += 1
            index = special_paths(tokens, index, net, wiring, on_net)
        elif keyword in ("RECT", "POLYGON"):
            layer = wiring.layer(tokens[index], net).name
            index += 1
            values = []
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] not in ("(", ")"):
                    values.append(int(tokens[index]))
                index += 1
            points = list(zip(values[0::2], values[1::2]))
            if keyword == "RECT":
                (xa, ya), (xb, yb) = points
                on_net(layer, (min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)), "special")
            else:
                for rect in polygon_rects(points, f"{wiring.path}: special net {net}"):
                    on_net(layer, rect, "special")
        elif keyword == "VIA":
            name = tokens[index]
            index += 1
            orient = "N"
            if tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            while index < len(tokens) and tokens[index] == "(":
                (x, y), _, index = point(tokens, index, None, f"{wiring.path}: special net {net}")
                for via_layer, rect in wiring.via_shapes(name, x, y, orient, net):
                    on_net(via_layer, rect, "special via")
        elif keyword in SPECIAL_SKIPS:
            index += SPECIAL_SKIPS[keyword]
        elif keyword == "PROPERTY":
            index = skip_option(tokens, index)
        else:
            raise DefError(f"{wiring.path}: special net {net}: unknown option '{keyword}'")


def carries(tokens, rule):
    for index, token in enumerate(tokens[:-1]):
        if token == "NONDEFAULTRULE" and tokens[index - 1] == "+":
            return tokens[index + 1] == rule
    return False


def read_net(tokens, wiring, rule, rule_widths, emit, lengths, pins):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{wiring.path}: NETS: cannot read {' '.join(tokens[:8])}")
    net = tokens[1]
    pairs, index = connections(tokens, 2)
    for pair in pairs:
        if len(pair) < 2:
            raise DefError(f"{wiring.path}: net {net}: bad connection {pair}")
        if pair[0] != "PIN":
            pins[(pair[0], pair[1])] = net
    has_rule = carries(tokens, rule)

    def width_of(layer, taper):
        if has_rule and not taper:
            if layer not in rule_widths:
                raise DefError(f"{wiring.path}: net {net} has {rule}, which gives no width on {layer}")
            return rule_widths[layer]
        return wiring.layers[layer].width

    def on_net(layer, rect, kind, taper):
        emit(layer, rect, net, kind, has_rule and taper)

    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{wiring.path}: net {net}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in WIRING:
            index = regular_paths(tokens, index, net, wiring, width_of, on_net, lengths)
        elif keyword == "NONDEFAULTRULE":
            index += 1
        elif keyword in NET_SKIPS:
            index += NET_SKIPS[keyword]
        elif keyword == "PROPERTY":
            index = skip_option(tokens, index)
        else:
            raise DefError(f"{wiring.path}: net {net}: option '{keyword}' is not supported")
    return net, has_rule


def read_ports(text, path, wiring, emit):
    for statement in section(text, "PINS", path, required=False):
        tokens = statement.split()
        name = tokens[1]
        net = name
        shapes = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise DefError(f"{path}: pin {name}: unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "NET":
                net = tokens[index]
                index += 1
            elif keyword == "PORT":
                if shapes:
                    raise DefError(f"{path}: pin {name}: a PORT without a placement")
            elif keyword == "LAYER":
                layer = wiring.layer(tokens[index], net).name
                index += 1
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                if tokens[index] != "(" or tokens[index + 3:index + 5] != [")", "("] or tokens[index + 7] != ")":
                    raise DefError(f"{path}: pin {name}: cannot read a LAYER shape")
                values = [int(token) for token in tokens[index + 1:index + 3] + tokens[index + 5:index + 7]]
                shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3]))))
                index += 8
            elif keyword in ("POLYGON", "VIA"):
                raise DefError(f"{path}: pin {name}: {keyword} is not supported")
            elif keyword in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4]
                index += 5
                for layer, rect in shapes:
                    x1, y1, x2, y2 = orient_rect(rect, orient)
                    emit(layer, (x + x1, y + y1, x + x2, y + y2), net, "port", False)
                shapes = []
            elif keyword in ("SPECIAL",):
                pass
            elif keyword in ("DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                index += 1
            elif keyword in ("ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                             "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
                             "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                             "ANTENNAPINMAXCUTCAR"):
                index = skip_option(tokens, index)
            else:
                raise DefError(f"{path}: pin {name}: unknown option '{keyword}'")
        if shapes:
            raise DefError(f"{path}: pin {name} has shapes without a placement")


def place_cell(component, macro, rect):
    # cell shapes to the die: turn about the origin, then move the box's lower left corner to the location
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    box = orient_rect((0, 0, width, height), component.orient)
    x1, y1, x2, y2 = orient_rect((rect[0] + origin_x, rect[1] + origin_y, rect[2] + origin_x, rect[3] + origin_y),
                                 component.orient)
    dx = component.x - box[0]
    dy = component.y - box[1]
    return x1 + dx, y1 + dy, x2 + dx, y2 + dy


# measuring

def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    if dx and dy:
        return math.hypot(dx, dy)
    return max(dx, dy)


def axis_gap(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3], 0)


def corner(a, shape):
    # the larger of the two gaps at a corner, which a spacing measured along the axes would take
    return max(shape.x1 - a[2], a[0] - shape.x2, shape.y1 - a[3], a[1] - shape.y2)


def um(value, units):
    return f"{value / units:.3f}"


def box_text(shape, units):
    return f"({um(shape.x1, units)} {um(shape.y1, units)} {um(shape.x2, units)} {um(shape.y2, units)})"


def main():
    started = time.time()
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7") if os.environ.get("FLOW_HOME") \
        else "/opt/orfs/flow/platforms/asap7"
    parser = argparse.ArgumentParser(description="spacing of the nets of a non-default rule to other nets' shapes")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--rule", default="clock_double_spacing")
    parser.add_argument("--platform", default=platform, help="for the kit's LEFs")
    parser.add_argument("--tech-lef", help="technology LEF, by default the kit's")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF beyond the kit's (repeatable)")
    parser.add_argument("--no-pins", action="store_true", help="leave cell and port pin shapes out")
    parser.add_argument("--axis-corners", action="store_true",
                        help="measure corner to corner along the axes, not straight across")
    parser.add_argument("--show", type=int, default=20)
    options = parser.parse_args()

    try:
        report = check(options)
    except DefError as error:
        print(f"clock_spacing_run_time_s {time.time() - started:.1f}")
        print(f"clock_spacing FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        # a crash is a failed check, never a silent pass
        print(f"clock_spacing_run_time_s {time.time() - started:.1f}")
        print(f"clock_spacing FAIL: cannot read the input ({type(error).__name__}: {error})")
        sys.exit(1)
    print(f"clock_spacing_run_time_s {time.time() - started:.1f}")
    passed, summary = report
    print(f"clock_spacing {'PASS' if passed else 'FAIL'}: {summary}")
    sys.exit(0 if passed else 1)


def check(options):
    tech_path = options.tech_lef or os.path.join(options.platform, "lef", "asap7_tech_1x_201209.lef")
    try:
        text = open(options.def_path).read()
    except OSError as error:
        raise DefError(f"cannot read {options.def_path}: {error.strerror}")
    if not re.search(r"^END DESIGN\s*$", text[-200:], re.M):
        raise DefError(f"{options.def_path} does not end in END DESIGN")
    units_match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units_match:
        raise DefError(f"{options.def_path} has no UNITS DISTANCE MICRONS")
    units = int(units_match.group(1))
    path = options.def_path

    layers, tech_vias = read_tech(tech_path, units)
    def_vias = read_def_vias(text, path, layers)
    wiring = Wiring(path, layers, tech_vias, def_vias)
    rule_widths, rule_spacings = read_rule(text, path, options.rule, layers)
    print(f"clock_spacing_def {path}")
    print(f"clock_spacing_tech_lef {tech_path}")
    print(f"clock_spacing_rule {options.rule}")

    # rule nets first, to index their shapes
    net_statements = section(text, "NETS", path)
    rule_shapes = []
    rule_layers = {}
    lengths = {}
    pins = {}

    def keep_rule(layer, rect, net, kind, taper):
        rule_shapes.append((layer, Shape(*rect, net, kind, taper)))
        if not taper:
            rule_layers.setdefault(layer, set()).add(net)

    rule_net_names = []
    for statement in net_statements:
        if options.rule not in statement:
            continue
        tokens = statement.split()
        if not carries(tokens, options.rule):
            continue
        net, _ = read_net(tokens, wiring, options.rule, rule_widths, keep_rule, lengths, {})
        rule_net_names.append(net)
    if not rule_net_names:
        raise DefError(f"{path}: no net carries NONDEFAULTRULE {options.rule}")

    # bucket index of the rule shapes, searched out to twice the rule spacing
    reach = {layer: 2 * rule_spacings[layer] for layer in rule_spacings}
    index = {}
    shapes = []
    for layer, shape in rule_shapes:
        number = len(shapes)
        shapes.append(shape)
        if layer not in reach:
            raise DefError(f"{path}: {options.rule} gives no spacing on {layer}, where its nets have shapes")
        grid = index.setdefault(layer, {})
        for bx in range(int(shape.x1 // BUCKET), int(shape.x2 // BUCKET) + 1):
            for by in range(int(shape.y1 // BUCKET), int(shape.y2 // BUCKET) + 1):
                grid.setdefault((bx, by), []).append(number)
    rule_set = set(rule_net_names)

    measure_gap = axis_gap if options.axis_corners else gap
    nearest = {}
    taper_nearest = {}
    violations = []
    taper_close = {}
    corners = {}
    counted = {}

    def measure(layer, rect, net, kind, taper):
        grid = index.get(layer)
        if grid is None:
            return
        counted[kind] = counted.get(kind, 0) + 1
        margin = reach[layer]
        x1, y1, x2, y2 = rect
        bx1, bx2 = int((x1 - margin) // BUCKET), int((x2 + margin) // BUCKET)
        by1, by2 = int((y1 - margin) // BUCKET), int((y2 + margin) // BUCKET)
        seen = set()
        # a rule net's wires and vias are in the index too, so each such pair is taken once. Its pins
        # are not, and are not held to the rule either
        indexed = net in rule_set and kind not in ("pin", "port")
        held_query = indexed and not taper
        for bx in range(bx1, bx2 + 1):
            for by in range(by1, by2 + 1):
                numbers = grid.get((bx, by))
                if not numbers:
                    continue
                for number in numbers:
                    if number in seen:
                        continue
                    seen.add(number)
                    other = shapes[number]
                    if other.net == net or (indexed and net < other.net):
                        continue
                    distance = measure_gap(rect, (other.x1, other.y1, other.x2, other.y2))
                    if distance > margin:
                        continue
                    held = not other.taper or held_query
                    spacing = rule_spacings[layer]
                    if held:
                        if layer not in nearest or distance < nearest[layer][0]:
                            nearest[layer] = (distance, other, Shape(*rect, net, kind, taper))
                        if distance < spacing:
                            violations.append((distance, layer, other, Shape(*rect, net, kind, taper)))
                        elif distance < margin and corner(rect, other) < spacing:
                            corners[layer] = corners.get(layer, 0) + 1
                    else:
                        if layer not in taper_nearest or distance < taper_nearest[layer]:
                            taper_nearest[layer] = distance
                        if distance < spacing:
                            taper_close[layer] = taper_close.get(layer, 0) + 1

    # every net's shapes, rule nets included, against the index
    for statement in net_statements:
        read_net(statement.split(), wiring, options.rule, rule_widths, measure, {}, pins)
    owners = {}
    for statement in section(text, "SPECIALNETS", path, required=False):
        read_special(statement, wiring, measure, owners)
    masters = {}
    if not options.no_pins:
        read_ports(text, path, wiring, measure)
        macros = read_cells(kit_lefs(options.platform) + options.lef, units)
        for statement in section(text, "COMPONENTS", path):
            component = read_component(statement.split(), path)
            macro = macros.get(component.master)
            if macro is None:
                raise DefError(f"{path}: no LEF macro {component.master} for {component.name}")
            if component.status is None:
                raise DefError(f"{path}: component {component.name} is not placed")
            if macro["size"] is None:
                raise DefError(f"LEF macro {component.master} has no SIZE")
            masters[component.name] = macro
            for pin_name, pin in macro["pins"].items():
                net = pins.get((component.name, pin_name))
                if net is None:
                    net = owners.get((component.name, pin_name)) or owners.get(("*", pin_name))
                if net is None:
                    net = f"{component.name}/{pin_name}"
                for layer, rect in pin["shapes"]:
                    if layer not in layers:
                        raise DefError(f"LEF macro {component.master} pin {pin_name} is on unknown layer {layer}")
                    if layer in index:
                        measure(layer, place_cell(component, macro, rect), net, "pin", False)
        for instance, pin_name in pins:
            if instance not in masters:
                raise DefError(f"{path}: a net reaches {instance}, which is not a component")
            if pin_name not in masters[instance]["pins"]:
                raise DefError(f"{path}: {instance} ({masters[instance]['name']}) has no LEF pin {pin_name}")

    # report
    print(f"clock_spacing_rule_nets {len(rule_net_names)}")
    print(f"clock_spacing_rule_shapes {len(shapes)}")
    for kind in sorted(counted):
        print(f"clock_spacing_shapes_measured {kind.replace(' ', '_')} {counted[kind]}")
    print("clock_spacing_search_reach twice the rule spacing")
    for layer in sorted(rule_spacings, key=lambda name: layers[name].index):
        table = " ".join(f"{um(row_width, units)}:{um(spacing, units)}" for row_width, spacing in layers[layer].table)
        plain = " ".join(um(spacing, units) for spacing in layers[layer].spacing)
        print(f"lef {layer} width {um(layers[layer].width, units)} spacing {plain or '-'} table {table or '-'} "
              f"rule {um(rule_widths.get(layer, 0), units)} {um(rule_spacings[layer], units)}")
    print()
    header = ("layer", "dir", "nets", "length_um", "taper_um", "lef_width", "lef_space", "rule_width",
              "rule_space", "min_um", "violations", "shorts", "corner_only", "taper_min_um", "taper_close")
    rows = []
    used = sorted(index, key=lambda name: layers[name].index)
    for layer in used:
        found = [item for item in violations if item[1] == layer]
        rule_width = rule_widths.get(layer, layers[layer].width)
        least = nearest[layer][0] if layer in nearest else None
        taper_least = taper_nearest.get(layer)
        rows.append((layer, layers[layer].direction[0], str(len(rule_layers.get(layer, ()))),
                     f"{lengths.get((layer, False), 0) / units:.1f}", f"{lengths.get((layer, True), 0) / units:.1f}",
                     um(layers[layer].width, units), um(lef_spacing(layers[layer], rule_width), units),
                     um(rule_width, units), um(rule_spacings.get(layer, 0), units),
                     um(least, units) if least is not None else f">{um(reach[layer], units)}",
                     str(len(found)), str(sum(1 for item in found if item[0] == 0)), str(corners.get(layer, 0)),
                     um(taper_least, units) if taper_least is not None else f">{um(reach[layer], units)}",
                     str(taper_close.get(layer, 0))))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.rjust(width) for value, width in zip(row, widths)))
    print()

    for layer in used:
        if layer in nearest:
            distance, ours, theirs = nearest[layer]
            print(f"nearest {layer} {um(distance, units)} um: {ours.net} {ours.kind} {box_text(ours, units)} "
                  f"to {theirs.net} {theirs.kind} {box_text(theirs, units)}")
    print()

    violations.sort(key=lambda item: (item[0], item[1], item[2].net, item[3].net))
    for rank, (distance, layer, ours, theirs) in enumerate(violations[:options.show], 1):
        print(f"violation {rank} {layer} {um(distance, units)} um (rule {um(rule_spacings[layer], units)}): "
              f"{ours.net} {ours.kind} {box_text(ours, units)} to {theirs.net} {theirs.kind} {box_text(theirs, units)}")
    if violations:
        pairs = sorted({(item[2].net, item[3].net) for item in violations})
        print(f"clock_spacing_violating_net_pairs {len(pairs)}")
        others = sorted({item[3].net for item in violations})
        print(f"clock_spacing_other_nets {' '.join(others[:options.show])}{' ...' if len(others) > options.show else ''}")
        shorts = sum(1 for item in violations if item[0] == 0)
        return False, (f"{len(violations)} shape pair{'s' if len(violations) != 1 else ''} of another net within "
                       f"the {options.rule} spacing of its {len(rule_net_names)} nets, {shorts} touching")
    return True, (f"{len(rule_net_names)} nets of {options.rule} keep its spacing to every other net's shape "
                  f"on {' '.join(sorted(rule_layers, key=lambda name: layers[name].index))}")


if __name__ == "__main__":
    main()
