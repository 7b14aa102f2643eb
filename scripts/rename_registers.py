#!/usr/bin/env python3

import argparse
import collections
import os
import re
import shutil
import sys


def compile_rules(texts):
    rules = []
    for rule in texts:
        try:
            path, width, first = rule.rsplit(":", 2)
            unit, array = path.split(".", 1)
            width, first = int(width), int(first)
        except ValueError:
            sys.exit(f"rename_registers: '{rule}' is not UNIT.ARRAY:WIDTH:FIRST")
        pattern = re.compile(re.escape(unit) + r"([./])" + re.escape(array) + r"\[(\d+)\](?!\[)")
        rules.append((path, pattern, width, first))
    return rules


def rename(text, rules, seen):
    for path, pattern, width, first in rules:
        def replace(match):
            index = int(match.group(2))
            seen[path].add(index)
            unit, array = path.split(".", 1)
            return f"{unit}{match.group(1)}{array}[{first + index // width}][{index % width}]"
        text = pattern.sub(replace, text)
    return text


def main():
    parser = argparse.ArgumentParser(description="rename the flops of packed register arrays by element and bit")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--rule", action="append", required=True,
                        help="UNIT.ARRAY:WIDTH:FIRST, such as u_pkt_in.skid:110:0")
    parser.add_argument("--stages", nargs=2, metavar=("FROM", "TO"),
                        help="a folder of synthesis stages, copied with the same names changed")
    parser.add_argument("--stage-rule", action="append", default=[],
                        help="a rule for the stages alone, for arrays of wires that the netlist does not name")
    options = parser.parse_args()
    rules = compile_rules(options.rule)
    stage_rules = compile_rules(options.stage_rule)

    seen = {path: set() for path, _, _, _ in rules}
    text = rename(open(options.netlist).read(), rules, seen)
    missing = [path for path, indices in seen.items() if not indices]
    if missing:
        sys.exit(f"rename_registers: nothing of {', '.join(missing)} in {options.netlist}")
    names = re.findall(r"^\s+[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\(", text, flags=re.MULTILINE)
    duplicates = sorted(name for name, count in collections.Counter(names).items() if count > 1)
    if duplicates:
        sys.exit(f"rename_registers: names used twice after renaming: {', '.join(duplicates[:5])}")
    with open(options.output, "w") as handle:
        handle.write(text)
    print("rename_registers: " + ", ".join(f"{path} {len(indices)} bits" for path, indices in seen.items()))

    if options.stages:
        source, target = options.stages
        if os.path.exists(target):
            shutil.rmtree(target)
        os.makedirs(target)
        changed = 0
        for name in sorted(os.listdir(source)):
            origin = os.path.join(source, name)
            if not os.path.isfile(origin):
                sys.exit(f"rename_registers: {origin} is not a file")
            with open(origin, errors="surrogateescape") as handle:
                content = handle.read()
            renamed = rename(content, rules + stage_rules, {path: set() for path, _, _, _ in rules + stage_rules})
            changed += renamed != content
            with open(os.path.join(target, name), "w", errors="surrogateescape") as handle:
                handle.write(renamed)
        print(f"rename_registers: {changed} of {len(os.listdir(source))} stage files renamed into {target}")


if __name__ == "__main__":
    main()
