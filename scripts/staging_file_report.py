#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import subprocess
import sys
import textwrap

TIMING_KEYS = (
    "staging_corner", "staging_input", "staging_parasitics",
    "staging_path_startpoint", "staging_path_endpoint",
    "staging_path_launch_clock_ps", "staging_path_arrival_ps", "staging_path_required_ps",
    "staging_worst_slack_ps", "staging_cell_area_um2", "staging_cells", "staging_slvt_pct",
    "design_cells", "design_slvt_pct",
)
NUMBERS = {key for key in TIMING_KEYS if key.endswith(("_ps", "_um2", "_pct", "_cells"))}

CLASS_NAMES = {
    "flop": "flops",
    "latch": "latches",
    "macro": "macros",
    "clock_gate": "clock gates",
    "logic_lvt": "logic, LVT",
    "logic_slvt": "logic, SLVT",
    "buffer_lvt": "buffers and delay cells, LVT",
    "buffer_slvt": "buffers and delay cells, SLVT",
    "inverter_lvt": "inverters, LVT",
    "inverter_slvt": "inverters, SLVT",
    "tie_lvt": "tie cells, LVT",
    "tie_slvt": "tie cells, SLVT",
    "physical": "physical cells",
}

CSV_COLUMNS = ("staging_slack_ps", "staging_area_um2", "staging_slvt_pct")


class ReportError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


def read_timing(path):
    figures = {}
    stages = []
    for line_number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        if line.startswith("staging report:"):
            raise ReportError(f"{path}:{line_number}: the staging report stopped: {line}")
        if words[0] == "path_stage":
            if len(words) != 6 or words[1] not in ("cell", "net"):
                raise ReportError(f"{path}:{line_number}: cannot read '{line}'")
            try:
                stages.append((words[1], words[2], words[3], float(words[4]), float(words[5])))
            except ValueError:
                raise ReportError(f"{path}:{line_number}: cannot read '{line}'")
        elif words[0] in TIMING_KEYS:
            if len(words) < 2 or words[0] in figures:
                raise ReportError(f"{path}:{line_number}: cannot read '{line}'")
            value = " ".join(words[1:])
            if words[0] in NUMBERS:
                try:
                    value = float(value)
                except ValueError:
                    raise ReportError(f"{path}:{line_number}: '{value}' is no number")
            figures[words[0]] = value

    missing = [key for key in TIMING_KEYS if key not in figures]
    if missing:
        raise ReportError(f"{path}: no line for {', '.join(missing)}")
    if not stages:
        raise ReportError(f"{path}: no stage of the worst read path")
    if figures["staging_corner"] != "SS":
        raise ReportError(f"{path}: timed at {figures['staging_corner']}, not at SS alone")
    if stages[0][1] != figures["staging_path_startpoint"] or stages[-1][1] != figures["staging_path_endpoint"]:
        raise ReportError(f"{path}: the stages do not run from the startpoint to the endpoint")
    if abs(stages[-1][4] - figures["staging_path_arrival_ps"]) > 0.05:
        raise ReportError(f"{path}: the last stage arrives at {stages[-1][4]}, the path at "
                          f"{figures['staging_path_arrival_ps']}")
    return figures, stages


