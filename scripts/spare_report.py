#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import re
import sys

from def_reader import DefError, kit_lefs, read_def, read_lef

GATES = ("inv", "nand2", "nor2", "aoi22", "oai22", "xnor2", "buf")
KINDS = GATES + ("flop", "sel", "seln", "tie")
MASTERS = {"inv": "INV", "nand2": "NAND2", "nor2": "NOR2", "aoi22": "AOI22", "oai22": "OAI22", "xnor2": "XNOR2",
           "buf": "BUF", "flop": "SDFH", "sel": "AO22", "seln": "INV", "tie": "TIE(LO|HI)"}
SPARE_NAME = re.compile(r"^spare_c(\d\d)_(inv|nand2|nor2|aoi22|oai22|xnor2|buf|flop|seln|sel|tie)(\d+)$")
NOT_MEASURED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_STAGES = ((r"^(BUF|HB)", "A", "Y", 0), (r"^ICG", "CLK", "GCLK", 0))
# repairs build the scan_en tree from buffers and pairs of inverters
ENABLE_STAGES = ((r"^(BUF|HB)", "A", "Y", 0), (r"^(CK)?INV", "A", "Y", 1))

failures = 0


def check(passed, text):
    global failures
    print(f"check {'pass' if passed else 'FAIL'} {text}")
    if not passed:
        failures += 1


def listed(names, count=4):
    if not names:
        return ""
    names = sorted(names)
    return ": " + ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


class Cluster:
    def __init__(self, number):
        self.number = number
        self.cells = {}
        self.box = None

    @property
    def name(self):
        return f"c{self.number:02d}"

    def of_kind(self, kind):
        return sorted(index for cell_kind, index in self.cells if cell_kind == kind)

    def gate_sets(self):
        return max(len(self.of_kind(kind)) for kind in GATES)

    def kind(self):
        return "grid" if self.gate_sets() > 1 else "channel"

    def centre(self):
        x_min, y_min, x_max, y_max = self.box
        return (x_min + x_max) / 2, (y_min + y_max) / 2


def gather(design, macros, drop):
    clusters = {}
    strays = []
    unplaced = []
    for component in design.components.values():
        if not component.name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(component.name)
        if not match:
            strays.append(component.name)
            continue
        number, kind, index = int(match.group(1)), match.group(2), int(match.group(3))
        if number in drop:
            continue
        if component.status is None:
            unplaced.append(component.name)
            continue
        cluster = clusters.setdefault(number, Cluster(number))
        cluster.cells[(kind, index)] = component
        box = design.box(component, macros)
        if cluster.box is None:
            cluster.box = box
        else:
            cluster.box = (min(cluster.box[0], box[0]), min(cluster.box[1], box[1]),
                           max(cluster.box[2], box[2]), max(cluster.box[3], box[3]))
    return clusters, strays, unplaced


