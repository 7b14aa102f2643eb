#!/usr/bin/env python3
"""Compare the flow's timing of a routed layout with sign-off's.

Sign-off's side is the endpoint table that its timer wrote for each mode and
corner (timing/MODE/CORNER/sta.tsv in the folder of a sign-off run). The
flow's side is the tables of scripts/timing_correlation.tcl (make correlation),
one per mode and corner, on the flow's own parasitics; a second set on
sign-off's parasitics of the same layout, where given, isolates the
extraction at the clock sinks.

Compared: the worst COUNT setup endpoints at SS and hold endpoints at FF of
each mode as sign-off ranks them, and every data endpoint of a register whose
clock pin lies below a clock net longer than the bound. An endpoint that is
missing from either side, a table that is missing or a line that cannot be
read stops the comparison with an error.
"""
import argparse
import statistics
import sys
from pathlib import Path

MODES = ("func", "shift")
CHECKS = {"SS": "setup", "FF": "hold"}
SIDE = {"SS": "max", "FF": "min"}


def fail(message):
    sys.exit(f"timing_correlation: {message}")


def read_signoff(path, corner):
    """Worst slack in ps at each endpoint of one sign-off table, for the corner's check."""
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            fail(f"{path}:{number}: cannot read '{line}'")
        if fields[1] != SIDE[corner] or fields[2] not in (CHECKS[corner], f"output {CHECKS[corner]}"):
            continue
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{path}:{number}: cannot read the slack of '{line}'")
        endpoint = fields[5]
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        fail(f"{path} holds no {CHECKS[corner]} endpoint")
    return slacks


