#!/usr/bin/env python3
"""Draw the placement of a DEF with one color for each unit."""

import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# legend columns along the data flow, with the units that each holds
COLUMNS = [
    ("shader core", [("u_pkt_in", 0x1f77b4), ("u_status", 0x5b9bd5), ("u_reset_sync", 0x000000)]),
    ("lanes", [("u_lane0", 0x17becf), ("u_lane1", 0x0b7a85), ("u_aligner", 0xff7f0e)]),
    ("texel banks", [("u_bank0", 0xf2c530), ("u_bank1", 0xd9a41b), ("u_bank2", 0xb5850f), ("u_bank3", 0x8a6307)]),
    ("staging, filters", [("u_staging", 0x2ca02c), ("u_filter0", 0xf08cc0), ("u_filter1", 0xbf3f8c)]),
    ("post units", [("u_post0", 0xd62728), ("u_post1", 0x8c1a1a)]),
    ("tile RAMs", [("u_color0", 0x9467bd), ("u_color1", 0x5b3a8c), ("u_depth0", 0xc8b4e2), ("u_depth1", 0xa58bcc)]),
    ("L2 side", [("u_fill_if", 0x34397a), ("u_tile_if", 0xa3a31a)]),
]
UNIT_COLORS = {unit: color for _, units in COLUMNS for unit, color in units}