def check_contents(design, macros, clusters, expected, strays, unplaced):
    missing = [f"c{number:02d}" for number in range(expected) if number not in clusters]
    check(not missing, f"spare clusters c00 to c{expected - 1:02d} all hold cells, "
          f"{len(missing)} empty{listed(missing)}")
    extra = [cluster.name for number, cluster in clusters.items() if number >= expected]
    check(not extra, f"no spare cluster beyond c{expected - 1:02d}{listed(extra)}")
    check(not strays, f"every cell named spare_* belongs to a cluster, {len(strays)} do not{listed(strays)}")
    check(not unplaced, f"every spare cell is placed, {len(unplaced)} are not{listed(unplaced)}")

    lacking = []
    wrong_master = []
    weak_buffers = []
    unselected = []
    rows = []
    pitch = round(design.row_height() * design.units)
    for cluster in clusters.values():
        absent = [kind for kind in GATES if not cluster.of_kind(kind)]
        if absent:
            lacking.append(f"{cluster.name} ({' '.join(absent)})")
        for (kind, _), component in cluster.cells.items():
            if not re.match(MASTERS[kind], component.master):
                wrong_master.append(f"{component.name} {component.master}")
            if kind == "buf":
                drive = re.match(r"^BUFx(\d+)", component.master)
                if not drive or int(drive.group(1)) < 2:
                    weak_buffers.append(f"{component.name} {component.master}")
        for index in cluster.of_kind("flop"):
            absent = [kind for kind in ("sel", "seln") if index not in cluster.of_kind(kind)]
            if absent:
                unselected.append(f"{cluster.name} flop{index} ({' '.join(absent)})")
        heights = sorted({component.y for component in cluster.cells.values()})
        if len(heights) != 2 or heights[1] - heights[0] != pitch:
            rows.append(cluster.name)
    check(not lacking, f"every cluster holds at least one of {', '.join(GATES)}, {len(lacking)} do not"
          f"{listed(lacking)}")
    check(not wrong_master, f"every spare cell has the master of its kind, {len(wrong_master)} do not"
          f"{listed(wrong_master)}")
    check(not weak_buffers, f"every spare buffer drives 2 or more, {len(weak_buffers)} do not"
          f"{listed(weak_buffers)}")
    check(not unselected, f"every spare flop has its own sel and seln, {len(unselected)} do not"
          f"{listed(unselected)}")
    check(not rows, f"every cluster stands in two neighbouring rows, {len(rows)} do not{listed(rows)}")


def check_used(design, used):
    # each spare that a metal-only fix took is wired as its edit list says
    wrong = []
    for name, edit in used.items():
        component = design.components.get(name)
        if component is None:
            wrong.append(f"{name} is not in the layout")
            continue
        wanted = dict(edit["inputs"])
        wanted["Y"] = edit["output"]
        for pin, source in wanted.items():
            if "/" in source:
                instance, source_pin = source.rsplit("/", 1)
                # the DEF escapes brackets in names
                instance = instance if instance in design.components else re.sub(r"([\[\]])", r"\\\1", instance)
                if instance not in design.components:
                    wrong.append(f"{name}/{pin}: {source} is not in the layout")
                    continue
                source = design.net_of(instance, source_pin)
            if component.pins.get(pin) != source:
                wrong.append(f"{name}/{pin} on {component.pins.get(pin)}, the edit list {source}")
    check(not wrong, f"every spare of the edit list ({len(used)}) is wired as the list says, {len(wrong)} pins are not"
          f"{listed(wrong)}")


def check_connections(design, macros, clusters, options, used):
    clock_port = design.port_nets.get(options.clock)
    enable_port = design.port_nets.get(options.scan_enable)
    check(clock_port is not None, f"port {options.clock} has a net")
    check(enable_port is not None, f"port {options.scan_enable} has a net")
    clock_nets = design.walk(clock_port, macros, CLOCK_STAGES) if clock_port else {}
    enable_nets = design.walk(enable_port, macros, ENABLE_STAGES) if enable_port else {}

    untied = []
    driven = []
    clocks = []
    enables = []
    scan_outputs = []
    for cluster in clusters.values():
        ties = {}
        for (kind, _), component in cluster.cells.items():
            if kind == "tie":
                for pin in macros[component.master].outputs():
                    if component.pins.get(pin) is not None:
                        ties[component.pins[pin]] = component.name

        for (kind, _), component in cluster.cells.items():
            if kind == "tie" or component.name in used:
                continue
            macro = macros[component.master]
            for pin in macro.inputs():
                net = component.pins.get(pin)
                if kind != "flop" or pin == "D":
                    if net not in ties or [instance for instance, _ in design.drivers(net, macros)] != [ties[net]]:
                        untied.append(f"{component.name}/{pin} on {net}")
                elif pin == "CLK":
                    if net is None or (net not in clock_nets and design.nets[net].use != "CLOCK"):
                        clocks.append(f"{component.name} on {net}")
                elif pin == "SE" and enable_nets.get(net) != 0:
                    enables.append(f"{component.name} on {net}")
            for pin in macro.outputs():
                net = component.pins.get(pin)
                if kind == "flop":
                    fault = scan_path(design, macros, net, options.unstitched)
                    if fault:
                        scan_outputs.append(f"{component.name}/{pin} {fault}")
                elif net is not None:
                    driven.append(f"{component.name}/{pin} on {net}")

    check(not untied, f"every spare input and flop D is on a tie net of its own cluster, {len(untied)} are not"
          f"{listed(untied)}")
    check(not driven, f"every spare gate output is open, {len(driven)} are not{listed(driven)}")
    check(not clocks, f"every spare flop CLK is on a clock net, {len(clocks)} are not{listed(clocks)}")
    check(not enables, f"every spare flop SE is on {options.scan_enable} or its buffer tree without inversion, "
          f"{len(enables)} are not{listed(enables)}")
    target = "is left open before the chains are stitched" if options.unstitched else \
        "reaches a scan input or scan_out gate"
    check(not scan_outputs, f"every spare flop QN {target}, {len(scan_outputs)} do not{listed(scan_outputs)}")