def read_netlist_check(path):
    netlists = {}
    current = None
    passed = False
    failures = []
    for line_number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "staging_netlist:":
            failures.append(line)
        elif words[0] == "staging_netlist" and len(words) >= 2:
            if words[1] in ("PASS", "PASS:"):
                passed = True
            elif words[1] == "FAIL":
                failures.append(line)
            elif len(words) == 2:
                current = words[1]
                netlists[current] = {"instances": None, "classes": {}}
            else:
                raise ReportError(f"{path}:{line_number}: cannot read '{line}'")
        elif words[0] in ("staging_instances", "staging_class"):
            if current is None:
                raise ReportError(f"{path}:{line_number}: '{line}' comes before any netlist")
            try:
                if words[0] == "staging_instances" and len(words) == 2:
                    netlists[current]["instances"] = int(words[1])
                elif words[0] == "staging_class" and len(words) == 3:
                    netlists[current]["classes"][words[1]] = int(words[2])
                else:
                    raise ValueError
            except ValueError:
                raise ReportError(f"{path}:{line_number}: cannot read '{line}'")

    if failures:
        raise ReportError(f"{path}: the netlist check failed:\n  " + "\n  ".join(failures))
    if not passed:
        raise ReportError(f"{path}: no pass line")
    if not netlists:
        raise ReportError(f"{path}: no netlist")
    for netlist, result in netlists.items():
        if result["instances"] is None or not result["classes"]:
            raise ReportError(f"{path}: no counts for {netlist}")
        if sum(result["classes"].values()) != result["instances"]:
            raise ReportError(f"{path}: the classes of {netlist} do not add up to its instances")
        for kind in ("flop", "latch", "macro"):
            if kind not in result["classes"]:
                raise ReportError(f"{path}: no {kind} count for {netlist}")
        for kind in ("latch", "macro"):
            if result["classes"][kind]:
                raise ReportError(f"{path}: {netlist} has {result['classes'][kind]} {kind} cells under u_staging")
    return netlists