def read_flow(path, mode, corner):
    """Endpoint slacks and sink arrivals of one table of scripts/timing_correlation.tcl."""
    if not path.is_file():
        fail(f"{path} is missing")
    ends, sinks = {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "end" and len(fields) == 6:
                if fields[1] != mode or fields[2] != corner or fields[3] != CHECKS[corner]:
                    fail(f"{path}:{number}: the table is not of {mode} at {corner}")
                ends[fields[4]] = float(fields[5])
            elif fields[0] == "sink" and len(fields) == 8:
                sinks[fields[3]] = (fields[4], float(fields[5]), float(fields[6]), float(fields[7]))
            else:
                fail(f"{path}:{number}: cannot read '{line}'")
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not ends:
        fail(f"{path} holds no endpoint")
    return ends, sinks


def compare(names, flow, signoff, what):
    """Rows of (endpoint, flow, sign-off, difference) for the names; all must be on both sides."""
    missing_flow = [name for name in names if name not in flow]
    missing_signoff = [name for name in names if name not in signoff]
    if missing_flow:
        fail(f"{what}: {len(missing_flow)} endpoints that sign-off times are missing from the flow's table, "
             f"such as {missing_flow[0]}")
    if missing_signoff:
        fail(f"{what}: {len(missing_signoff)} endpoints are missing from sign-off's table, such as {missing_signoff[0]}")
    return [(name, flow[name], signoff[name], flow[name] - signoff[name]) for name in names]


def summary(rows):
    differences = [row[3] for row in rows]
    return (len(rows), statistics.mean(differences), min(differences), max(differences),
            max(abs(value) for value in differences))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flow", type=Path, required=True, help="folder of the flow's tables on its own parasitics")
    parser.add_argument("--flow-signoff-rc", type=Path, help="folder of the flow's tables on sign-off's parasitics")
    parser.add_argument("--signoff", type=Path, required=True, help="folder of a sign-off run of the same layout")
    parser.add_argument("--count", type=int, default=100, help="worst endpoints of each mode and check, by sign-off's rank")
    parser.add_argument("--title", default="", help="names the layout and run in the report")
    parser.add_argument("--rst", type=Path, help="the report as reStructuredText tables")
    parser.add_argument("--tolerance", type=float, help="fail when any compared endpoint differs by more, in ps")
    arguments = parser.parse_args()

    groups = []
    worst = []
    for mode in MODES:
        for corner in ("SS", "FF"):
            signoff = read_signoff(arguments.signoff / "timing" / mode / corner / "sta.tsv", corner)
            flow, sinks = read_flow(arguments.flow / f"{mode}_{corner}.tsv", mode, corner)
            if len(flow) != len(signoff):
                only_flow = sorted(set(flow) - set(signoff))
                only_signoff = sorted(set(signoff) - set(flow))
                fail(f"{mode} {corner}: the flow times {len(flow)} endpoints and sign-off {len(signoff)} "
                     f"(only in the flow: {only_flow[:3]}, only in sign-off: {only_signoff[:3]})")
            ranked = sorted(signoff, key=lambda name: signoff[name])[:arguments.count]
            rows = compare(ranked, flow, signoff, f"{mode} {corner}")
            groups.append((f"{mode}, worst {len(rows)} {CHECKS[corner]} at {corner}", rows))

            # the data endpoints of each register below a long clock net
            instances = {sink.rsplit("/", 1)[0] for sink in sinks}
            below = sorted(name for name in signoff if name.rsplit("/", 1)[0] in instances)
            rows = compare(below, flow, signoff, f"{mode} {corner} below long clock nets")
            if rows:
                groups.append((f"{mode}, {CHECKS[corner]} at {corner} below clock nets over the bound "
                               f"({len(instances)} sinks)", rows))

            # the same endpoints in the flow's timer on sign-off's parasitics: what the timers differ by
            if arguments.flow_signoff_rc:
                timer, other = read_flow(arguments.flow_signoff_rc / f"{mode}_{corner}.tsv", mode, corner)
                groups.append((f"{mode}, worst {len(ranked)} {CHECKS[corner]} at {corner}, flow's timer on sign-off's "
                               f"parasitics", compare(ranked, timer, signoff, f"{mode} {corner} on sign-off's parasitics")))
                if below:
                    groups.append((f"{mode}, {CHECKS[corner]} at {corner} below clock nets over the bound, flow's timer "
                                   f"on sign-off's parasitics", compare(below, timer, signoff, f"{mode} {corner} below")))

            # the clock arrival at each sink on the two extractions, in the flow's timer
            if arguments.flow_signoff_rc:
                if set(other) != set(sinks):
                    fail(f"{mode} {corner}: the two tables list different sinks")
                column = 2 if corner == "SS" else 3
                rows = [(sink, sinks[sink][column], other[sink][column], sinks[sink][column] - other[sink][column])
                        for sink in sorted(sinks)]
                if rows:
                    groups.append((f"{mode}, clock arrival at {corner} at sinks below clock nets over the bound, "
                                   f"flow's against sign-off's extraction", rows))

    lines = []
    header = f"{'group':<100} {'count':>6} {'mean':>7} {'min':>7} {'max':>7} {'|max|':>7}"
    print(f"timing_correlation: {arguments.title}")
    print(header)
    for title, rows in groups:
        count, mean, low, high, largest = summary(rows)
        print(f"{title:<100} {count:>6} {mean:>7.2f} {low:>7.2f} {high:>7.2f} {largest:>7.2f}")
        lines.append((title, count, mean, low, high, largest))
        worst.extend((abs(row[3]), title, row) for row in rows)
    worst.sort(key=lambda item: -item[0])
    print("worst disagreeing (flow minus sign-off, ps):")
    for _, title, (name, flow, signoff, difference) in worst[:15]:
        print(f"  {difference:+7.2f}  flow {flow:8.2f}  sign-off {signoff:8.2f}  {name}  ({title})")

    if arguments.rst:
        with arguments.rst.open("w") as handle:
            handle.write(f".. generated by scripts/timing_correlation.py; {arguments.title}\n\n")
            handle.write(".. list-table::\n   :header-rows: 1\n\n")
            handle.write("   * - Compared (flow minus sign-off, ps)\n     - Endpoints\n     - Mean\n     - Min\n     - Max\n     - Largest\n")
            for title, count, mean, low, high, largest in lines:
                handle.write(f"   * - {title}\n     - {count}\n     - {mean:+.2f}\n     - {low:+.2f}\n     - {high:+.2f}\n"
                             f"     - {largest:.2f}\n")
            handle.write("\nWorst disagreeing:\n\n.. list-table::\n   :header-rows: 1\n\n")
            handle.write("   * - Endpoint or sink\n     - Group\n     - Flow\n     - Sign-off\n     - Difference\n")
            for _, title, (name, flow, signoff, difference) in worst[:15]:
                handle.write(f"   * - ``{name}``\n     - {title}\n     - {flow:.2f}\n     - {signoff:.2f}\n"
                             f"     - {difference:+.2f}\n")

    if arguments.tolerance is not None and worst and worst[0][0] > arguments.tolerance:
        fail(f"the largest difference is {worst[0][0]:.2f} ps, over the tolerance of {arguments.tolerance} ps")


if __name__ == "__main__":
    main()