def scan_path(design, macros, net, unstitched):
    if unstitched:
        if net is not None and design.loads(net, macros):
            return f"drives {net} before the chains are stitched"
        return None
    if net is None:
        return "is open"
    ends = 0
    pending = [net]
    while pending:
        current = pending.pop()
        for instance, pin in design.loads(current, macros):
            master = design.components[instance].master
            if master.startswith("SDFH") and pin == "SI" or master.startswith("AND2"):
                ends += 1
            elif re.match(r"^(BUF|HB)", master) and pin == "A":
                following = design.net_of(instance, "Y")
                if following is not None:
                    pending.append(following)
            else:
                return f"reaches {instance}/{pin} ({master})"
    return None if ends else f"reaches no scan input from {net}"


def check_distance(design, macros, clusters, kept, limit):
    centres = [(cluster.name, *cluster.centre()) for cluster in clusters.values()]
    worst = (-1.0, None, None)
    measured = 0
    for component in design.placed():
        macro = macros.get(component.master)
        if macro is None:
            raise DefError(f"{design.path}: no LEF macro {component.master} for {component.name}")
        if not macro.kind.startswith("CORE") or NOT_MEASURED.match(component.master) or component.name in kept:
            continue
        x, y = design.centre(component, macros)
        distance, nearest = min((math.hypot(x - cx, y - cy), name) for name, cx, cy in centres)
        measured += 1
        if distance > worst[0]:
            worst = (distance, component.name, nearest)
    print(f"spare_measured_cells {measured}")
    if not measured or not centres:
        check(False, f"spare distance not measured: {measured} placed cells, {len(centres)} clusters")
        return
    distance, name, nearest = worst
    print(f"spare_worst_distance_um {distance:.1f}")
    print(f"spare_worst_cell {name} {nearest}")
    check(distance <= limit, f"every placed cell within {limit:g} um of a spare cluster, worst {distance:.1f} um "
          f"at {name} from {nearest}")


def check_share(design, macros, kept, low, high):
    # unplaced cells count as well, so that the share can be read before
    # global placement too
    spare = 0.0
    total = 0.0
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            raise DefError(f"{design.path}: no LEF macro {component.master} for {component.name}")
        if not macro.kind.startswith("CORE") or NOT_MEASURED.match(component.master):
            continue
        area = macro.width * macro.height
        total += area
        if component.name in kept:
            spare += area
    share = 100.0 * spare / total if total else 0.0
    print(f"spare_area_um2 {spare:.1f}")
    print(f"spare_cell_area_um2 {total:.1f}")
    print(f"spare_share_pct {share:.2f}")
    check(total > 0 and low <= share <= high, f"spare area {share:.2f}% of the standard-cell area, "
          f"within {low:g}% to {high:g}%")


def table_rows(clusters, used):
    rows = []
    for number in sorted(clusters):
        cluster = clusters[number]
        x, y = cluster.centre()
        counts = collections.Counter(kind for kind, _ in cluster.cells)
        names = sorted(component.name for component in cluster.cells.values())
        taken = sorted(name for name in names if name in used)
        rows.append([cluster.name, cluster.kind(), f"{x:.2f}", f"{y:.2f}", str(len(cluster.cells))]
                    + [str(counts[kind]) for kind in KINDS] + [str(len(taken)), " ".join(names), " ".join(taken)])
    return rows


