#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_port.py PORT NETLIST OUTPUT")
    port, source, target = sys.argv[1:]
    text = open(source).read()

    header_end = text.index(");")
    header = text[:header_end]
    names = re.findall(r"[\w$\\.\[\]]+", header[header.index("(") + 1:])
    if names.count(port) != 1:
        sys.exit(f"{source}: port {port} appears {names.count(port)} times in the module header")
    names.remove(port)
    header = header[:header.index("(") + 1] + ",\n    ".join(names)

    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.MULTILINE)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text[header_end:])
    if count != 1:
        sys.exit(f"{source}: {count} declarations of output {port}")
    if text.count("module ") != 1:
        sys.exit(f"{source}: expected one module")

    open(target, "w").write(header + body)


if __name__ == "__main__":
    main()