def describe(path, role, root):
    try:
        status = os.stat(os.path.join(root, path))
        digest = hashlib.sha256()
        with open(os.path.join(root, path), "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    modified = datetime.datetime.fromtimestamp(status.st_mtime, datetime.timezone.utc)
    return {"path": path, "role": role, "modified": modified.strftime("%Y-%m-%d %H:%M:%S"),
            "sha256": digest.hexdigest()[:16], "mtime": status.st_mtime}


def commit_of(root):
    def git(*words):
        try:
            result = subprocess.run(["git", "-C", root, *words], capture_output=True, text=True)
        except OSError as error:
            raise ReportError(f"cannot run git: {error.strerror}")
        if result.returncode != 0:
            raise ReportError(f"git {' '.join(words)} failed: {result.stderr.strip()}")
        return result.stdout
    commit = git("rev-parse", "--short", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]
    return commit, len(changed)


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=100, break_long_words=False, break_on_hyphens=False) + [""]


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def write_report(options, figures, stages, netlists, own, sources, commit, changed):
    slack = figures["staging_worst_slack_ps"]
    title = f"Staging file, run {options.run}" if options.run else f"Staging file, commit {commit}"
    extracted = figures["staging_parasitics"] != "placement estimate"
    wires = "its extracted parasitics" if extracted else "wires estimated from the placement"
    state = (f"The working tree had uncommitted changes in {changed} tracked files."
             if changed else "The working tree had no uncommitted change.")
    lines = [
        ".. Generated by scripts/staging_file_report.py; edit the script, not this file.",
        "",
        title,
        "=" * len(title),
        "",
    ]
    lines += paragraph(
        "The texel staging file is the instance ``u_staging`` of ``tex_staging``. Its read paths, from the "
        "file's registers into the filters' input registers, form the path group ``staging``. The figures "
        f"below were taken from ``{figures['staging_input']}`` with {wires}, at the SS corner, at commit "
        f"{commit}. {state}")
    lines += ["Figures", "-------", ""]
    own_classes = netlists[own]["classes"]
    lines += table(["Figure", "Value"], [
        ["Worst read slack, path group ``staging``, SS", f"{slack:+.1f} ps ({'met' if slack >= 0 else 'violated'})"],
        ["Cell area", f"{number(figures['staging_cell_area_um2'])} um2"],
        ["Cells", number(figures["staging_cells"], 0)],
        ["Flops", number(own_classes["flop"], 0)],
        ["SLVT share of the file's cells", f"{figures['staging_slvt_pct']:.1f}%"],
        ["SLVT share of the block's cells", f"{figures['design_slvt_pct']:.1f}% of "
                                             f"{number(figures['design_cells'], 0)}"],
    ], widths=(60, 40))

    lines += ["Worst read path", "---------------", ""]
    lines += paragraph(
        f"The path starts at ``{figures['staging_path_startpoint']}`` and ends at "
        f"``{figures['staging_path_endpoint']}``. The data arrive at "
        f"{number(figures['staging_path_arrival_ps'])} ps and are required at "
        f"{number(figures['staging_path_required_ps'])} ps. The required time counts the capture clock's "
        "latency, the setup uncertainty, the reconvergence pessimism and the setup time. A net row gives "
        "the wire delay into the pin that it names.")
    rows = [["clock", "launch clock network", "clock tree", number(figures["staging_path_launch_clock_ps"]),
             number(figures["staging_path_launch_clock_ps"])]]
    rows += [[kind, f"``{pin}``", cell, number(delay), number(arrival)] for kind, pin, cell, delay, arrival in stages]
    lines += table(["Stage", "Pin", "Cell", "Delay (ps)", "Arrival (ps)"], rows, widths=(8, 50, 22, 10, 10))

    names = list(netlists)
    lines += ["Netlist", "-------", ""]
    lines += paragraph(
        "Every instance whose name begins with ``u_staging`` is counted by the class of its cell. No latch "
        "and no macro is among them. Buffers that the layout adds carry no unit name, so they are counted "
        "neither here nor in the cells and area above.")
    classes = list(CLASS_NAMES) + sorted({kind for result in netlists.values() for kind in result["classes"]}
                                         - set(CLASS_NAMES))
    rows = [[CLASS_NAMES.get(kind, kind)] + [number(netlists[name]["classes"].get(kind, 0), 0) for name in names]
            for kind in classes]
    rows.append(["all"] + [number(netlists[name]["instances"], 0) for name in names])
    lines += table(["Class"] + [f"``{name}``" for name in names], rows)

    lines += ["Sources", "-------", ""]
    lines += paragraph(
        "This report is generated by ``scripts/staging_file_report.py`` from the files below. Times are "
        "UTC, and each digest is the start of the file's SHA-256.")
    lines += table(["File", "Content", "Modified", "SHA-256"],
                   [[f"``{source['path']}``", source["role"], source["modified"], f"``{source['sha256']}``"]
                    for source in sources])

    text = "\n".join(lines).rstrip("\n") + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="log of scripts/staging_report.tcl")
    parser.add_argument("--netlist-check", required=True, help="log of scripts/check_staging_netlist.py")
    parser.add_argument("--run", help="name of the run in runs/runs.csv")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    try:
        figures, stages = read_timing(options.timing)
        netlists = read_netlist_check(options.netlist_check)

        # the netlist written with the timed database must be among those checked
        database = figures["staging_input"]
        own = os.path.splitext(database)[0] + ".v"
        if own not in netlists:
            raise ReportError(f"{options.netlist_check} does not cover {own}, the netlist of {database}")
        counted = netlists[own]["instances"] - netlists[own]["classes"].get("physical", 0)
        if counted != figures["staging_cells"]:
            raise ReportError(f"{database} holds {figures['staging_cells']:.0f} cells of u_staging and {own} "
                              f"{counted}: the two logs come from different layouts")

        # a log older than what it read is stale
        timing = describe(options.timing, "staging report", os.getcwd())
        checked = describe(options.netlist_check, "netlist check", os.getcwd())
        inputs = [(describe(database, "timed database", root), timing)]
        if figures["staging_parasitics"] != "placement estimate":
            inputs.append((describe(figures["staging_parasitics"], "its parasitics", root), timing))
        inputs += [(describe(name, "netlist of the timed database" if name == own else "netlist", root), checked)
                   for name in netlists]
        for source, log in inputs:
            if source["mtime"] > log["mtime"]:
                raise ReportError(f"{source['path']} is newer than {log['path']}, which read it")
        sources = [timing, checked] + [source for source, _ in inputs]

        commit, changed = commit_of(root)
        write_report(options, figures, stages, netlists, own, sources, commit, changed)
    except ReportError as error:
        if os.path.exists(options.output):
            os.remove(options.output)
        sys.exit(f"staging_file_report: {error}")

    values = (figures["staging_worst_slack_ps"], figures["staging_cell_area_um2"], figures["staging_slvt_pct"])
    for column, value in zip(CSV_COLUMNS, values):
        print(f"{column} {value:.1f}")
    print(f"runs.csv {','.join(CSV_COLUMNS)}: {','.join(f'{value:.1f}' for value in values)}")
    print(f"staging_file_report wrote {options.output}")


if __name__ == "__main__":
    main()