def write_map(path, rows, source):
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by scripts/spare_report.py from {source}\n")
        writer = csv.writer(handle)
        writer.writerow(["cluster", "kind", "x_um", "y_um", "cells"] + list(KINDS) + ["used", "instances", "used_instances"])
        writer.writerows(rows)


def write_rst(path, rows, source):
    header = ["Cluster", "Kind", "x (um)", "y (um)", "Cells"] + list(KINDS) + ["Used"]
    lines = [f".. generated by scripts/spare_report.py from {source}", "",
             ".. list-table:: Spare clusters", "   :header-rows: 1", ""]
    for row in [header] + [row[:-2] for row in rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="spare clusters of a DEF: contents, ties, reach and area")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7", help="for the kit's LEF")
    parser.add_argument("--clusters", type=int, default=41, help="clusters c00 onwards that must hold cells")
    parser.add_argument("--max-distance", type=float, default=25.0, help="um from a cell to its nearest cluster")
    parser.add_argument("--min-share", type=float, default=1.0, help="percent of the standard-cell area")
    parser.add_argument("--max-share", type=float, default=2.0, help="percent of the standard-cell area")
    parser.add_argument("--clock", default="gpu_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--unstitched", action="store_true",
                        help="the scan chains are not stitched yet, so the spare flop outputs must be open")
    parser.add_argument("--drop", type=int, action="append", default=[], metavar="NN",
                        help="take cluster NN as removed: its cells count as plain cells")
    parser.add_argument("--used", help="edit list (JSON) of a metal-only fix, whose spares are checked as it wires them")
    parser.add_argument("--map", help="CSV spare map to write")
    parser.add_argument("--rst", help="RST table to write")
    options = parser.parse_args()

    try:
        macros = read_lef(kit_lefs(options.platform))
        design = read_def(options.def_path)
        clusters, strays, unplaced = gather(design, macros, set(options.drop))
        kept = {component.name for cluster in clusters.values() for component in cluster.cells.values()}
        used = {}
        if options.used:
            with open(options.used) as handle:
                used = {edit["spare"]: edit for edit in json.load(handle)["spares"]}

        print(f"spare_def {options.def_path}")
        for number in options.drop:
            print(f"spare_dropped c{number:02d}")
        header = ["cluster", "kind", "x_um", "y_um", "cells"] + list(KINDS) + ["used"]
        rows = table_rows(clusters, used)
        widths = [max(len(header[column]), *(len(row[column]) for row in rows)) if rows else len(header[column])
                  for column in range(len(header))]
        print("  ".join(title.rjust(width) for title, width in zip(header, widths)))
        for row in rows:
            print("  ".join(value.rjust(width) for value, width in zip(row[:len(header)], widths)))
        kinds = collections.Counter(cluster.kind() for cluster in clusters.values())
        print(f"spare_clusters {len(clusters)}")
        print(f"spare_grid_clusters {kinds['grid']}")
        print(f"spare_channel_clusters {kinds['channel']}")
        print(f"spare_cells {len(kept)}")
        print(f"spare_flops {sum(len(cluster.of_kind('flop')) for cluster in clusters.values())}")

        check_contents(design, macros, clusters, options.clusters, strays, unplaced)
        if options.used:
            print(f"spare_used {len(used)} " + " ".join(sorted(used)))
            check_used(design, used)
        check_connections(design, macros, clusters, options, used)
        check_distance(design, macros, clusters, kept, options.max_distance)
        check_share(design, macros, kept, options.min_share, options.max_share)
    except DefError as error:
        sys.exit(f"check spares FAIL: {error}")

    if options.map:
        write_map(options.map, rows, options.def_path)
    if options.rst:
        write_rst(options.rst, rows, options.def_path)

    if failures:
        print(f"check spares: {failures} failures")
        sys.exit(1)
    print("check spares: passed")


if __name__ == "__main__":
    main()