# cells outside the units, by instance name or master
OTHER = [
    ("no unit prefix", 0xdcc9a6),
    ("clock tree", 0x505050),
    ("buffers", 0xa8a8a8),
    ("taps and fill", 0xe4e4e4),
]
CLOCK_TREE = re.compile(r"(clkbuf|clkload|clock_|cts_)")
BUFFERS = re.compile(r"(rebuffer|hold|input|output|load_slew|split|wire|max_cap|max_length|scan_out_buffer_)\d*")
TAPS_AND_FILL = re.compile(r"(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"fake(ram|regfile)_\w+")

# spare cells and decaps, marked on request
SPARE = re.compile(r"spare_c(\d\d)_")
DECAP = re.compile(r"DECAPx\d+_")
MARKS = [("spare cells", 0xff00ff), ("decaps", 0xb9e3a8)]

# Each color is a layer drawn above those made before it, so the clusters'
# outlines and labels take colors that no cell uses.
CLUSTER = 0x7a007a
LABEL_PLATE = 0xffffff
LABEL_HEIGHT = 24

MACRO_FILL = 0xf6f6f6
OUTLINE = 0x202020
TEXT = 0x202020
HEADING = 0x707070

# pin groups, each marked in its interface's color
PIN_GROUPS = [
    ("sts_*", re.compile(r"sts_"), UNIT_COLORS["u_status"]),
    ("pkt_*", re.compile(r"pkt_"), UNIT_COLORS["u_pkt_in"]),
    ("fill_*", re.compile(r"fill_"), UNIT_COLORS["u_fill_if"]),
    ("tld_*", re.compile(r"tld_"), UNIT_COLORS["u_tile_if"]),
    ("tfl_*", re.compile(r"tfl_"), UNIT_COLORS["u_tile_if"]),
    (None, re.compile(r"scan_(in|out)\["), 0x606060),
    (None, re.compile(r"(gpu_clk|rst_n|test_mode|scan_en)$"), 0x000000),
]

LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x64.lef", "fakeregfile_128x64.lef"]

# sizes in pixels of the finished picture
IMAGE_WIDTH = 2400
TEXT_HEIGHT = 32
LINE_PITCH = 36
TICK = 14
ROW_PITCH = 38
MARGIN = 24
WEST_MARGIN = 290


def fail(message):
    sys.exit(f"placement_picture: {message}")


def read(path, mode="r"):
    try:
        with open(path, mode) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def macro_sizes(platform):
    sizes = {}
    for name in LEF_FILES:
        text = read(f"{platform}/lef/{name}")
        for macro, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                               text, re.M | re.S):
            sizes[macro] = (float(width), float(height))
    if not sizes:
        fail(f"no cell sizes in {platform}/lef")
    return sizes


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_def(path, sizes):
    text = read(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = db.DBox(*(int(value) / scale for value in die.groups()))

    cells = []
    for entry in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+).*\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         entry, re.S)
        if not match:
            fail(f"{path}: component not placed: {entry.splitlines()[0]}")
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            fail(f"{path}: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        cells.append((name.replace("\\", ""), master, db.DBox(x, y, x + width, y + height)))

    pins = []
    for entry in section(text, "PINS", path):
        name = entry.split()[1]
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not place:
            fail(f"{path}: pin {name} is not placed")
        pins.append((name, db.DPoint(int(place.group(1)) / scale, int(place.group(2)) / scale)))
    if not cells or not pins:
        fail(f"{path} has no components or no pins")
    return die, cells, pins


def classify(name, master):
    unit = re.match(r"(u_\w+?)\.", name)
    if unit:
        if unit.group(1) not in UNIT_COLORS:
            fail(f"unit {unit.group(1)} has no color ({name})")
        return unit.group(1)
    if TAPS_AND_FILL.match(master):
        return "taps and fill"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if BUFFERS.fullmatch(name):
        return "buffers"
    return "no unit prefix"


def edge_of(name, point, die):
    distances = {"west": point.x - die.left, "east": die.right - point.x,
                 "south": point.y - die.bottom, "north": die.top - point.y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        fail(f"pin {name} at ({point.x:g}, {point.y:g}) is not on the die edge")
    return edge


class Font:
    """Glyph outlines of a TrueType font as polygons, so that text needs no renderer."""

    def __init__(self, path):
        data = read(path, "rb")
        tables = {}
        for index in range(struct.unpack(">H", data[4:6])[0]):
            tag, _, offset, length = struct.unpack(">4sIII", data[12 + 16 * index:28 + 16 * index])
            tables[tag.decode("latin-1")] = data[offset:offset + length]
        missing = {"head", "maxp", "hhea", "hmtx", "loca", "glyf", "cmap"} - set(tables)
        if missing:
            fail(f"{path} has no {', '.join(sorted(missing))} table")
        head = tables["head"]
        self.em = struct.unpack(">H", head[18:20])[0]
        glyphs = struct.unpack(">H", tables["maxp"][4:6])[0]
        if struct.unpack(">h", head[50:52])[0]:
            self.loca = struct.unpack(f">{glyphs + 1}I", tables["loca"][:4 * (glyphs + 1)])
        else:
            self.loca = [2 * value for value in struct.unpack(f">{glyphs + 1}H", tables["loca"][:2 * (glyphs + 1)])]
        metrics = struct.unpack(">H", tables["hhea"][34:36])[0]
        self.advances = struct.unpack(f">{2 * metrics}H", tables["hmtx"][:4 * metrics])[0::2]
        self.glyf = tables["glyf"]
        self.cmap = self.character_map(tables["cmap"], path)

    @staticmethod
    def character_map(cmap, path):
        for index in range(struct.unpack(">H", cmap[2:4])[0]):
            platform, encoding, offset = struct.unpack(">HHI", cmap[4 + 8 * index:12 + 8 * index])
            if (platform, encoding) in ((3, 1), (0, 3)) and struct.unpack(">H", cmap[offset:offset + 2])[0] == 4:
                break
        else:
            fail(f"{path} has no Unicode character map of format 4")
        segments = struct.unpack(">H", cmap[offset + 6:offset + 8])[0] // 2
        def array(number):
            start = offset + 14 + 2 * segments * number + (2 if number else 0)
            return struct.unpack(f">{segments}H", cmap[start:start + 2 * segments])
        ends, starts, deltas, ranges = array(0), array(1), array(2), array(3)
        ranges_start = offset + 16 + 6 * segments
        mapping = {}
        for code in range(32, 127):
            for segment in range(segments):
                if starts[segment] <= code <= ends[segment]:
                    if ranges[segment] == 0:
                        mapping[code] = (code + deltas[segment]) % 65536
                    else:
                        place = ranges_start + 2 * segment + ranges[segment] + 2 * (code - starts[segment])
                        glyph = struct.unpack(">H", cmap[place:place + 2])[0]
                        mapping[code] = (glyph + deltas[segment]) % 65536 if glyph else 0
                    break
        return mapping

    def contours(self, glyph, dx=0, dy=0):
        data = self.glyf[self.loca[glyph]:self.loca[glyph + 1]]
        if not data:
            return []
        count = struct.unpack(">h", data[:2])[0]

        # a composite glyph is made of others, each moved by an offset
        if count < 0:
            result, position = [], 10
            while True:
                flags, part = struct.unpack(">HH", data[position:position + 4])
                position += 4
                if flags & 1:
                    x, y = struct.unpack(">hh", data[position:position + 4])
                    position += 4
                else:
                    x, y = struct.unpack(">bb", data[position:position + 2])
                    position += 2
                position += 2 if flags & 8 else 4 if flags & 0x40 else 8 if flags & 0x80 else 0
                result += self.contours(part, dx + x, dy + y)
                if not flags & 0x20:
                    return result

        ends = struct.unpack(f">{count}H", data[10:10 + 2 * count])
        total = ends[-1] + 1
        position = 12 + 2 * count + struct.unpack(">H", data[10 + 2 * count:12 + 2 * count])[0]
        flags = []
        while len(flags) < total:
            flag = data[position]
            position += 1
            flags.append(flag)
            if flag & 8:
                flags += [flag] * data[position]
                position += 1
        coordinates = []
        for short, same in ((2, 16), (4, 32)):
            value, values = 0, []
            for flag in flags:
                if flag & short:
                    value += data[position] if flag & same else -data[position]
                    position += 1
                elif not flag & same:
                    value += struct.unpack(">h", data[position:position + 2])[0]
                    position += 2
                values.append(value)
            coordinates.append(values)
        points = [(x + dx, y + dy, flag & 1) for x, y, flag in zip(*coordinates, flags)]

        # quadratic curves in eight straight steps, with the implied points between two off-curve ones
        result, first = [], 0
        for last in ends:
            contour = points[first:last + 1]
            first = last + 1
            on = [point for point in contour if point[2]]
            start = contour.index(on[0]) if on else 0
            contour = contour[start:] + contour[:start]
            if not contour[0][2]:
                a, b = contour[-1], contour[0]
                contour.insert(0, ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2, 1))
            outline = [contour[0][:2]]
            control = None
            for x, y, on_curve in contour[1:] + contour[:1]:
                if on_curve:
                    if control:
                        outline += self.curve(outline[-1], control, (x, y))
                    else:
                        outline.append((x, y))
                    control = None
                elif control:
                    middle = ((control[0] + x) / 2, (control[1] + y) / 2)
                    outline += self.curve(outline[-1], control, middle)
                    control = (x, y)
                else:
                    control = (x, y)
            result.append(outline)
        return result

    @staticmethod
    def curve(start, control, end, steps=8):
        return [((1 - t) ** 2 * start[0] + 2 * t * (1 - t) * control[0] + t * t * end[0],
                 (1 - t) ** 2 * start[1] + 2 * t * (1 - t) * control[1] + t * t * end[1])
                for t in (step / steps for step in range(1, steps + 1))]

    def text(self, string, size, dbu):
        """The string on its baseline from the origin, size being the em in um; also its width."""
        region = db.Region()
        scale = size / self.em / dbu
        x = 0
        for character in string:
            glyph = self.cmap.get(ord(character), 0)
            shape = db.Region()
            for outline in self.contours(glyph):
                points = [db.Point(round((x + px) * scale), round(py * scale)) for px, py in outline]
                shape ^= db.Region(db.Polygon(points))
            region += shape
            x += self.advances[min(glyph, len(self.advances) - 1)]
        return region, x * scale * dbu


class Drawing:
    def __init__(self, pixel, font):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("placement")
        self.pixel = pixel
        self.layers = []
        self.shapes = {}
        self.font = font

    def layer(self, color):
        if color not in self.shapes:
            index = self.layout.layer(len(self.layers) + 1, 0)
            self.layers.append((index, len(self.layers) + 1, color))
            self.shapes[color] = db.Region()
        return self.shapes[color]

    def box(self, color, box):
        self.layer(color).insert(db.Box.from_dbox(box.transformed(db.DCplxTrans(1 / self.layout.dbu))))

    def frame(self, color, box, width):
        outer = box.enlarged(width / 2, width / 2)
        inner = box.enlarged(-width / 2, -width / 2)
        to_dbu = db.DCplxTrans(1 / self.layout.dbu)
        ring = db.Region(db.Box.from_dbox(outer.transformed(to_dbu)))
        ring -= db.Region(db.Box.from_dbox(inner.transformed(to_dbu)))
        self.layer(color).insert(ring)

    def line(self, color, start, end, width):
        path = db.DPath([start, end], width).transformed(db.DCplxTrans(1 / self.layout.dbu))
        self.layer(color).insert(db.Path.from_dpath(path).polygon())

    def text_width(self, string, height=TEXT_HEIGHT):
        return self.font.text(string, height * self.pixel, self.layout.dbu)[1]

    def text(self, color, string, x, y, height=TEXT_HEIGHT, align="left", rotate=False):
        """Text centered on y at its capitals' half height, or on x when rotated."""
        size = height * self.pixel
        region, width = self.font.text(string, size, self.layout.dbu)
        shift = {"left": 0, "center": -width / 2, "right": -width}[align]
        dbu = self.layout.dbu
        if rotate:
            move = db.ICplxTrans(1, 90, False, round((x + 0.36 * size) / dbu), round((y + shift) / dbu))
        else:
            move = db.ICplxTrans(1, 0, False, round((x + shift) / dbu), round((y - 0.36 * size) / dbu))
        self.layer(color).insert(region.transformed(move))

    def save(self, path, box):
        for index, _, color in self.layers:
            self.top.shapes(index).insert(self.shapes[color].merged())
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for _, number, color in self.layers:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = 0
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        height = round(box.height() / self.pixel)
        view.save_image_with_options(path, IMAGE_WIDTH, height, 0, 3, 0, box, False)
        return height


def add_comment(path, comment):
    """A tEXt chunk after the header, so that the picture names its generator."""
    data = read(path, "rb")
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is no PNG")
    body = b"Comment\x00" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    open(path, "wb").write(data[:header_end] + chunk + data[header_end:])


def draw_cells(drawing, cells, marks=False):
    counts = {}
    macros = []
    colors = {**UNIT_COLORS, **dict(OTHER), **dict(MARKS)}
    for name, master, box in cells:
        if MACROS.fullmatch(master):
            macros.append((name, box))
            continue
        if marks and SPARE.match(name):
            kind = "spare cells"
        elif marks and DECAP.match(master):
            kind = "decaps"
        else:
            kind = classify(name, master)
        counts[kind] = counts.get(kind, 0) + 1
        drawing.box(colors[kind], box)

    for name, box in macros:
        drawing.box(MACRO_FILL, box)
        drawing.frame(OUTLINE, box, 3 * drawing.pixel)
        drawing.text(TEXT, name.split(".")[0], box.center().x, box.center().y, align="center", rotate=True)
    return counts, len(macros)


def draw_clusters(drawing, die, cells):
    """An outline around each spare cluster and its number on a plate above it, or below where there is no room."""
    pixel = drawing.pixel
    clusters = {}
    for name, _, box in cells:
        spare = SPARE.match(name)
        if spare:
            clusters[spare.group(1)] = clusters.get(spare.group(1), db.DBox()) + box
    if not clusters:
        fail("no spare cells (spare_cNN_*) to mark")

    # the plate's layer comes first, so that the labels stay above it
    drawing.layer(LABEL_PLATE)
    outlines = {number: box.enlarged(4 * pixel, 4 * pixel) for number, box in clusters.items()}
    plates = []
    for number, outline in sorted(outlines.items()):
        label = f"c{number}"
        width = drawing.text_width(label, LABEL_HEIGHT) + 8 * pixel
        height = (LABEL_HEIGHT + 4) * pixel
        center = outline.center().x
        above = db.DBox(center - width / 2, outline.top, center + width / 2, outline.top + height)
        below = db.DBox(center - width / 2, outline.bottom - height, center + width / 2, outline.bottom)
        for plate in (above, below):
            others = plates + [other for key, other in outlines.items() if key != number]
            inside = die.contains(plate.p1) and die.contains(plate.p2)
            if inside and not any(plate.overlaps(other) for other in others):
                break
        else:
            fail(f"no room for the label of spare cluster {label}")
        plates.append(plate)
        drawing.frame(CLUSTER, outline, 3 * pixel)
        drawing.box(LABEL_PLATE, plate)
        drawing.text(CLUSTER, label, plate.center().x, plate.center().y, LABEL_HEIGHT, align="center")
    return len(clusters)


def draw_pins(drawing, die, pins):
    """Pins as ticks on their edges, and a bar with a label for each group; returns the space taken above and below."""
    pixel = drawing.pixel
    tick = TICK * pixel
    half = 1.5 * pixel
    groups = {}
    for name, point in pins:
        index = next((index for index, group in enumerate(PIN_GROUPS) if group[1].match(name)), None)
        if index is None:
            fail(f"pin {name} is in no pin group")
        color = PIN_GROUPS[index][2]
        edge = edge_of(name, point, die)
        groups.setdefault((edge, index), []).append((name, point))
        if edge == "north":
            drawing.box(color, db.DBox(point.x - half, die.top, point.x + half, die.top + tick))
        elif edge == "south":
            drawing.box(color, db.DBox(point.x - half, die.bottom - tick, point.x + half, die.bottom))
        elif edge == "west":
            drawing.box(color, db.DBox(die.left - tick, point.y - half, die.left, point.y + half))
        else:
            fail(f"pin {name} is on the east edge, which has no room for labels")

    # north and south groups each in a row of their own, west pins named one by one and buses once
    rows = {"north": 0, "south": 0}
    top, bottom = die.top, die.bottom
    bar = 3 * pixel
    for (edge, index), members in sorted(groups.items(), key=lambda item: item[0][1]):
        label, _, color = PIN_GROUPS[index]
        if edge in rows:
            xs = [point.x for _, point in members]
            offset = (TICK + 12 + ROW_PITCH * rows[edge]) * pixel
            rows[edge] += 1
            y = die.top + offset if edge == "north" else die.bottom - offset
            drawing.box(color, db.DBox(min(xs) - half, y - bar / 2, max(xs) + half, y + bar / 2))
            drawing.text(color, label, max(xs) + 10 * pixel, y)
            top = max(top, y + LINE_PITCH / 2 * pixel)
            bottom = min(bottom, y - LINE_PITCH / 2 * pixel)
        else:
            ys = [point.y for _, point in members]
            x = die.left - (TICK + 10) * pixel
            drawing.box(color, db.DBox(x - bar / 2, min(ys) - half, x + bar / 2, max(ys) + half))
            pin_y = {}
            for name, point in members:
                base = name.split("[")[0]
                pin_y[base] = point.y if base == name else (min(ys) + max(ys)) / 2
            lines = sorted(pin_y, key=pin_y.get, reverse=True)
            first = (min(ys) + max(ys)) / 2 + (len(lines) - 1) / 2 * LINE_PITCH * pixel
            for number, line in enumerate(lines):
                y = first - number * LINE_PITCH * pixel
                drawing.text(color, line, x - 44 * pixel, y, align="right")
                drawing.line(color, db.DPoint(x - 40 * pixel, y), db.DPoint(x - bar, pin_y[line]), 2 * pixel)
    return top, bottom


def draw_legend(drawing, left, top, right, marks=False):
    """A column for each group of units, then the other cells, the macro and a scale; returns its lowest line."""
    pixel = drawing.pixel
    swatch = 28 * pixel
    gap = 10 * pixel
    columns = COLUMNS + [("other cells", OTHER), ("", [("SRAM macro", None), ("20 um", "scale")])]
    if marks:
        spare, decap = MARKS
        columns[-2] = ("other cells", OTHER[:-1] + [decap, OTHER[-1]])
        columns[-1] = ("", [("SRAM macro", None), spare, ("spare cluster cNN", "cluster"), ("20 um", "scale")])
    x = left
    lowest = top
    for heading, entries in columns:
        drawing.text(HEADING, heading, x, top)
        width = drawing.text_width(heading)
        y = top
        for label, color in entries:
            y -= LINE_PITCH * pixel
            box = db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2)
            if color is None:
                drawing.box(MACRO_FILL, box)
                drawing.frame(OUTLINE, box, 3 * pixel)
            elif color == "cluster":
                drawing.box(dict(MARKS)["spare cells"], box.enlarged(-7 * pixel, -7 * pixel))
                drawing.frame(CLUSTER, box.enlarged(-1.5 * pixel, -1.5 * pixel), 3 * pixel)
            elif color == "scale":
                box = db.DBox(x, y - 1.5 * pixel, x + 20, y + 1.5 * pixel)
                drawing.box(OUTLINE, box)
            else:
                drawing.box(color, box)
            drawing.text(TEXT, label, box.right + gap, y)
            width = max(width, box.width() + gap + drawing.text_width(label))
        lowest = min(lowest, y)
        x += width + 36 * pixel
    if x - 36 * pixel > right:
        fail(f"the legend is {(x - 36 * pixel - right) / pixel:.0f} px wider than the picture")
    return lowest


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder, for the cells' LEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--mark-spares", action="store_true",
                        help="mark the spare cells, their clusters and the decaps in colors of their own")
    parser.add_argument("--font", default="/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf", help="a TrueType font")
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.platform)
    die, cells, pins = read_def(arguments.def_path, sizes)

    # the die fills the width but for the west labels
    pixel = die.width() / (IMAGE_WIDTH - WEST_MARGIN - MARGIN)
    drawing = Drawing(pixel, Font(arguments.font))
    counts, macros = draw_cells(drawing, cells, arguments.mark_spares)
    if arguments.mark_spares:
        clusters = draw_clusters(drawing, die, cells)
    drawing.frame(OUTLINE, die, 3 * pixel)
    top, bottom = draw_pins(drawing, die, pins)
    left = die.left - (WEST_MARGIN - MARGIN / 2) * pixel
    right = left + IMAGE_WIDTH * pixel
    lowest = draw_legend(drawing, left + MARGIN / 2 * pixel, bottom - 30 * pixel, right - MARGIN / 2 * pixel,
                         arguments.mark_spares)

    height = drawing.save(arguments.out, db.DBox(left, lowest - 30 * pixel, right, top + MARGIN * pixel))
    add_comment(arguments.out, f"generated by scripts/placement_picture.py from {arguments.def_path}")
    print(f"placement_picture: {arguments.out}, {IMAGE_WIDTH} x {height} px, {len(cells)} cells, {macros} macros, "
          f"{len(pins)} signal pins")
    kinds = list(UNIT_COLORS) + [name for name, _ in OTHER]
    if arguments.mark_spares:
        kinds += [name for name, _ in MARKS]
    for kind in kinds:
        print(f"placement_picture: {kind:15s} {counts.get(kind, 0):7d} cells")
    if arguments.mark_spares:
        print(f"placement_picture: spare clusters  {clusters:7d}")


if __name__ == "__main__":
    main()
